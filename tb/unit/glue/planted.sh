#!/usr/bin/env bash
# plants one bug at a time in copies of the counter bank and the upset channel and requires the glue
# testbenches to fail on each
set -uo pipefail
cd "$(dirname "$0")/../../.."
root=$(pwd)
build="${BUILD:-build}/glue_planted"
mkdir -p "$build"
build=$(cd "$build" && pwd)
missed=""

plant() {
  name=$1 file=$2 from=$3 to=$4
  copy="$build/$name"
  rm -rf "$copy"
  mkdir -p "$copy/tree"
  cp -r rtl sim tb "$copy/tree/"
  grep -qF -- "$from" "$copy/tree/$file" || { echo "planted.sh: $name finds no line to change"; missed="$missed $name"; return; }
  python3 - "$copy/tree/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  (cd "$copy/tree" && BUILD="$copy/build" bash tb/unit/glue/run.sh > "$copy/check.log" 2>&1)
  if [ $? -eq 0 ]; then
    echo "MISSED $name"
    missed="$missed $name"
  else
    echo "caught $name: $(grep -m1 "^FAIL" "$copy/check.log")"
  fi
}

plant pending_not_added rtl/top/nic_counter_bank.sv "base_low + 32'(pending[0])" "base_low"
plant take_late rtl/top/nic_counter_bank_copy.sv "stage_word[2] == INDEX_W'(word)" "stage_word[3] == INDEX_W'(word)"
plant no_correction rtl/top/nic_counter_bank.sv "assign corrected[column] = raw_late[column] ^" "assign corrected[column] = raw_late[column] | 1'b0 &"
plant pending_kept_in_reset rtl/top/nic_counter_bank_copy.sv "if (take[index / 2] || owner_clear[OWNER[4*index +: 4]]) held <= '0;" "if (take[index / 2]) held <= '0;"
plant zeroing_too_short rtl/top/nic_counter_bank_copy.sv "HOLD_W'(SPAN - 1)" "HOLD_W'(SPAN - 3)"
plant no_upset_report rtl/top/nic_counter_bank.sv "report <= syndrome_late != '0 ||" "report <= 1'b0 &&"
plant lost_flag_dropped rtl/top/nic_upset_channel.sv "lost_q <= any_copy[copy] ? !room || several_copy[copy] : lost_voted;" "lost_q <= 1'b0;"

if [ -n "$missed" ]; then
  echo "FAIL planted bugs not caught:$missed"
  exit 1
fi
echo "PASS every planted bug caught"
