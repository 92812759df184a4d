#!/usr/bin/env bash
# counter banks and upset channels of nic_core
set -uo pipefail
cd "$(dirname "$0")/../../.."
out="${BUILD:-build}/glue"
mkdir -p "$out"
iverilog -g2012 -o "$out/tb_glue.vvp" -s tb_glue rtl/nic_pkg.sv rtl/common/secded_pkg.sv rtl/regs/regs_pkg.sv \
  rtl/common/tmr_vote.sv rtl/common/sync_bits.sv rtl/common/secded_enc.sv rtl/common/secded_dec.sv \
  rtl/common/dc_fifo_write_copy.sv rtl/common/dc_fifo_read_copy.sv rtl/common/dc_fifo.sv rtl/common/ebr_*.sv \
  rtl/top/nic_counter_bank_copy.sv rtl/top/nic_counter_bank.sv rtl/top/nic_upset_channel.sv \
  tb/unit/glue/tb_glue.sv sim/prim/DP16KD.v || { echo "FAIL: glue testbench does not build"; exit 2; }
vvp -n "$out/tb_glue.vvp" | tee "$out/last.log" | tail -3
grep -q "^[0-9]* passed, 0 failed" "$out/last.log"
