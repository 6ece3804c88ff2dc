#!/usr/bin/env bash
# each own check must pass on a good input and fail on a bad one
set -u
cd "$(dirname "$0")/.."

status=0

expect() {
  local want=$1
  shift
  "$@" > /dev/null 2>&1
  local got=$?
  if [ "$want" = pass ] && [ $got -ne 0 ]; then
    echo "selftest: expected a pass: $*"
    status=1
  elif [ "$want" = fail ] && [ $got -eq 0 ]; then
    echo "selftest: expected a failure: $*"
    status=1
  else
    echo "selftest: $want as expected: $*"
  fi
}

expect pass python3 scripts/check_withdrawn.py tests/cases/withdrawn/good_netlist.v
expect fail python3 scripts/check_withdrawn.py tests/cases/withdrawn/bad_netlist.v
expect fail python3 scripts/check_withdrawn.py tests/cases/withdrawn/missing.v

expect pass python3 scripts/vt_share.py tests/cases/vt_share/within_limit.v
expect fail python3 scripts/vt_share.py tests/cases/vt_share/slvt_heavy.def

# a flat timing run that fails, and for the reason given
flat_timing_stops() {
  local output
  output=$(FLAT_MODE=func FLAT_CORNER=SS FLAT_PART=$1 FLAT_OUT=build/checks/selftest/flat \
    sta -no_init -exit scripts/flat_timing.tcl 2>&1)
  [ $? -ne 0 ] && grep -q "^FAIL flat-timing: .*$2" <<< "$output"
}
expect pass flat_timing_stops tests/cases/flat/unknown_cell "instances without a cell"
expect pass flat_timing_stops tests/cases/flat/no_parasitics "cannot read"

clock_report_stops() {
  local output
  output=$(CLOCK_CORNER=SS CLOCK_LEVEL=$1 CLOCK_OUT=build/checks/selftest/clock \
    openroad -no_init -no_splash -exit scripts/clock_report.tcl 2>&1)
  [ $? -ne 0 ] && grep -q "^FAIL clock-report: .*$2" <<< "$output"
}
expect pass clock_report_stops tests/cases/flat/no_parasitics "cannot read"

exit $status
