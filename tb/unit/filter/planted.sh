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
plant duplicate nic_filter_copy.sv "end else if (marks[bit_index]) begin" "end else if (1'b0) begin"

# the window is touched although the acknowledgment queue is full
plant queue_full nic_filter_copy.sv "if (!queue_room) begin" "if (1'b0) begin"

# a resynchronising pair takes sequenced messages
plant resync nic_filter_copy.sv "end else if (voted.entry_state.sync) begin" "end else if (1'b0) begin"

# the base stops after one step
plant advance nic_filter_copy.sv "if (!voted.entry.bitmap[0]) next.op = OP_COMMIT;" "next.op = OP_COMMIT;"

# check bits are not updated from the change
plant check_bits nic_filter.sv "entry_fixed ^ entry_change_code" "entry_fixed ^ {8'd0, memory.entry_change}"

# a corrected word is not written back
plant scrub nic_filter_copy.sv "if (voted.dirty || voted.entry_single) begin" "if (voted.dirty) begin"

# a SYN of the held incarnation restarts the window
plant restart nic_filter_copy.sv "next.fresh = !voted.entry.known || incarnation_later(voted.message_incarnation, voted.entry.incarnation);" "next.fresh = 1'b1;"

# a HELLO answer reports no held incarnation
plant known nic_filter_copy.sv "next.memory.queue_value.known = voted.entry.known;" "next.memory.queue_value.known = 1'b0;"

# the probe spacing is not kept
plant spacing nic_filter_copy.sv "probe_age >= 10'(PROBE_SPACING)" "1'b1"

[ $missed -eq 0 ] && echo "PASS planted bugs" || { echo "FAIL planted bugs"; exit 1; }
