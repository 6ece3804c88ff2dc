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

exit $status
