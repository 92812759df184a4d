#!/bin/sh
# lint of the packetizer in three front ends and its smoke test in verilator
# PKT_RTL points the run at another copy of rtl/pkt, used to show that a planted bug fails it
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/pkt}/unit
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"
pkt=${PKT_RTL:-rtl/pkt}

for tool in verilator iverilog yosys; do
  command -v $tool >/dev/null 2>&1 || { echo "run.sh: $tool not found"; exit 1; }
done

sed "s#^rtl/pkt/#$pkt/#" tb/unit/pkt/files.f > "$build/files.f"
failed=""

verilator --lint-only -Wall sim/prim/DP16KD.v -f "$build/files.f" --top-module nic_packetizer > "$build/verilator_lint.log" 2>&1 \
  && ! grep -q "%Warning\|%Error" "$build/verilator_lint.log" || failed="$failed verilator_lint"

iverilog -g2012 -o "$build/lint.vvp" -s nic_packetizer sim/prim/DP16KD.v $(cat "$build/files.f") > "$build/iverilog_lint.log" 2>&1 \
  && ! [ -s "$build/iverilog_lint.log" ] || failed="$failed iverilog_lint"

yosys -q -p "read_slang --keep-hierarchy flow/ecp5_blackbox.sv -f $build/files.f --top nic_packetizer; hierarchy -check -top nic_packetizer" \
  > "$build/slang_lint.log" 2>&1 && ! grep -qi "warning\|error" "$build/slang_lint.log" || failed="$failed slang_lint"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --Mdir "$build/obj" -o tb_nic_packetizer \
  --top-module tb_nic_packetizer sim/prim/DP16KD.v -f "$build/files.f" tb/unit/pkt/tb_nic_packetizer.sv \
  > "$build/verilator_build.log" 2>&1 || { tail -30 "$build/verilator_build.log"; failed="$failed build"; }

if [ -x "$build/obj/tb_nic_packetizer" ]; then
  "$build/obj/tb_nic_packetizer" > "$build/tb_nic_packetizer.log" 2>&1
  grep -v "^- " "$build/tb_nic_packetizer.log" | head -60
  grep -q "^PASS tb_nic_packetizer" "$build/tb_nic_packetizer.log" && ! grep -q "^ERROR\|^FAIL" "$build/tb_nic_packetizer.log" \
    || failed="$failed smoke"
else
  failed="$failed smoke"
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --Mdir "$build/obj_arrival" -o tb_pkt_arrival \
  --top-module tb_pkt_arrival sim/prim/DP16KD.v -f "$build/files.f" tb/unit/pkt/tb_pkt_arrival.sv \
  > "$build/verilator_arrival.log" 2>&1 || { tail -30 "$build/verilator_arrival.log"; failed="$failed arrival_build"; }
if [ -x "$build/obj_arrival/tb_pkt_arrival" ]; then
  "$build/obj_arrival/tb_pkt_arrival" > "$build/tb_pkt_arrival.log" 2>&1
  grep -v "^- " "$build/tb_pkt_arrival.log" | head -40
  grep -q "^PASS tb_pkt_arrival" "$build/tb_pkt_arrival.log" && ! grep -q "^ERROR\|^FAIL" "$build/tb_pkt_arrival.log" \
    || failed="$failed arrival"
else
  failed="$failed arrival"
fi

for log in verilator_lint iverilog_lint slang_lint; do
  case "$failed" in *$log*) echo "FAIL $log"; head -20 "$build/$log.log";; *) echo "pass $log";; esac
done
if [ -n "$failed" ]; then
  echo "FAIL:$failed"
  exit 1
fi
echo "PASS packetizer unit"
