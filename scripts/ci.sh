#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# Run one step, keep its log and note its outcome
step() {
  local name="$1"
  shift
  echo "ci: $name started"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "$name" >> build/ci/passed.txt
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo "$name" >> build/ci/failed.txt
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

# RTL steps: the bench, coverage and mutants, the test cases and the unit benches
rtl_steps() {
  step function signoff_step build/ci/function --only lock,design,bench,coverage,mutants -v "$@"
  step cases python3 model/make_cases.py --check
  for bench in control ring lanes whitening; do
    step "unit_$bench" bash "tests/unit/$bench/run.sh"
  done
  step unit_estimation python3 tests/unit/estimation/run_estimation.py
}

# Layout steps: the block through detailed routing to its GDS, then its checks
# The floorplan, pin order and scan targets, the chains, sign-off's early checks on the placed design with its
# clock trees, negative slack and router violations on the flow's own routed reports, and the routed netlist's
# equivalence with the RTL.
layout_steps() {
  step flow make final
  step floorplan_check make check
  step floorplan_check_selftest make check-selftest
  step stitch_selftest make stitch-selftest
  step early signoff_step build/ci/early --early build/flow/7_shift_hold.def
  step routed_gate make routed-gate
  step routed_gate_selftest make routed-gate-selftest
  step equivalence make equiv
}

# Run the two groups side by side where cores beyond the flow's eight are free, else one after the other
# The layout steps keep to the Makefile's CPUS (0-7 by default); the RTL steps take the cores above.
cores=$(nproc)
if [ "$cores" -ge 12 ]; then
  echo "ci: $cores cores, the RTL steps on cores 8 to $((cores - 1)) beside the layout steps"
  rtl_jobs=$((cores - 8 - 1))
  taskset -c "8-$((cores - 1))" bash -c "$(declare -f step signoff_step rtl_steps); rtl_steps -j $rtl_jobs" &
  rtl_group=$!
  layout_steps
  wait "$rtl_group" || echo "rtl" >> build/ci/failed.txt
else
  echo "ci: $cores cores, the steps one after the other"
  rtl_steps
  layout_steps
fi

# Count the outcomes: every one of the fifteen steps must have passed
touch build/ci/passed.txt build/ci/failed.txt
passed=$(wc -l < build/ci/passed.txt)
failed=$(wc -l < build/ci/failed.txt)
echo "ci: failed steps: $(paste -sd ' ' build/ci/failed.txt)"
echo "$passed passed, $failed failed"
[ "$passed" -eq 15 ] && [ "$failed" -eq 0 ]
