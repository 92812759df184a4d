#!/bin/sh
set -u
cd "$(dirname "$0")/../../.."
out=${TAG_BUILD:-build/tag}/tb
mkdir -p $out

sources="rtl/nic_pkg.sv rtl/common/secded_pkg.sv rtl/common/secded_enc.sv rtl/common/secded_dec.sv
  rtl/common/tmr_vote.sv rtl/common/sync_bits.sv rtl/common/ebr_tile.sv rtl/common/ebr_4kx4.sv
  rtl/common/ebr_2kx9.sv rtl/common/ebr_1kx18.sv rtl/common/ebr_512x36.sv
  rtl/common/dc_fifo_write_copy.sv rtl/common/dc_fifo_read_copy.sv rtl/common/dc_fifo.sv
  rtl/tag/tag_pkg.sv rtl/tag/tag_control_copy.sv rtl/tag/tag_datapath.sv rtl/tag/tag_engine.sv
  rtl/tag/tag_unit.sv"

# run <name> <testbench> [file replaced by its planted copy]
run() {
  list=$sources
  [ $# -eq 3 ] && list=$(echo "$sources" | sed "s#$3#$out/$1.sv#")
  rm -f $out/$1.log
  iverilog -g2012 -o $out/$1.vvp -s $2 $list sim/prim/DP16KD.v tb/unit/tag/$2.sv \
    > $out/$1.build.log 2>&1 || { grep -v sorry $out/$1.build.log; return 2; }
  timeout 900 vvp -n $out/$1.vvp > $out/$1.log 2>&1
  grep -q "^[0-9]* passed, 0 failed" $out/$1.log
}

status=0
for test in tb_tag_engine tb_tag_unit; do
  run $test $test
  code=$?
  echo "$test: $(grep "passed," $out/$test.log 2>/dev/null || echo "no result")"
  [ $code -eq 0 ] || { grep FAIL $out/$test.log; status=1; }
done
[ $status -eq 0 ] || { echo "tag unit tests failed"; exit 1; }

# the quick run of ci leaves the planted faults to make plant-check
[ "${QUICK:-0}" = 1 ] && exit 0

# planted faults: name, testbench, file, change
plant() {
  sed "$4" $3 > $out/$1.sv
  cmp -s $out/$1.sv $3 && { echo "planted fault $1 changed nothing"; return 1; }
  run $1 $2 $3
  code=$?
  if [ $code -eq 1 ]; then
    echo "planted fault $1 caught: $(grep -c FAIL $out/$1.log) failed checks"
  else
    echo "planted fault $1 NOT caught (exit $code)"
    return 1
  fi
}

plant ack_sequence tb_tag_engine rtl/tag/tag_control_copy.sv \
  's/stored.seq == voted.ack_sequence/1'"'"'b1/' || status=1
plant ack_incarnation tb_tag_engine rtl/tag/tag_control_copy.sv \
  's/stored.incarnation == voted.ack_incarnation/1'"'"'b1/' || status=1
plant error_decides tb_tag_engine rtl/tag/tag_control_copy.sv \
  's/if (!error_any) begin/if (1'"'"'b1) begin/' || status=1
plant sweep_restart tb_tag_engine rtl/tag/tag_control_copy.sv \
  's/sweep_restart = voted.op == OP_EXPIRE/sweep_restart = 1'"'"'b0 \&\& voted.op == OP_EXPIRE/' || status=1
plant fifo_room tb_tag_unit rtl/tag/tag_unit.sv \
  's/command_level\[i\] <= LEVEL_W.(FIFO_DEPTH - 3)/command_level[i] <= LEVEL_W'"'"'(FIFO_DEPTH - 1)/' || status=1
plant resend_event tb_tag_engine rtl/tag/tag_control_copy.sv \
  's/next.counters\[COUNT_RESENT\] = 1.b1;/next.counters[COUNT_RESENT] = 1'"'"'b1; next.event_send = 1'"'"'b1;/' || status=1
plant stale_carry tb_tag_engine rtl/tag/tag_control_copy.sv \
  's/next.stale_carry = (pipeline_stale/next.stale_carry = 1'"'"'b0 \&\& (pipeline_stale/' || status=1
plant flushed_word tb_tag_engine rtl/tag/tag_control_copy.sv \
  's/voted.ack_words == 2.d1 \&\& ack_flushed\[voted.ack_port\]/1'"'"'b0/' || status=1
plant proposal_full tb_tag_engine rtl/tag/tag_control_copy.sv \
  's/use_next = !voted.scan_discard \&\& !proposal_after;/use_next = !voted.scan_discard;/' || status=1
plant proposal_level tb_tag_engine rtl/tag/tag_control_copy.sv \
  's/proposal_after = voted.proposal_valid \&\& !(grant_point/proposal_after = !(grant_point/' || status=1
plant walk_done tb_tag_unit rtl/tag/tag_engine.sv \
  's/assign walk_done\[i\] = !state\[i\].walking;/assign walk_done[i] = 1'"'"'b1;/' || status=1
exit $status
