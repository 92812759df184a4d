#!/bin/sh
# lint of the register port in three front ends and its smoke test in icarus and verilator
# REGS_RTL points the run at another copy of rtl/regs, used to show that a planted bug fails it
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/regs}/unit
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"
regs=${REGS_RTL:-rtl/regs}

for tool in verilator iverilog vvp yosys; do
  command -v $tool >/dev/null 2>&1 || { echo "run.sh: $tool not found"; exit 1; }
done

sed "s#^rtl/regs/#$regs/#" tb/unit/regs/files.f > "$build/files.f"
# the testbench makes the domain resets with the supervisor's own synchronizer
tb_sources="rtl/top/nic_reset_sync_copy.sv rtl/top/nic_reset_sync.sv tb/unit/regs/tb_nic_regs.sv"
failed=""

verilator --lint-only -Wall sim/prim/DP16KD.v -f "$build/files.f" --top-module nic_regs > "$build/verilator_lint.log" 2>&1 \
  && ! grep -q "%Warning\|%Error" "$build/verilator_lint.log" || failed="$failed verilator_lint"

iverilog -g2012 -o "$build/lint.vvp" -s nic_regs sim/prim/DP16KD.v $(cat "$build/files.f") > "$build/iverilog_lint.log" 2>&1 \
  && ! [ -s "$build/iverilog_lint.log" ] || failed="$failed iverilog_lint"

yosys -q -p "read_slang --keep-hierarchy flow/ecp5_blackbox.sv -f $build/files.f --top nic_regs; hierarchy -check -top nic_regs" \
  > "$build/slang_lint.log" 2>&1 && ! grep -qi "warning\|error" "$build/slang_lint.log" || failed="$failed slang_lint"

# smoke test, four-state in icarus
if iverilog -g2012 -o "$build/tb_nic_regs.vvp" -s tb_nic_regs sim/prim/DP16KD.v $(cat "$build/files.f") \
     $tb_sources > "$build/iverilog_build.log" 2>&1; then
  vvp -n "$build/tb_nic_regs.vvp" > "$build/iverilog_smoke.log" 2>&1
  grep -v "^- " "$build/iverilog_smoke.log" | head -40
  grep -q "^PASS tb_nic_regs" "$build/iverilog_smoke.log" && ! grep -q "^ERROR\|^FAIL" "$build/iverilog_smoke.log" \
    || failed="$failed iverilog_smoke"
else
  tail -20 "$build/iverilog_build.log"
  failed="$failed iverilog_smoke"
fi

# the same test in verilator
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --Mdir "$build/obj" -o tb_nic_regs \
     --top-module tb_nic_regs sim/prim/DP16KD.v -f "$build/files.f" $tb_sources \
     > "$build/verilator_build.log" 2>&1; then
  "$build/obj/tb_nic_regs" > "$build/verilator_smoke.log" 2>&1
  grep -v "^- " "$build/verilator_smoke.log" | head -40
  grep -q "^PASS tb_nic_regs" "$build/verilator_smoke.log" && ! grep -q "^ERROR\|^FAIL" "$build/verilator_smoke.log" \
    || failed="$failed verilator_smoke"
else
  tail -20 "$build/verilator_build.log"
  failed="$failed verilator_smoke"
fi

for step in verilator_lint iverilog_lint slang_lint iverilog_smoke verilator_smoke; do
  case "$failed" in *$step*) echo "FAIL $step";; *) echo "pass $step";; esac
done
if [ -n "$failed" ]; then
  echo "FAIL:$failed"
  exit 1
fi
echo "PASS register port unit"
