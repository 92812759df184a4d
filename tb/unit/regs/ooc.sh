#!/bin/sh
# synthesis, netlist check of the triplication and out-of-context place and route of nic_regs
# SEED picks the placer seed, MHZ the core clock target, REGS_RTL another copy of rtl/regs
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/regs}/ooc
seed=${SEED:-1}
mhz=${MHZ:-107}
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null 2>&1 || { echo "ooc.sh: $tool not found"; exit 1; }
done

sed "s#^rtl/regs/#${REGS_RTL:-rtl/regs}/#" tb/unit/regs/files.f > "$build/files.f"
TOP=nic_regs RTL_LIST="$build/files.f" OUT_DIR="$build" yosys -q -l "$build/synth.log" -c flow/synth.tcl \
  > "$build/yosys.out" 2>&1 || { tail -20 "$build/yosys.out"; echo "FAIL synthesis"; exit 1; }

python3 scripts/tmr_check.py "$build/nic_regs.json" --top nic_regs > "$build/tmr_check.log" 2>&1
tmr=$?
grep -v "^  FAIL" "$build/tmr_check.log" | tail -6
[ -n "${SYNTH_ONLY:-}" ] && { [ $tmr -eq 0 ] && echo "PASS tmr_check" || echo "FAIL tmr_check"; exit $tmr; }

# the beacons run on the fastest clock of their domain group, with the margin of the core target
cat > "$build/clock.py" <<PY
ctx.addClock("clk_core", $mhz)
ctx.addClock("clk_link_l", 160)
ctx.addClock("clk_link_r", 160)
for port in range(4):
    ctx.addClock("clk_rx[%d]" % port, 134)
PY

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json "$build/nic_regs.json" \
  --pre-pack "$build/clock.py" --placer static --seed "$seed" --report "$build/report.json" \
  --sdf "$build/nic_regs.sdf" --write "$build/routed.json" -l "$build/pnr.log" -q > "$build/pnr.out" 2>&1
pnr=$?
python3 scripts/pnr_summary.py --top nic_regs "$build" | tee "$build/summary.txt"
summary=$?

[ $tmr -eq 0 ] || echo "FAIL tmr_check"
[ $pnr -eq 0 ] || echo "FAIL nextpnr (exit $pnr)"
[ $summary -eq 0 ] || echo "FAIL summary"
[ $tmr -eq 0 ] && [ $pnr -eq 0 ] && [ $summary -eq 0 ] || exit 1
echo "PASS nic_regs ooc at $mhz MHz, seed $seed"
