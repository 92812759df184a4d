#!/bin/sh
# plants one bug at a time in a copy of rtl/filter and requires run.sh to fail on each
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/filter}/planted
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"
missed=0

plant() {
  name=$1
  file=$2
  from=$3
  to=$4
  rm -rf "$build/$name" && mkdir -p "$build/$name" && cp rtl/filter/*.sv "$build/$name/"
  python3 - "$build/$name/$file" "$from" "$to" <<'PY' || { echo "FAIL $name: pattern not found"; missed=1; return; }
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(old, new))
PY
  if FILTER_RTL="$build/$name" BUILD="$build/$name/run" tb/unit/filter/run.sh > "$build/$name.log" 2>&1; then
    echo "FAIL $name: the planted bug passed"
    missed=1
  else
    echo "pass $name: caught ($(grep -m1 '^ERROR\|^FAIL' "$build/$name.log"))"
  fi
}

# a marked sequence is delivered again
plant duplicate nic_filter_copy.sv "if (decided.below || (decided.in_window && !decided.zero && decided.marked)) begin" "if (decided.below) begin"

# the window is touched although the acknowledgment queue is full
plant queue_full nic_filter_copy.sv "if (!queue_room) begin" "if (1'b0) begin"

# a resynchronising pair takes sequenced messages
plant resync nic_filter_copy.sv "end else if (decided.sync) begin" "end else if (1'b0) begin"

# the base stops after one step
plant advance nic_filter_copy.sv "end else if (seen_first) begin" "end else if (1'b0) begin"

# check bits are not updated from the change
plant check_bits nic_filter.sv "entry_word ^ change_code ^ entry_error" "entry_word ^ {8'd0, change_code[63:0]} ^ entry_error"

# a corrected entry is not written back
plant scrub nic_filter_copy.sv "          next.dirty = 1'b1;
          next.op = OP_CLASSIFY;" "          next.op = OP_CLASSIFY;"

# a SYN of the held incarnation restarts the window
plant restart nic_filter_copy.sv "next.fresh = !entry.known || (difference != '0 && !difference[INC_W-1]);" "next.fresh = 1'b1;"

# a HELLO answer reports no held incarnation
plant known nic_filter.sv "{control.hello_syn, 1'b0, control.held_known, control.hello_probe, 4'd0}" "{control.hello_syn, 1'b0, 1'b0, control.hello_probe, 4'd0}"

# the probe spacing is not kept
plant spacing nic_filter_copy.sv "probe_age >= 10'(PROBE_SPACING)" "1'b1"

# a record word with a single error is never corrected
plant record_fix nic_filter.sv "record_word ^ record_error" "record_word"

# a step of the base advance on an entry that did not check clean is kept
plant replay nic_filter_copy.sv "            next.op = OP_LOAD;
" ""

# the frame port is taken from the port word without its correction
plant port_word nic_filter_copy.sv "next.frame_port = port_word[1:0] ^ port_error[1:0];" "next.frame_port = port_word[1:0];"

# the frame builder encodes the first header word again, so a stored error leaves with good check bits
plant frame_pass nic_filter.sv "frame_words <= {72'd0, queue_read[2*HEADER_CODE_W-1:0]};" "frame_words <= {72'd0, queue_read[2*HEADER_CODE_W-1:HEADER_CODE_W], secded_pkg::secded64_encode(queue_read[63:0]), queue_read[63:0]};"

# an entry whose port word has a double error is sent
plant port_double nic_filter_copy.sv "if (!port_clean && !port_single) begin" "if (1'b0) begin"

# a copy that differs from the others is not reported
plant voter nic_filter_copy.sv "found_disagree <= disagree;" "found_disagree <= 1'b0;"

# the intake keeps waiting for the rest of a record whose fifo a receive reset emptied
plant flushed nic_filter_copy.sv "      next.intake = INTAKE_IDLE;
    port_ready = '0;" "      next.intake = voted.intake;
    port_ready = '0;"

[ $missed -eq 0 ] && echo "PASS planted bugs" || { echo "FAIL planted bugs"; exit 1; }
