#!/usr/bin/env bash
# runs each CI step in order, keeps going after a failure, and ends with the count
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - started)) s)"
  fi
}

# verdict lines of the sign-off command; PARTIAL is the best an --only or --early run can give
signoff_step() {
  local out=$1
  shift
  signoff run "$@" -j 4 --out "$out" > "$out.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN|N/A)|^ +(fail|note)|^SIGNOFF' "$out.log" | head -60
  [ $status -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|PASS|OPEN)' "$out.log"
}

mkdir -p build/ci

step "own checks on bad inputs" make --no-print-directory check-selftest
step "partition: lock, design, bench, coverage, mutants" \
  signoff_step build/ci/part_function signoff/tlsu_part.toml --only lock,design,bench,coverage,mutants
step "top: lock, design, bench, coverage, mutants" \
  signoff_step build/ci/top_function signoff/tlsu.toml --only lock,design,bench,coverage,mutants
step "mutant proofs and their counterexamples" make --no-print-directory mutant-proofs
step "partition: flow through global placement" make --no-print-directory part-place
step "partition: floorplan and scan check" make --no-print-directory part-check
step "partition: withdrawn shape" make --no-print-directory part-withdrawn
step "partition: equivalence of the placed netlist" make --no-print-directory part-equiv-placed
step "partition: early sign-off" \
  signoff_step build/ci/part_early signoff/tlsu_part.toml --early build/tlsu_part/results/asap7/tlsu_part/base/3_place.def
step "top: synthesis" make --no-print-directory top-rtl top-views top-synth
step "top: early sign-off" \
  signoff_step build/ci/top_early signoff/tlsu.toml --early build/tlsu/synth/tlsu.v

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
