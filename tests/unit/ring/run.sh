#!/usr/bin/env bash
# Build and run the ring unit bench from a random start state at several seeds
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
out="${OUT_DIR:-$root/build/ring/unit}"
seeds="${SEEDS:-1 2 3}"
mkdir -p "$out"

# Build once with random initial values
echo "ring unit: building"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  -j 4 --Mdir "$out/obj" --top-module tb_ring -o tb_ring \
  "$rtl/iad_pkg.sv" "$rtl/iad_sync.sv" "$rtl/iad_reset_sync.sv" \
  "$rtl/iad_ring_node.sv" "$rtl/iad_config_sync.sv" \
  "$root/tests/unit/ring/tb_ring.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# Run each seed
passed=0
failed=0
for seed in $seeds; do
  echo "ring unit: seed $seed"
  if "$out/obj/tb_ring" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$out/seed_$seed.log" 2>&1 \
      && grep -q '^PASS$' "$out/seed_$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 20 'ERROR' "$out/seed_$seed.log" || tail -5 "$out/seed_$seed.log"
  fi
  grep -E 'checks,|handshake side checked' "$out/seed_$seed.log" || true
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
