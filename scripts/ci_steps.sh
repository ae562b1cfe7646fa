#!/usr/bin/env bash
# Continuous-integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci

# Run one step, keep its log and its verdict
run_step() {
  local name="$1"
  shift
  local started=$SECONDS
  echo "ci: step $name started"
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "ci: step $name passed in $((SECONDS - started)) s"
    echo passed >"build/ci/$name.verdict"
  else
    echo "ci: step $name FAILED in $((SECONDS - started)) s, last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
    echo failed >"build/ci/$name.verdict"
  fi
}

# Run a lane's steps one after another
run_lane() {
  local step
  for step in $1; do
    run_step "$step" make --no-print-directory "$step"
  done
}

# The lanes share no files, so they run side by side: CI_STEPS holds the
# lanes, separated by a bar
rm -f build/ci/*.verdict
lanes=()
IFS='|' read -r -a lanes <<<"$CI_STEPS"
pids=()
for lane in "${lanes[@]}"; do
  run_lane "$lane" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# Count the verdicts, and fail a step that left none
passed=0
failed=0
failed_steps=()
for step in ${CI_STEPS//|/ }; do
  if [ "$(cat "build/ci/$step.verdict" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps+=("$step")
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
