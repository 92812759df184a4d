#!/usr/bin/env bash
# run_check.sh NAME COMMAND...: runs one check and judges it against tests/known_misses.txt.
# A listed check that fails is reported as a listed miss and does not stop the run; a listed
# check that passes fails the run, so the list never hides a fixed check.
set -uo pipefail
name="$1"; shift
list="$(dirname "$0")/../tests/known_misses.txt"
log_dir="${CHECK_LOG_DIR:-build/checks}"
mkdir -p "$log_dir"
log="$log_dir/$name.log"

listed=0
if [[ -f "$list" ]] && grep -q "^$name[[:space:]]" "$list"; then listed=1; fi

"$@" > "$log" 2>&1
status=$?
tail -n 15 "$log"

if ((status == 0 && listed == 0)); then echo "check $name: pass"; exit 0; fi
if ((status != 0 && listed == 1)); then
  echo "check $name: LISTED MISS (exit $status): $(grep "^$name[[:space:]]" "$list" | cut -f2-)"
  echo "$name" >> "$log_dir/listed_misses"
  exit 0
fi
if ((status == 0 && listed == 1)); then echo "check $name: passes but is listed as a miss; remove it from tests/known_misses.txt"; exit 1; fi
echo "check $name: FAIL (exit $status), log $log"
exit 1
