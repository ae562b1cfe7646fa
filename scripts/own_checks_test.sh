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

# Run one check on a good input and expect it to pass
expect_pass() {
  local name=$1
  shift
  echo "own-checks-test: $name"
  if "$@" > "$work/$name.log" 2>&1; then
    tail -n 1 "$work/$name.log"
  else
    tail -n 3 "$work/$name.log"
    echo "own-checks-test: FAIL $name failed on its good input"
    failures=$((failures + 1))
  fi
}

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

# Check the judges on written session logs, good and flawed
python3 $cases/own_flat_case.py "$work/flat_good.log"
python3 $cases/own_flat_case.py "$work/flat_late_sram.log" --late-sram
python3 $cases/own_flat_case.py "$work/flat_wide_skew.log" --wide-skew
python3 $cases/own_flat_case.py "$work/flat_open_endpoint.log" --open-endpoint
expect_pass timing-good python3 scripts/own_checks.py timing --logs "$work/flat_good.log"
expect_pass clocks-good python3 scripts/own_checks.py clocks --logs "$work/flat_good.log"
expect_fail clocks-late-sram "1 of 48 SRAMs are not 25 to 75 ps ahead of their bank" \
  python3 scripts/own_checks.py clocks --logs "$work/flat_late_sram.log"
expect_fail clocks-wide-skew "flip-flop skew 150.0 ps over 100 ps" \
  python3 scripts/own_checks.py clocks --logs "$work/flat_wide_skew.log"
expect_fail timing-open-endpoint "1 unconstrained endpoints (u_csr/ecc_index_landed" \
  python3 scripts/own_checks.py timing --logs "$work/flat_open_endpoint.log"

# Check the area script
expect_fail area-not-a-database "stopped with exit code" \
  python3 scripts/own_checks.py area --out "$work" --level bank --odb $cases/own_not_a_database.odb

# Check the well-tap script on a layout with a well and no tap
${PYTHON_EXE:-python3} $cases/well_no_tap_gds.py "$work/well_no_tap.gds"
expect_fail wells-no-tap "1 wells reach no tap" \
  ${PYTHON_EXE:-python3} scripts/well_taps.py "$work/well_no_tap.gds"
expect_fail wells-missing-layout "could not be read" \
  ${PYTHON_EXE:-python3} scripts/well_taps.py "$work/well_missing.gds"

# Check the route gate on excerpts of a congested and a clean global route
expect_fail route-gate-congested "global route overflow of 563 tracks" \
  python3 scripts/route_gate.py --log $cases/route_gate_congested.log
expect_fail route-gate-no-report "has no final congestion report" \
  python3 scripts/route_gate.py --log $cases/own_flat_unparsed.log
expect_pass route-gate-clean python3 scripts/route_gate.py --log $cases/route_gate_clean.log

if [ $failures -ne 0 ]; then
  echo "own-checks-test: FAIL, $failures checks did not give their verdict"
  exit 1
fi
echo "own-checks-test: PASS, every check failed on its bad input and passed its good one"
