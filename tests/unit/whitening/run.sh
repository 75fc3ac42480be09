#!/bin/bash
# Per-RE unit test: REs in OCC groups through the RTL, compared with the reference model
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/whitening}
count=${COUNT:-4000}
seeds=${SEEDS:-1 2 3}
fault=${FAULT:-}
reference=$root/tests/unit/whitening/whitening_ref.py
unit=$root/rtl/iad_whitening.sv

mkdir -p "$build"

# Plant a bug in a copy of the unit
if [ -n "$fault" ]; then
  unit=$build/iad_whitening_$fault.sv
  case "$fault" in
    sign)
      # add the fourth quaternion product instead of subtracting it
      sed 's/result\[3\] = half\[3\] - fourth;/result[3] = half[3] + fourth;/' "$root/rtl/iad_whitening.sv" > "$unit" ;;
    window)
      # read y0 I from its second register one cycle after its read window
      sed "s/17'(y0_late\[0\])/17'(y_hold[1][0])/" "$root/rtl/iad_whitening.sv" > "$unit" ;;
    column)
      # keep the interferer column on an RE that folds the interferer
      sed 's/assign interferer_column = mode\[0\].enum_int & ~fold;/assign interferer_column = mode[0].enum_int;/' "$root/rtl/iad_whitening.sv" > "$unit" ;;
    expand)
      # expand the cross term of the word by x instead of 2x
      sed "s/in_bq <= \([0-9]*\)'(signed'(re.cov\[57:43\])) <<< cov_shift;/in_bq <= \1'(signed'(re.cov[57:43])) <<< re.cov[61:58];/" "$root/rtl/iad_whitening.sv" > "$unit" ;;
    exponent)
      # drop the top bit of the word's exponent, so x = 8 reads as 0
      sed "s/assign cov_shift = {re.cov\[61:58\], 1'b0};/assign cov_shift = {1'b0, re.cov[60:58], 1'b0};/" "$root/rtl/iad_whitening.sv" > "$unit" ;;
    normalize)
      # stop the normalization shift at e/2 = 7
      sed "s/e_half = 4'd8;/e_half = 4'd7;/" "$root/rtl/iad_whitening.sv" > "$unit" ;;
    *)
      echo "unknown fault $fault (sign, window, column, expand, exponent, normalize)"
      exit 2 ;;
  esac
  if cmp -s "$unit" "$root/rtl/iad_whitening.sv"; then
    echo "fault $fault: the planted change did not apply"
    exit 2
  fi
  echo "fault $fault planted in $unit"
fi

echo "building the testbench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  --top-module tb_whitening --Mdir "$build/obj" -o tb_whitening \
  "$root/rtl/iad_pkg.sv" "$root/rtl/iad_rsqrt_rom.sv" "$root/rtl/iad_rsqrt.sv" "$root/rtl/iad_clock_gate.sv" \
  "$unit" "$root/tests/unit/whitening/icg_model.sv" \
  "$root/tests/unit/whitening/tb_whitening.sv" > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

failed_seeds=0
for seed in $seeds; do
  vectors=$build/vectors_$seed
  mkdir -p "$vectors"
  echo "seed $seed: generating $count REs"
  python3 "$reference" generate --out "$vectors" --count "$count" --seed "$seed"
  echo "seed $seed: simulating"
  "$build/obj/tb_whitening" +dir="$vectors" +count="$count" +verilator+seed+"$seed"
  echo "seed $seed: comparing"
  if ! python3 "$reference" compare --out "$vectors"; then
    failed_seeds=$((failed_seeds + 1))
  fi
done

echo "$failed_seeds of $(echo $seeds | wc -w) seeds failed"
[ "$failed_seeds" -eq 0 ]
