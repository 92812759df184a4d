#!/usr/bin/env bash
# the project's test command: every check by name, then one closing line
set -uo pipefail
cd "$(dirname "$0")/.."
export CHECK_LOG_DIR=build/checks
rm -rf "$CHECK_LOG_DIR"
mkdir -p "$CHECK_LOG_DIR/results"

# checks run side by side; synthesis and the checks on its netlist form one chain, which is the longest
JOBS="${CI_JOBS:-6}"
names=()

start() {
  local name="$1"; shift
  names+=("$name")
  while (($(jobs -rp | wc -l) >= JOBS)); do wait -n; done
  ( bash scripts/run_check.sh "$name" "$@" > "$CHECK_LOG_DIR/results/$name.out" 2>&1
    echo $? > "$CHECK_LOG_DIR/results/$name.status" ) &
}

netlist_chain() {
  bash scripts/run_check.sh synth make --no-print-directory synth > "$CHECK_LOG_DIR/results/synth.out" 2>&1
  echo $? > "$CHECK_LOG_DIR/results/synth.status"
  for name in fit-check tmr-check pack; do
    bash scripts/run_check.sh "$name" make --no-print-directory "$name" > "$CHECK_LOG_DIR/results/$name.out" 2>&1
    echo $? > "$CHECK_LOG_DIR/results/$name.status"
  done
}

names+=(synth fit-check tmr-check pack)
netlist_chain &

start top-smoke make --no-print-directory top-smoke
start lint make --no-print-directory lint
start docs make --no-print-directory docs
start model-unit make --no-print-directory model-test
for runner in tb/unit/*/run.sh; do
  unit="$(basename "$(dirname "$runner")")"
  start "unit-$unit" env QUICK=1 bash "$runner"
done
start top-io-tb make --no-print-directory top-tb
start plant-check make --no-print-directory plant-check
wait

passed=0
failed=0
for name in "${names[@]}"; do
  echo "== $name"
  cat "$CHECK_LOG_DIR/results/$name.out" 2>/dev/null
  status="$(cat "$CHECK_LOG_DIR/results/$name.status" 2>/dev/null || echo missing)"
  if [[ "$status" == 0 ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  [[ "$status" == missing ]] && echo "check $name: FAIL (no result was written)"
done

misses=0
[[ -f "$CHECK_LOG_DIR/listed_misses" ]] && misses=$(wc -l < "$CHECK_LOG_DIR/listed_misses")
echo "listed misses: $misses (tests/known_misses.txt)"
echo "$passed passed, $failed failed"
((failed == 0))
