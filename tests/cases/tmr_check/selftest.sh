#!/bin/sh
# Self-test of scripts/tmr_check.py: the properly kept design, the same with one
# copy's registers named as mapped cells, and consumer copies that vote a
# producer's three legs must pass, and a flattened build, a renamed copy that
# lost a flip-flop, a shared decode, copies reading one leg, a design without
# copies and a broken netlist must each be rejected. Exits non-zero if any outcome is not the expected one.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE="$ROOT/tests/cases/tmr_check"
OUT="${BUILD:-$ROOT/build/common}/tmr_check"
mkdir -p "$OUT"
CHECK="python3 ${TMR_CHECK:-$ROOT/scripts/tmr_check.py}"
VOTE="$ROOT/rtl/common/tmr_vote.sv"
status=0

synth() {
  name=$1
  shift
  if ! yosys -q -l "$OUT/$name.log" -p "$*" >/dev/null 2>&1; then
    echo "selftest: yosys failed for $name, see $OUT/$name.log"
    status=1
    return 1
  fi
}

expect() {
  want=$1
  name=$2
  $CHECK "$3" > "$OUT/$name.txt" 2>&1
  got=$?
  sed 's/^/  /' "$OUT/$name.txt" | head -12
  if [ "$got" -ne "$want" ]; then
    echo "selftest: $name exited $got, expected $want"
    status=1
  else
    echo "selftest: $name exited $got as expected"
  fi
}

# copies kept as modules
synth kept "read_slang --keep-hierarchy $VOTE $HERE/counter_copy.sv $HERE/counter_tmr.sv --top counter_tmr; synth_ecp5 -top counter_tmr; write_json $OUT/kept.json" &&
  expect 0 kept "$OUT/kept.json"

# copy_a's registers renamed as mapped cells pair by source line, and fail when copy_b lost a flip-flop
if [ -f "$OUT/kept.json" ]; then
  python3 "$HERE/rename_copy.py" "$OUT/kept.json" "$OUT/renamed.json" && expect 0 renamed "$OUT/renamed.json"
  python3 "$HERE/rename_copy.py" "$OUT/kept.json" "$OUT/renamed_drop.json" --drop &&
    expect 1 renamed_drop "$OUT/renamed_drop.json"
else
  echo "selftest: no kept netlist for the renamed variants"
  status=1
fi

# flattened without keep_hierarchy, so that yosys merges the copies
synth flat "read_slang $VOTE $HERE/counter_copy.sv $HERE/counter_tmr.sv --top counter_tmr; synth_ecp5 -top counter_tmr; write_json $OUT/flat.json" &&
  expect 1 flat "$OUT/flat.json"

# copies kept, but one decode outside them feeds all three
synth shared "read_slang --keep-hierarchy $VOTE $HERE/counter_copy.sv $HERE/counter_shared.sv --top counter_shared; synth_ecp5 -top counter_shared; write_json $OUT/shared.json" &&
  expect 1 shared "$OUT/shared.json"

# consumer copies that vote the three combinational legs of a producer pass, copies that read one leg fail
LEGS="$VOTE $HERE/legs_producer_copy.sv $HERE/legs_consumer_copy.sv $HERE/legs_tmr.sv"
synth legs_voted "read_slang --keep-hierarchy $LEGS --top legs_tmr; synth_ecp5 -top legs_tmr; write_json $OUT/legs_voted.json" &&
  expect 0 legs_voted "$OUT/legs_voted.json"
synth legs_single "read_slang --keep-hierarchy $LEGS --top legs_tmr -G VOTE=0; synth_ecp5 -top legs_tmr; write_json $OUT/legs_single.json" &&
  expect 1 legs_single "$OUT/legs_single.json"

# no protected flip-flops at all
synth plain "read_slang $HERE/counter_plain.sv --top counter_plain; synth_ecp5 -top counter_plain; write_json $OUT/plain.json" &&
  expect 1 plain "$OUT/plain.json"

# a netlist that cannot be parsed, and one that does not exist
expect 2 broken "$HERE/broken.json"
expect 2 missing "$OUT/does_not_exist.json"

if [ $status -eq 0 ]; then echo "selftest: PASS"; else echo "selftest: FAIL"; fi
exit $status
