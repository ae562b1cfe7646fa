#!/usr/bin/env bash
# The full sign-off run (make signoff): both levels from the RTL to the GDS,
# the sign-off runs and the project's own checks of A0, the B0 ECO of both
# levels and its sign-off runs, and the release bars on the configurations
# with nothing pending.
#
# Steps run in lanes side by side where they share no files:
#   1. the bank's flow and its views for the top;
#   2. the top's flow, beside the bank's checks and its B0 ECO;
#   3. the top's sign-off run, beside the top's own checks and its B0 ECO.
# A build step that fails ends its lane; a check that fails is counted and
# the run goes on. Each step's log and verdict are kept in
# build/signoff_steps. A verdict names the commit it was reached at, and a
# step with a verdict for the checked-out commit is not run again, so a run
# that was stopped goes on from the step it stopped in when it is started
# again; a stopped step starts again from its beginning. A work tree with
# changes to tracked files, or no git checkout, keeps no verdict across
# runs. summary.txt lists every step with its verdict and time.
set -uo pipefail
cd "$(dirname "$0")/.."

WORK=build/signoff_steps
JOBS=${SIGNOFF_JOBS:-8}
mkdir -p "$WORK"

key=$(git rev-parse HEAD 2>/dev/null || true)
if [ -z "$key" ] || [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  echo "signoff-steps: no clean git checkout, every step runs"
  rm -f "$WORK"/*.verdict
  key="run-$(date +%s)-$$"
fi
echo "signoff-steps: commit $key, verdicts in $WORK"

# Run one step and keep its log and verdict: the kind is build or check
run_step() {
  local name="$1" kind="$2"
  shift 2
  local verdict_file="$WORK/$name.verdict" log="$WORK/$name.log"
  if [ -f "$verdict_file" ] && [ "$(sed -n 1p "$verdict_file")" = "$key" ]; then
    local verdict
    verdict=$(sed -n 2p "$verdict_file")
    echo "signoff-steps: $kind $name $verdict earlier at this commit, not run again"
    [ "$verdict" = passed ]
    return
  fi
  rm -f "$verdict_file"
  echo "signoff-steps: $kind $name started $(date -u +%FT%TZ)"
  local started=$SECONDS verdict=passed
  "$@" >"$log" 2>&1 || verdict=failed
  printf '%s\n%s\n%s\n%s\n' "$key" "$verdict" "$((SECONDS - started))" "$kind" >"$verdict_file"
  echo "signoff-steps: $kind $name $verdict in $((SECONDS - started)) s $(date -u +%FT%TZ)"
  if [ "$verdict" = failed ]; then
    tail -n 20 "$log" | sed 's/^/    /'
    return 1
  fi
}

# The make that runs each step (a test may give another)
MK=${SIGNOFF_STEPS_MAKE:-make --no-print-directory}

# A step that is left out because a build step before it failed
skip_step() {
  echo "signoff-steps: $2 $1 not run, since $3 failed"
  printf '%s\nnot run, %s failed\n0\n%s\n' "$key" "$3" "$2" >"$WORK/$1.skipped"
}

# Lane 1: the bank to GDS, and its views for the top
lane_bank_build() {
  run_step bank-place build $MK bank-place &&
    run_step bank-cts build $MK bank-cts &&
    run_step bank-groute build $MK bank-groute &&
    run_step bank-droute build $MK bank-droute &&
    run_step bank-final build $MK bank-final &&
    run_step bank-clock build $MK bank-clock &&
    run_step bank-abstract build $MK bank-abstract
}

# Lane 2a: the top to GDS and its repair stage, on the top's own CPUs
lane_slice_build() {
  run_step slice-place build $MK slice-place &&
    run_step slice-cts build $MK slice-cts &&
    run_step slice-groute build $MK slice-groute &&
    run_step slice-droute build $MK slice-droute &&
    run_step slice-final build $MK slice-final &&
    run_step slice-repair build $MK slice-repair
}

# Lane 2b: the bank's checks and its B0 ECO, on CPUs 0 to 8 (the ECO on
# its own six); the top's views of the B0 bank come from eco-bank
BANK_CPUS_CHECKS=0-8
lane_bank_checks() {
  run_step eco-bank build $MK eco-bank
  local eco=$?
  run_step signoff-bank check taskset -c $BANK_CPUS_CHECKS $MK signoff-bank SIGNOFF_JOBS="$JOBS"
  run_step scan-flush-bank check taskset -c $BANK_CPUS_CHECKS \
    $MK scan-flush-bank SCAN_BANK_NETLIST=build/dir_bank/final.odb
  run_step stepping-bank check $MK stepping-bank
  run_step own-transition-bank check taskset -c $BANK_CPUS_CHECKS $MK own-transition-bank
  run_step own-drc-lines check $MK own-drc-lines
  run_step signoff-bank-release check taskset -c $BANK_CPUS_CHECKS $MK signoff-bank-release SIGNOFF_JOBS="$JOBS"
  if [ $eco -eq 0 ]; then
    run_step own-transition-bank-b0 check taskset -c $BANK_CPUS_CHECKS $MK own-transition-bank-b0
    run_step signoff-bank-b0 check taskset -c $BANK_CPUS_CHECKS $MK signoff-bank-b0 SIGNOFF_JOBS="$JOBS"
    run_step signoff-bank-b0-release check taskset -c $BANK_CPUS_CHECKS $MK signoff-bank-b0-release SIGNOFF_JOBS="$JOBS"
  else
    skip_step own-transition-bank-b0 check eco-bank
    skip_step signoff-bank-b0 check eco-bank
    skip_step signoff-bank-b0-release check eco-bank
  fi
  return 0
}

# Lane 3a: the top's sign-off run on CPUs 0 to 7
lane_slice_signoff() {
  run_step signoff-slice check taskset -c 0-7 $MK signoff-slice SIGNOFF_JOBS="$JOBS"
  return 0
}

# Lane 3b: the top's own checks and its B0 ECO on CPUs 8 to 14; the
# thread counts stay as the targets pin them
SLICE_CPUS_CHECKS=8-14
lane_slice_checks() {
  run_step own-checks check taskset -c $SLICE_CPUS_CHECKS $MK own-checks
  run_step scan-flush-slice check taskset -c $SLICE_CPUS_CHECKS $MK scan-flush-slice \
    SCAN_SLICE_NETLIST=build/dir_slice/final.odb SCAN_BANK_NETLIST=build/dir_bank/final.odb
  run_step stepping-slice check $MK stepping-slice STEPPING_CPUS=$SLICE_CPUS_CHECKS
  if [ -f "$WORK/eco-bank.verdict" ] && [ "$(sed -n 2p "$WORK/eco-bank.verdict")" = passed ]; then
    if run_step eco-slice build $MK eco-slice B0_SLICE_CPUS=$SLICE_CPUS_CHECKS; then
      run_step signoff-slice-b0 check taskset -c $SLICE_CPUS_CHECKS $MK signoff-slice-b0 SIGNOFF_JOBS=6
      run_step own-transition-slice-b0 check taskset -c $SLICE_CPUS_CHECKS $MK own-transition-slice-b0
      run_step scan-flush-slice-b0 check taskset -c $SLICE_CPUS_CHECKS $MK scan-flush-slice \
        SCAN_SLICE_NETLIST=build/dir_slice_b0/final.odb SCAN_BANK_NETLIST=build/dir_bank_b0/final.odb \
        SCAN_WORK=build/scan_b0
    else
      for step in signoff-slice-b0 own-transition-slice-b0 scan-flush-slice-b0; do
        skip_step $step check eco-slice
      done
    fi
  else
    for step in eco-slice signoff-slice-b0 own-transition-slice-b0 scan-flush-slice-b0; do
      skip_step $step check eco-bank
    done
  fi
  return 0
}

rm -f "$WORK"/*.skipped
if lane_bank_build; then
  lane_slice_build &
  slice_pid=$!
  lane_bank_checks &
  bank_pid=$!
  wait $bank_pid
  if wait $slice_pid; then
    lane_slice_signoff &
    signoff_pid=$!
    lane_slice_checks &
    checks_pid=$!
    wait $signoff_pid $checks_pid
  else
    echo "signoff-steps: the top was not built, so its checks were not run"
  fi
else
  echo "signoff-steps: the bank was not built, so nothing else was run"
fi

# Every step of the run, with its verdict; a step that left none fails
steps="bank-place bank-cts bank-groute bank-droute bank-final bank-clock bank-abstract
  slice-place slice-cts slice-groute slice-droute slice-final slice-repair
  eco-bank signoff-bank scan-flush-bank stepping-bank own-transition-bank own-drc-lines
  signoff-bank-release own-transition-bank-b0 signoff-bank-b0 signoff-bank-b0-release
  signoff-slice own-checks scan-flush-slice stepping-slice eco-slice signoff-slice-b0
  own-transition-slice-b0 scan-flush-slice-b0"
passed=0
failed=0
summary="$WORK/summary.txt"
printf '%-26s %-6s %-8s %s\n' step kind seconds verdict >"$summary"
for step in $steps; do
  file="$WORK/$step.verdict"
  [ -f "$file" ] || file="$WORK/$step.skipped"
  if [ -f "$file" ] && [ "$(sed -n 1p "$file")" = "$key" ]; then
    verdict=$(sed -n 2p "$file")
    printf '%-26s %-6s %-8s %s\n' "$step" "$(sed -n 4p "$file")" "$(sed -n 3p "$file")" "$verdict" >>"$summary"
  else
    verdict=none
    printf '%-26s %-6s %-8s %s\n' "$step" - - "no verdict" >>"$summary"
  fi
  if [ "$verdict" = passed ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "commit $key: $passed passed, $failed failed or not run" >>"$summary"
cat "$summary"
[ "$failed" -eq 0 ]
