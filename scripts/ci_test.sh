#!/usr/bin/env bash
# the project's test command: every check by name, then one closing line
set -uo pipefail
cd "$(dirname "$0")/.."
export CHECK_LOG_DIR=build/checks
rm -rf "$CHECK_LOG_DIR"
mkdir -p "$CHECK_LOG_DIR"

passed=0
failed=0
run() {
  local name="$1"; shift
  echo "== $name"
  if bash scripts/run_check.sh "$name" "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

run lint make --no-print-directory lint
run docs make --no-print-directory docs
run model-unit make --no-print-directory model-test
for runner in tb/unit/*/run.sh; do
  unit="$(basename "$(dirname "$runner")")"
  run "unit-$unit" env QUICK=1 bash "$runner"
done
run top-io-tb make --no-print-directory top-tb
if [[ -f tb/top/Makefile.inc || -f tb/top/smoke.sh ]]; then
  run top-smoke make --no-print-directory top-smoke
else
  run top-smoke false
fi
run synth make --no-print-directory synth
run tmr-check make --no-print-directory tmr-check
run pack make --no-print-directory pack

misses=0
[[ -f "$CHECK_LOG_DIR/listed_misses" ]] && misses=$(wc -l < "$CHECK_LOG_DIR/listed_misses")
echo "listed misses: $misses (tests/known_misses.txt)"
echo "$passed passed, $failed failed"
((failed == 0))
