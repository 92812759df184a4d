#!/bin/sh
set -u
cd "$(dirname "$0")/../../.."
out=build/tag/tb
mkdir -p $out

sources="rtl/nic_pkg.sv rtl/common/secded_pkg.sv rtl/common/secded_enc.sv rtl/common/secded_dec.sv
  rtl/common/tmr_vote.sv rtl/common/sync_bits.sv rtl/common/ebr_tile.sv rtl/common/ebr_4kx4.sv
  rtl/common/ebr_1kx18.sv rtl/tag/tag_pkg.sv rtl/tag/tag_datapath.sv rtl/tag/tag_engine.sv"

run() {
  iverilog -g2012 -o $out/$1.vvp -s tb_tag_engine $sources $2 sim/prim/DP16KD.v tb/unit/tag/tb_tag_engine.sv \
    2> $out/$1.build.log || { cat $out/$1.build.log; return 2; }
  timeout 600 vvp -n $out/$1.vvp > $out/$1.log 2>&1
  grep -q "^[0-9]* passed, 0 failed" $out/$1.log
}

run smoke rtl/tag/tag_control_copy.sv
status=$?
grep "passed," $out/smoke.log
[ $status -eq 0 ] || { echo "tag smoke test failed"; exit 1; }

# an ACK that skips the sequence match must be caught
sed 's/entry.seq == ack_sequence/1'"'"'b1/' rtl/tag/tag_control_copy.sv > $out/planted_copy.sv
cmp -s $out/planted_copy.sv rtl/tag/tag_control_copy.sv && { echo "planted fault changed nothing"; exit 1; }
run planted $out/planted_copy.sv
status=$?
[ $status -eq 1 ] || { echo "tag smoke test missed the planted fault"; exit 1; }
echo "planted fault caught: $(grep -c FAIL $out/planted.log) failed checks"
