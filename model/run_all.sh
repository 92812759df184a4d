#!/bin/sh
# runs every model scenario; outputs go to build/model/runs, and any failed run fails the script
set -u
binary=$1
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model/runs
mkdir -p "$out"
status=0
for scenario in full single small farm-restart nic-restart credit-stop path-loss; do
  start=$(date +%s)
  if "$binary" --scenario "$scenario" > "$out/$scenario.txt" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  echo "$scenario: $verdict in $(( $(date +%s) - start )) s, see build/model/runs/$scenario.txt"
done
exit $status
