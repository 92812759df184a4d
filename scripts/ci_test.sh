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
  # fit-check runs its script directly, because make turns every failure into exit 2 and the
  # listed miss is the script's exit 1
  bash scripts/run_check.sh fit-check python3 scripts/fit_check.py build/flow/synth/stat.txt \
    > "$CHECK_LOG_DIR/results/fit-check.out" 2>&1
  echo $? > "$CHECK_LOG_DIR/results/fit-check.status"
  for name in tmr-check pack; do
    bash scripts/run_check.sh "$name" make --no-print-directory "$name" > "$CHECK_LOG_DIR/results/$name.out" 2>&1
    echo $? > "$CHECK_LOG_DIR/results/$name.status"
  done
}

# the latency bound of top_smoke is judged from the smoke run's log
smoke_chain() {
  bash scripts/run_check.sh top-smoke make --no-print-directory top-smoke > "$CHECK_LOG_DIR/results/top-smoke.out" 2>&1
  echo $? > "$CHECK_LOG_DIR/results/top-smoke.status"
  bash scripts/run_check.sh top-smoke-latency python3 scripts/latency_check.py build/tbtop/runs/top_smoke.log top_smoke \
    > "$CHECK_LOG_DIR/results/top-smoke-latency.out" 2>&1
  echo $? > "$CHECK_LOG_DIR/results/top-smoke-latency.status"
}

names+=(synth fit-check tmr-check pack)
netlist_chain &
names+=(top-smoke top-smoke-latency)
smoke_chain &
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
