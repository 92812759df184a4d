#!/bin/sh
# lint of the duplicate filter in three front ends and its smoke test in verilator
# FILTER_RTL points the run at another copy of rtl/filter, used to show that a planted bug fails it
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/filter}/unit
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"
filter=${FILTER_RTL:-rtl/filter}

for tool in verilator iverilog yosys; do
  command -v $tool >/dev/null 2>&1 || { echo "run.sh: $tool not found"; exit 1; }
done

sed "s#^rtl/filter/#$filter/#" tb/unit/filter/files.f > "$build/files.f"
failed=""

verilator --lint-only -Wall sim/prim/DP16KD.v -f "$build/files.f" --top-module nic_filter > "$build/verilator_lint.log" 2>&1 \
  && ! grep -q "%Warning\|%Error" "$build/verilator_lint.log" || failed="$failed verilator_lint"

iverilog -g2012 -o "$build/lint.vvp" -s nic_filter sim/prim/DP16KD.v $(cat "$build/files.f") > "$build/iverilog_lint.log" 2>&1 \
  && ! [ -s "$build/iverilog_lint.log" ] || failed="$failed iverilog_lint"

yosys -q -p "read_slang --keep-hierarchy flow/ecp5_blackbox.sv -f $build/files.f --top nic_filter; hierarchy -check -top nic_filter" \
  > "$build/slang_lint.log" 2>&1 && ! grep -qi "warning\|error" "$build/slang_lint.log" || failed="$failed slang_lint"

rm -rf "$build/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --Mdir "$build/obj" -o tb_nic_filter \
  --top-module tb_nic_filter sim/prim/DP16KD.v -f "$build/files.f" tb/unit/filter/tb_nic_filter.sv \
  > "$build/verilator_build.log" 2>&1 || { tail -30 "$build/verilator_build.log"; failed="$failed build"; }

if [ -x "$build/obj/tb_nic_filter" ]; then
  timeout 1200 "$build/obj/tb_nic_filter" > "$build/tb_nic_filter.log" 2>&1
  grep -v "^- " "$build/tb_nic_filter.log" | head -40
  grep "^- " "$build/tb_nic_filter.log"
  grep -q "^PASS tb_nic_filter" "$build/tb_nic_filter.log" && ! grep -q "^ERROR\|^FAIL" "$build/tb_nic_filter.log" \
    || failed="$failed smoke"
else
  failed="$failed smoke"
fi

for log in verilator_lint iverilog_lint slang_lint; do
  case "$failed" in *$log*) echo "FAIL $log"; head -20 "$build/$log.log";; *) echo "pass $log";; esac
done
if [ -n "$failed" ]; then
  echo "FAIL:$failed"
  exit 1
fi
echo "PASS duplicate filter unit"
