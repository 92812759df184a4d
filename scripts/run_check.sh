#!/usr/bin/env bash
# run_check.sh NAME COMMAND...: runs one check and judges it against tests/known_misses.txt.
# A listed check that fails with the exit status its line names is reported as a listed miss and
# does not stop the run. Any other failure of a listed check fails the run, so a check that cannot
# run is never taken for the listed miss, and a listed check that passes fails the run, so the
# list never hides a fixed check.
set -uo pipefail
name="$1"; shift
list="$(dirname "$0")/../tests/known_misses.txt"
log_dir="${CHECK_LOG_DIR:-build/checks}"
mkdir -p "$log_dir"
log="$log_dir/$name.log"

listed=0
listed_status=""
reason=""
if [[ -f "$list" ]] && line="$(grep -m1 "^$name	" "$list")"; then
  listed=1
  listed_status="$(cut -f2 <<< "$line")"
  reason="$(cut -f3- <<< "$line")"
  if ! [[ "$listed_status" =~ ^[1-9][0-9]*$ ]]; then
    echo "check $name: FAIL, its line in tests/known_misses.txt names no exit status"
    exit 1
  fi
fi

"$@" > "$log" 2>&1
status=$?
tail -n 15 "$log"

if ((status == 0 && listed == 0)); then echo "check $name: pass"; exit 0; fi
if ((status != 0 && listed == 1 && status == listed_status)); then
  echo "check $name: LISTED MISS (exit $status): $reason"
  echo "$name" >> "$log_dir/listed_misses"
  exit 0
fi
if ((status == 0 && listed == 1)); then echo "check $name: passes but is listed as a miss; remove it from tests/known_misses.txt"; exit 1; fi
if ((listed == 1)); then
  echo "check $name: FAIL (exit $status, the listed miss is exit $listed_status), log $log"
  exit 1
fi
echo "check $name: FAIL (exit $status), log $log"
exit 1
