#!/bin/bash
# Bad-input runs of the own checks

set -u
cd "$(dirname "$0")/.."
work=${OWN_WORK:-build/own_checks}/test
mkdir -p "$work"
cases=tests/cases
failures=0

# Run one check on a bad input and expect it to fail for the given reason
expect_fail() {
  local name=$1 reason=$2
  shift 2
  echo "own-checks-test: $name"
  if "$@" > "$work/$name.log" 2>&1; then
    echo "own-checks-test: FAIL $name passed on its bad input"
    failures=$((failures + 1))
  elif ! grep -q -- "$reason" "$work/$name.log"; then
    tail -n 3 "$work/$name.log"
    echo "own-checks-test: FAIL $name failed, but not with '$reason'"
    failures=$((failures + 1))
  else
    grep -- "$reason" "$work/$name.log" | head -n 1
    tail -n 1 "$work/$name.log"
  fi
}

flat=(python3 scripts/own_checks.py flat --out "$work/flat" --corners slow --modes func
  --slow-libs "${OWN_SLOW_LIBS:-}" --fast-libs "${OWN_FAST_LIBS:-}" --bank-netlist $cases/own_bad_netlist.v
  --bank-spef $cases/own_bad_netlist.v --top-spef $cases/own_bad_netlist.v)

# Check the flat sessions
expect_fail flat-missing-spef "missing input: $cases/own_missing.spef" \
  "${flat[@]}" --top-netlist $cases/own_bad_netlist.v --top-spef $cases/own_missing.spef
expect_fail flat-bad-netlist "stopped with exit code" \
  "${flat[@]}" --top-netlist $cases/own_bad_netlist.v --timeout 300
expect_fail flat-time-out "timed out" \
  "${flat[@]}" --top-netlist $cases/own_bad_netlist.v --timeout 1

# Check the judges of the session logs
expect_fail timing-unparsed "unparsed line" \
  python3 scripts/own_checks.py timing --logs $cases/own_flat_unparsed.log
expect_fail clocks-truncated "ends before the session was done" \
  python3 scripts/own_checks.py clocks --logs $cases/own_flat_truncated.log

# Check the area script
expect_fail area-not-a-database "stopped with exit code" \
  python3 scripts/own_checks.py area --out "$work" --level bank --odb $cases/own_not_a_database.odb

# Check the well-tap script on a layout with a well and no tap
${PYTHON_EXE:-python3} $cases/well_no_tap_gds.py "$work/well_no_tap.gds"
expect_fail wells-no-tap "1 wells reach no tap" \
  ${PYTHON_EXE:-python3} scripts/well_taps.py "$work/well_no_tap.gds"
expect_fail wells-missing-layout "could not be read" \
  ${PYTHON_EXE:-python3} scripts/well_taps.py "$work/well_missing.gds"

if [ $failures -ne 0 ]; then
  echo "own-checks-test: FAIL, $failures checks did not fail as they must"
  exit 1
fi
echo "own-checks-test: PASS, every check failed on its bad input"
