#!/usr/bin/env bash
# counter banks and upset channels of nic_core
# QUICK=1 runs the channel test and a shorter counter bank test
set -uo pipefail
cd "$(dirname "$0")/../../.."
out="${BUILD:-build}/glue"
mkdir -p "$out"
common="rtl/nic_pkg.sv rtl/common/secded_pkg.sv rtl/regs/regs_pkg.sv rtl/common/tmr_vote.sv rtl/common/sync_bits.sv
  rtl/common/secded_enc.sv rtl/common/secded_dec.sv rtl/common/ebr_tile.sv rtl/common/ebr_512x36.sv sim/prim/DP16KD.v"
status=0

iverilog -g2012 -o "$out/tb_glue.vvp" -s tb_glue $common rtl/common/dc_fifo_write_copy.sv rtl/common/dc_fifo_read_copy.sv \
  rtl/common/dc_fifo.sv rtl/top/nic_upset_channel.sv tb/unit/glue/tb_glue.sv || { echo "FAIL: channel testbench does not build"; exit 2; }
vvp -n "$out/tb_glue.vvp" > "$out/channel.log" 2>&1
grep "^FAIL" "$out/channel.log"
grep "passed," "$out/channel.log"
grep -q "^[0-9]* passed, 0 failed" "$out/channel.log" || status=1

iverilog -g2012 -o "$out/tb_counter_bank.vvp" -s tb_counter_bank ${QUICK:+-DQUICK} $common \
  rtl/top/nic_counter_bank_copy.sv rtl/top/nic_counter_bank.sv tb/unit/glue/tb_counter_bank.sv \
  || { echo "FAIL: counter bank testbench does not build"; exit 2; }
vvp -n "$out/tb_counter_bank.vvp" > "$out/counter_bank.log" 2>&1
grep "^FAIL" "$out/counter_bank.log"
grep "passed," "$out/counter_bank.log"
grep -q "^[0-9]* passed, 0 failed" "$out/counter_bank.log" || status=1

[ $status -eq 0 ] && echo "PASS counter banks and upset channels" || echo "FAIL counter banks or upset channels"
exit $status
