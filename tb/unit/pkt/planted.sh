#!/bin/sh
# plants one bug at a time in a copy of rtl/pkt and requires run.sh to fail on each
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/pkt}/planted
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"
missed=0

plant() {
  name=$1
  file=$2
  from=$3
  to=$4
  rm -rf "$build/$name" && mkdir -p "$build/$name" && cp rtl/pkt/*.sv "$build/$name/"
  python3 - "$build/$name/$file" "$from" "$to" <<'PY' || { echo "FAIL $name: pattern not found"; missed=1; return; }
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(old, new))
PY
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

copy=nic_packetizer_copy.sv
unit=nic_packetizer.sv

# sends ignore the credit limit
plant credit $copy "next.word_ready = seq_before(word0.next_seq, word0.credit_limit);" \
                   "next.word_ready = 1'b1;"

# a served destination is put back even when it is already in the ring
plant ring $copy "if (ready_after && length_now != '0 && !word1.in_ring) begin" \
                 "if (ready_after && length_now != '0) begin"

# a fragment that just fits is split
plant chunk $copy "next.plan_last = voted.words_left <= 9'(room);" \
                  "next.plan_last = voted.words_left < 9'(room);"

# the credit wait time never expires
plant wait $copy "expired = TIME_W'(now - word1.wait_start) >= TIME_W'(wait_limit);" \
                 "expired = 1'b0;"

# a peer restart keeps the old session's packets outstanding
plant restart $copy "next.op_retire = word0.link == LINK_UP;" \
                    "next.op_retire = 1'b0;"

# the working destination word is updated from its stored bits instead of the corrector
plant correct $unit "old0 = changes.word0.clear ? '0 : dest_word0_t'(word0_fixed[63:0]);" \
                    "old0 = changes.word0.clear ? '0 : dest_word0_t'(word0_code[63:0]);"

# a new slot's field in the link table takes the wrong word
plant slot $unit "LINK_A_SLOT: link_a_write = slot_hold;" \
                 "LINK_A_SLOT: link_a_write = link_a_read;"

# the scan reports a corrected link table word but does not write it back
plant scrub $unit ".write_data_b(memory.link_b_correct ? link_b_fixed : link_b_value)," \
                  ".write_data_b(link_b_value),"

# a fresh slot is taken while the held one waits to be opened, so the held one is lost
plant leak $copy "next.slot_ready = !voted.initialising && !next.slot_full;" \
                 "next.slot_ready = !voted.initialising && (!next.slot_full || (next.pack == PACK_OPEN && next.step == 2'd0));"

# the pairs keep the incarnation of the initialisation walk instead of taking it when the quiet time ends
plant quiet $copy "next.taking = 1'b1;" \
                  "next.taking = 1'b0;"

# an ASSIGN range inside one block counts that block twice
plant partial $unit "reduced.partial = first_partial && last_partial && same_block ? 2'd1 : 2'(first_partial) + 2'(last_partial);" \
                    "reduced.partial = 2'(first_partial) + 2'(last_partial);"

# a looked-up fragment keeps the fill of the fragment before it
plant ahead_fill $copy "next.fill = voted.ahead_fill;" \
                      "next.fill = voted.fill;"

# the lookahead reads the link table fields of the current link instead of the next one
plant ahead_link $copy "fetch_link = voted.ahead != AHEAD_NONE ? voted.ahead_link : voted.link;" \
                       "fetch_link = voted.link;"

# a slot close's FINISH does not wait for the length that its decision raised
plant finish_length $copy "changes.word1.clear || changes.word1.length_increment || changes.word1.length_decrement ||" \
                          "changes.word1.clear || changes.word1.length_decrement ||"

# an ALLOC takes the new list head from the link word of an earlier read
plant alloc_head $copy "changes_next.word1.head = next_read[DESC_W-1:0];" \
                       "changes_next.word1.head = voted.entry_next;"

# a closed slot's descriptor takes its first-send time from port B of the link table at the pool write
plant close_time $unit "{pool_words, enqueue_time, enqueue_slot}" \
                       "{pool_words, link_b_read, enqueue_slot}"

# a word with three flipped bits keeps its odd parity and waits for a correction that never comes
plant triple_wait pkt_corrector.sv "assign repair = ^syndrome && flips == '0;" \
                                   "assign repair = 1'b0;"

[ $missed -eq 0 ] && echo "PASS planted bugs" || { echo "FAIL planted bugs"; exit 1; }
