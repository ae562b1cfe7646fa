#!/usr/bin/env bash
# Continuous-integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()
mkdir -p build/ci

# Run one step, keep its log, count its verdict
run_step() {
  local name="$1"
  shift
  local started=$SECONDS
  echo "ci: step $name started"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - started)) s, last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
  fi
}

for step in $CI_STEPS; do
  run_step "$step" make --no-print-directory "$step"
done

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
