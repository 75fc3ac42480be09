#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, keep its log and count it
step() {
  local name="$1"
  shift
  echo "ci: $name started"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
    tail -30 "build/ci/$name.log"
  fi
}

# Hold the sign-off verdict to OPEN or PARTIAL
signoff_step() {
  local out="$1"
  shift
  signoff run signoff/iad.toml --out "$out" "$@" | tee "$out.txt"
  local status=${PIPESTATUS[0]}
  grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)" "$out.txt" && [ "$status" -eq 0 ]
}

# Check the RTL, the bench, coverage and mutants
step function signoff_step build/ci/function --only lock,design,bench,coverage,mutants -v

# Regenerate the test cases and compare them with the committed ones
step cases python3 model/make_cases.py --check

# Run the unit benches
for bench in control ring lanes whitening; do
  step "unit_$bench" bash "tests/unit/$bench/run.sh"
done
step unit_estimation python3 tests/unit/estimation/run_estimation.py

# Build the full-size block through detailed routing to its GDS
step flow make final

# Hold the routed design to the floorplan, pin order and scan targets, and walk the chains
step floorplan_check make check
step floorplan_check_selftest make check-selftest
step stitch_selftest make stitch-selftest

# Run sign-off's early checks on the placed design with its clock trees
step early signoff_step build/ci/early --early build/flow/7_shift_hold.def

# Gate negative slack and router violations on the flow's own routed reports
step routed_gate make routed-gate
step routed_gate_selftest make routed-gate-selftest

# Prove the routed netlist equal to the RTL
step equivalence make equiv

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
