#!/bin/bash
# Per-RE unit test: random REs through the RTL, compared with the unit's formulas
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/whitening}
count=${COUNT:-4000}
seed=${SEED:-1}
reference=${REFERENCE:-$root/tests/unit/whitening/whitening_ref.py}

mkdir -p "$build/vectors"

echo "generating $count REs"
python3 "$reference" generate --out "$build/vectors" --count "$count" --seed "$seed"

echo "building the testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  --top-module tb_whitening --Mdir "$build/obj" -o tb_whitening \
  "$root/rtl/iad_pkg.sv" "$root/rtl/iad_rsqrt_rom.sv" "$root/rtl/iad_rsqrt.sv" "$root/rtl/iad_clock_gate.sv" \
  "$root/rtl/iad_whitening.sv" "$root/tests/unit/whitening/icg_model.sv" \
  "$root/tests/unit/whitening/tb_whitening.sv" > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

echo "simulating"
"$build/obj/tb_whitening" +dir="$build/vectors" +count="$count" +verilator+seed+"$seed"

echo "comparing"
python3 "$reference" compare --out "$build/vectors"
