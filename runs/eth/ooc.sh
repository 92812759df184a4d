#!/bin/sh
# out-of-context synthesis and place and route of one ethernet port, seeds side by side
# usage: runs/eth/ooc.sh <build folder> [seed ...]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:?build folder}
shift
seeds=${*:-1 2}
mkdir -p "$out"

# port sources, in compile order
cat > "$out/files.f" <<'FILES'
rtl/nic_pkg.sv
rtl/common/secded_pkg.sv
rtl/common/crc32_pkg.sv
rtl/eth/nic_eth_pkg.sv
rtl/common/tmr_vote.sv
rtl/common/sync_bits.sv
rtl/common/ebr_tile.sv
rtl/common/ebr_512x36.sv
rtl/common/ebr_1kx18.sv
rtl/common/ebr_2kx9.sv
rtl/common/ebr_4kx4.sv
rtl/common/dc_fifo_write_copy.sv
rtl/common/dc_fifo_read_copy.sv
rtl/common/dc_fifo.sv
rtl/eth/nic_eth_residue.sv
rtl/eth/nic_eth_tx_copy.sv
rtl/eth/nic_eth_tx.sv
rtl/eth/nic_eth_rx_copy.sv
rtl/eth/nic_eth_rx.sv
rtl/eth/nic_eth_core_copy.sv
rtl/eth/nic_eth_port.sv
FILES

TOP=nic_eth_port RTL_LIST="$out/files.f" OUT_DIR="$out" yosys -q -l "$out/synth.log" -c flow/synth.tcl
python3 scripts/tmr_check.py "$out/nic_eth_port.json" > "$out/tmr_check.txt"
python3 runs/eth/area.py "$out/stat.txt" > "$out/area.txt"

# working clocks with a third of margin
cat > "$out/clocks.py" <<'CLOCKS'
ctx.addClock("clk_tx", 167)
ctx.addClock("clk_rx", 167)
ctx.addClock("clk_core", 107)
ctx.addClock("clk_tag", 120)
CLOCKS

for seed in $seeds; do
  mkdir -p "$out/seed$seed"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json "$out/nic_eth_port.json" \
    --pre-pack "$out/clocks.py" --placer static --seed "$seed" \
    --report "$out/seed$seed/report.json" --sdf "$out/seed$seed/nic_eth_port.sdf" \
    --write "$out/seed$seed/routed.json" -l "$out/seed$seed/pnr.log" -q &
done
wait

# the summary exits non-zero while a clock misses its target, which is reported, not hidden
runs=""
for seed in $seeds; do runs="$runs $out/seed$seed"; done
python3 scripts/pnr_summary.py --top nic_eth_port $runs | tee "$out/summary.txt" || true
