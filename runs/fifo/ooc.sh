#!/bin/sh
# Out-of-context synthesis, netlist check and place and route of dc_fifo in the configurations in use.
# Usage: runs/fifo/ooc.sh [config ...], configs: commit plain lutram16 lutram64 (default all).
# RTL_DIR can point at another copy of rtl/common, BUILD at another build folder, SEEDS at other seeds,
# PLACER at the heap placer when the static placer does not converge.
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
RTL=${RTL_DIR:-rtl/common}
OUT=${BUILD:-build/fifo}/ooc
SEEDS=${SEEDS:-1 2}
MHZ=${MHZ:-200}
PLACER=${PLACER:-static}
status=0

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null 2>&1 || { echo "ooc.sh: $tool not found"; exit 1; }
done

parameters() {
  case $1 in
    commit) echo "-G COMMIT=1" ;;
    plain) echo "" ;;
    lutram16) echo "-G EBR=0 -G DEPTH=16" ;;
    lutram64) echo "-G EBR=0 -G DEPTH=64" ;;
    *) return 1 ;;
  esac
}

configs=${*:-commit plain lutram16 lutram64}
for config in $configs; do
  params=$(parameters "$config") || { echo "ooc.sh: unknown configuration $config"; exit 1; }
  dir=$OUT/$config
  mkdir -p "$dir"

  # synthesis as in flow/synth.tcl, with the parameters of the configuration
  if ! yosys -q -l "$dir/synth.log" -p "read_slang --keep-hierarchy flow/ecp5_blackbox.sv \
      $RTL/tmr_vote.sv $RTL/sync_bits.sv $RTL/ebr_tile.sv $RTL/ebr_4kx4.sv $RTL/ebr_2kx9.sv $RTL/ebr_1kx18.sv \
      $RTL/ebr_512x36.sv $RTL/dc_fifo_write_copy.sv $RTL/dc_fifo_read_copy.sv $RTL/dc_fifo.sv --top dc_fifo $params; \
      hierarchy -check -top dc_fifo; synth_ecp5 -top dc_fifo -json $dir/dc_fifo.json; \
      tee -q -o $dir/stat.txt stat; tee -q -o $dir/check.txt check -assert" >/dev/null; then
    echo "FAIL $config synthesis (log $dir/synth.log)"
    status=1
    continue
  fi

  if python3 scripts/tmr_check.py "$dir/dc_fifo.json" > "$dir/tmr_check.txt" 2>&1; then
    echo "pass $config tmr_check: $(tail -1 "$dir/tmr_check.txt")"
  else
    echo "FAIL $config tmr_check (see $dir/tmr_check.txt)"
    tail -5 "$dir/tmr_check.txt"
    status=1
  fi

  # both clocks at the link target with a third of margin
  printf 'ctx.addClock("clk_write", %s)\nctx.addClock("clk_read", %s)\n' "$MHZ" "$MHZ" > "$dir/clocks.py"
  runs=""
  for seed in $SEEDS; do
    run=$dir/seed$seed
    mkdir -p "$run"
    if nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json "$dir/dc_fifo.json" \
        --pre-pack "$dir/clocks.py" --placer "$PLACER" --seed "$seed" --timing-allow-fail --report "$run/report.json" \
        --sdf "$run/dc_fifo.sdf" --write "$run/routed.json" -l "$run/pnr.log" -q; then
      runs="$runs $run"
    else
      echo "FAIL $config seed $seed place and route (log $run/pnr.log)"
      status=1
    fi
  done
  [ -n "$runs" ] || continue
  echo "== $config"
  python3 scripts/pnr_summary.py --top dc_fifo $runs | tee "$dir/summary.txt"
done
exit $status
