#!/usr/bin/env bash
# counter bank word with a syndrome of odd weight that names no column
set -uo pipefail
cd "$(dirname "$0")/../../.."
out="${BUILD:-build}/counter_bank"
mkdir -p "$out"
sources="rtl/nic_pkg.sv rtl/common/secded_pkg.sv rtl/regs/regs_pkg.sv rtl/common/tmr_vote.sv rtl/common/sync_bits.sv
  rtl/common/secded_enc.sv rtl/common/secded_dec.sv rtl/common/ebr_tile.sv rtl/common/ebr_512x36.sv sim/prim/DP16KD.v
  rtl/top/nic_counter_bank_copy.sv rtl/top/nic_counter_bank.sv tb/unit/counter_bank/tb_counter_bank_syndrome.sv"

iverilog -g2012 -o "$out/tb_counter_bank_syndrome.vvp" -s tb_counter_bank_syndrome $sources \
  || { echo "FAIL: counter bank syndrome testbench does not build"; exit 2; }
vvp -n "$out/tb_counter_bank_syndrome.vvp" > "$out/syndrome.log" 2>&1
grep "^FAIL" "$out/syndrome.log"
grep "passed," "$out/syndrome.log"
if grep -q "^[0-9]* passed, 0 failed" "$out/syndrome.log"; then
  echo "PASS counter bank syndrome"
else
  echo "FAIL counter bank syndrome"
  exit 1
fi
