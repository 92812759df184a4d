#!/bin/sh
# smoke test of the ethernet port in verilator, exits non-zero unless the testbench passes
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/eth}
mkdir -p "$build"
cd "$root"

# ETH_RTL points the test at another copy of rtl/eth, used to show that a planted bug fails it
eth=${ETH_RTL:-rtl/eth}

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --Mdir "$build/obj" -o tb_nic_eth_port --top-module tb_nic_eth_port \
  sim/prim/DP16KD.v \
  rtl/nic_pkg.sv \
  rtl/common/secded_pkg.sv \
  rtl/common/crc32_pkg.sv \
  rtl/common/tmr_vote.sv \
  rtl/common/sync_bits.sv \
  rtl/common/ebr_tile.sv \
  rtl/common/ebr_512x36.sv \
  rtl/common/ebr_1kx18.sv \
  rtl/common/ebr_2kx9.sv \
  rtl/common/ebr_4kx4.sv \
  rtl/common/dc_fifo_write_copy.sv \
  rtl/common/dc_fifo_read_copy.sv \
  rtl/common/dc_fifo.sv \
  $eth/nic_eth_pkg.sv \
  $eth/nic_eth_residue.sv \
  $eth/nic_eth_tx_copy.sv \
  $eth/nic_eth_tx.sv \
  $eth/nic_eth_rx_copy.sv \
  $eth/nic_eth_rx.sv \
  $eth/nic_eth_core_copy.sv \
  $eth/nic_eth_port.sv \
  tb/unit/eth/tb_nic_eth_port.sv > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }

"$build/obj/tb_nic_eth_port" | tee "$build/tb_nic_eth_port.log"
grep -q "^PASS tb_nic_eth_port" "$build/tb_nic_eth_port.log"

# RGMII in-band status; ETH_TB_DEFINES=+define+ETH_PHY_LINK_INPUT builds it against a port with a phy_link input
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 ${ETH_TB_DEFINES:-} --Mdir "$build/obj_inband" \
  -o tb_eth_inband_status --top-module tb_eth_inband_status \
  sim/prim/DP16KD.v rtl/nic_pkg.sv rtl/common/secded_pkg.sv rtl/common/crc32_pkg.sv rtl/common/tmr_vote.sv \
  rtl/common/sync_bits.sv rtl/common/ebr_tile.sv rtl/common/ebr_512x36.sv rtl/common/ebr_1kx18.sv \
  rtl/common/ebr_2kx9.sv rtl/common/ebr_4kx4.sv rtl/common/dc_fifo_write_copy.sv rtl/common/dc_fifo_read_copy.sv \
  rtl/common/dc_fifo.sv $eth/nic_eth_pkg.sv $(ls $eth/*.sv | grep -v /nic_eth_pkg.sv) tb/unit/eth/tb_eth_inband_status.sv > "$build/verilator_inband.log" 2>&1 \
  || { tail -30 "$build/verilator_inband.log"; exit 1; }

"$build/obj_inband/tb_eth_inband_status" | tee "$build/tb_eth_inband_status.log"
grep -q "^PASS tb_eth_inband_status" "$build/tb_eth_inband_status.log"
