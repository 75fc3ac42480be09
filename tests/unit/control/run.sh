#!/usr/bin/env bash
# Build and run the control unit bench
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
out="${OUT_DIR:-$root/build/control/unit}"
seeds="${SEEDS:-1 2}"
lanes="${LANES:-8}"
threads="${THREADS:-4}"
mkdir -p "$out"

# Lint the units on their own
echo "control unit: lint"
for top in iad_grid_writer iad_grid_store iad_descriptor_queue iad_scheduler; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" \
    "$rtl/iad_pkg.sv" "$rtl/iad_clock_gate.sv" "$root/tb/cells/ICGx1_ASAP7_75t_L.v" "$rtl/iad_sram_256x128.sv" "$root/tb/models/fakeram_256x128.v" \
    "$rtl/iad_grid_writer.sv" "$rtl/iad_grid_store.sv" "$rtl/iad_descriptor_queue.sv" \
    "$rtl/iad_re_fetch.sv" "$rtl/iad_scheduler.sv" > "$out/lint_$top.log" 2>&1 || true
  echo "  $top: $(grep -c '^%Warning' "$out/lint_$top.log" || true) warnings, $(grep '^%Error' "$out/lint_$top.log" | grep -vc Exiting || true) errors"
done

verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module iad_llr_packer "$rtl/iad_pkg.sv" "$rtl/iad_clock_gate.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_L.v" "$rtl/iad_llr_packer.sv" > "$out/lint_iad_llr_packer.log" 2>&1 || true
echo "  iad_llr_packer: $(grep '^%Warning' "$out/lint_iad_llr_packer.log" | grep -vc 'ICGx1_ASAP7_75t_L.v' || true) warnings, $(grep '^%Error' "$out/lint_iad_llr_packer.log" | grep -vc Exiting || true) errors"

# Elaborate the units in Yosys
echo "control unit: read_slang"
for top in iad_grid_writer iad_grid_store iad_descriptor_queue iad_scheduler; do
  yosys -p "read_slang $rtl/iad_pkg.sv $rtl/iad_clock_gate.sv $root/tb/cells/ICGx1_ASAP7_75t_L.v $rtl/iad_sram_256x128.sv $root/tb/models/fakeram_256x128.v \
    $rtl/iad_grid_writer.sv $rtl/iad_grid_store.sv $rtl/iad_descriptor_queue.sv $rtl/iad_re_fetch.sv \
    $rtl/iad_scheduler.sv --top $top; proc; check" > "$out/slang_$top.log" 2>&1 \
    || { echo "  $top: read_slang failed"; tail -5 "$out/slang_$top.log"; exit 1; }
  echo "  $top: $(grep -o 'Build succeeded.*' "$out/slang_$top.log")"
done

yosys -p "read_slang $rtl/iad_pkg.sv $rtl/iad_clock_gate.sv $root/tb/cells/ICGx1_ASAP7_75t_L.v $rtl/iad_llr_packer.sv \
  --top iad_llr_packer; proc; check" > "$out/slang_iad_llr_packer.log" 2>&1 \
  || { echo "  iad_llr_packer: read_slang failed"; tail -5 "$out/slang_iad_llr_packer.log"; exit 1; }
echo "  iad_llr_packer: $(grep -o 'Build succeeded.*' "$out/slang_iad_llr_packer.log")"

# Build once
echo "control unit: building"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  -j "$threads" --Mdir "$out/obj" --top-module tb_control -o tb_control -GLANES="$lanes" \
  "$rtl/iad_pkg.sv" "$rtl/iad_clock_gate.sv" "$root/tb/cells/ICGx1_ASAP7_75t_L.v" "$rtl/iad_sram_256x128.sv" "$root/tb/models/fakeram_256x128.v" \
  "$rtl/iad_grid_writer.sv" "$rtl/iad_grid_store.sv" "$rtl/iad_descriptor_queue.sv" \
  "$rtl/iad_re_fetch.sv" "$rtl/iad_scheduler.sv" \
  "$root/tests/unit/control/tb_control.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  -j "$threads" --Mdir "$out/obj_packer" --top-module tb_packer -o tb_packer \
  "$rtl/iad_pkg.sv" "$rtl/iad_clock_gate.sv" "$root/tb/cells/ICGx1_ASAP7_75t_L.v" "$rtl/iad_llr_packer.sv" \
  "$root/tests/unit/control/tb_packer.sv" > "$out/build_packer.log" 2>&1 || { tail -30 "$out/build_packer.log"; exit 1; }

# Run each seed
passed=0
failed=0
for seed in $seeds; do
  echo "control unit: seed $seed"
  if "$out/obj/tb_control" +verilator+rand+reset+2 +verilator+seed+"$seed" +choice="$out/choice_$seed.txt" ${PLUSARGS:-} \
      > "$out/seed_$seed.log" 2>&1 \
      && grep -q '^PASS$' "$out/seed_$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 20 'ERROR' "$out/seed_$seed.log" || tail -5 "$out/seed_$seed.log"
  fi
  grep '^test \|checks,' "$out/seed_$seed.log" || true
  # Check the interferer estimate choice against the model
  if python3 "$root/tests/unit/control/model_choice.py" "$out/choice_$seed.txt" > "$out/choice_$seed.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    head -20 "$out/choice_$seed.log"
  fi
  tail -1 "$out/choice_$seed.log"
  if "$out/obj_packer/tb_packer" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$out/packer_$seed.log" 2>&1 \
      && grep -q '^PASS$' "$out/packer_$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 20 'ERROR' "$out/packer_$seed.log" || tail -5 "$out/packer_$seed.log"
  fi
  grep 'credits in use' "$out/packer_$seed.log" || true
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
