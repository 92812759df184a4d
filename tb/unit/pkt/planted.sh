#!/bin/sh
# plants one bug at a time in a copy of rtl/pkt and requires run.sh to fail on each
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/pkt}/planted
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"
copy=rtl/pkt/nic_packetizer_copy.sv
missed=0

plant() {
  name=$1
  from=$2
  to=$3
  rm -rf "$build/$name" && mkdir -p "$build/$name" && cp rtl/pkt/*.sv "$build/$name/"
  python3 - "$build/$name/$(basename $copy)" "$from" "$to" <<'EOF' || { echo "FAIL $name: pattern not found"; missed=1; return; }
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(old, new))
EOF
  # only a failing simulation counts, a planted bug that breaks the build is not caught
  if PKT_RTL="$build/$name" BUILD="$build/$name/run" tb/unit/pkt/run.sh > "$build/$name.log" 2>&1; then
    echo "FAIL $name: the planted bug passed"
    missed=1
  elif grep -q "^ERROR " "$build/$name.log"; then
    echo "pass $name: caught ($(grep -m1 '^ERROR ' "$build/$name.log"))"
  else
    echo "FAIL $name: the run failed without a test error"
    missed=1
  fi
}

# sends ignore the credit limit
plant credit "ready_now = voted.word0.link == LINK_UP && seq_before(voted.word0.next_seq, voted.word0.credit_limit);" \
             "ready_now = voted.word0.link == LINK_UP;"

# a served destination is put back even when it is already in the ring
plant ring "if (ready_after && length_now != '0 && !voted.word1.in_ring) begin" \
           "if (ready_after && length_now != '0) begin"

# a fragment that just fits is split
plant chunk "chunk_last = voted.words_left <= 9'(room);" \
            "chunk_last = voted.words_left < 9'(room);"

# the credit wait time never expires
plant wait "expired = TIME_W'(voted.now - voted.word1.wait_start) >= TIME_W'(wait_limit);" \
           "expired = 1'b0;"

# a peer restart keeps the old session's packets outstanding
plant restart "next.op_retire = voted.word0.link == LINK_UP;" \
              "next.op_retire = 1'b0;"

# a destination entry with a single error is written back from the copies' stored bits instead of the corrector
plant correct "next.memory.dest_correct = 1'b1;" \
              "next.memory.dest_correct = 1'b0;"

[ $missed -eq 0 ] && echo "PASS planted bugs" || { echo "FAIL planted bugs"; exit 1; }
