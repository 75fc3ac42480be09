#!/usr/bin/env bash
# Whole sign-off run and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff
passed=()
failed=()

# Run one item, keep its log and note the outcome
item() {
  local name="$1"
  shift
  echo "signoff: $name started"
  local start=$SECONDS
  if "$@" > "build/signoff/$name.log" 2>&1; then
    passed+=("$name")
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of build/signoff/$name.log:"
    tail -20 "build/signoff/$name.log"
  fi
}

# Build every result from the sources to the GDS and the hand-off views
item flow make final views

# Hold the feed points in the configuration to the final layout
item ir_sources python3 flow/ir_sources.py build/flow/final/iad.def signoff/iad.toml --check

# Run the sign-off command on the whole block and record it; only SIGNOFF PASS passes
# Four cores keep the run inside the machine's 48 GB at this size.
whole() {
  signoff run signoff/iad.toml -j "${SIGNOFF_JOBS:-4}" --out build/signoff/iad --record | tee build/signoff/iad.txt
  grep -q "^SIGNOFF PASS" build/signoff/iad.txt
}
item command whole

# Run the project's own checks and their self-tests
for target in check check-selftest stitch-selftest layout-checks layout-checks-selftest \
    views-check views-check-selftest pin-table-check pin-table-selftest \
    scan-sim scan-sim-selftest reset-x reset-x-selftest equiv equiv-selftest; do
  item "$target" make "$target"
done

echo "signoff: passed: ${passed[*]:-none}"
echo "signoff: failed: ${failed[*]:-none}"
[ ${#failed[@]} -eq 0 ]
