#!/bin/bash
# Lane array unit tests: vectors from the lane reference, bench in Verilator
# usage: run.sh [LANES ...]   (default 8 4 2 1 16)
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${LANES_OUT:-$root/build/lanes}
mkdir -p "$out"
lanes_list=${*:-"8 4 2 1 16"}
model_arg=""
if [ -f "$root/model/iad_model.py" ]; then
  model_arg="--model $root/model"
fi

sources="$root/rtl/iad_pkg.sv $root/rtl/iad_clock_gate.sv $here/icg_model.sv $root/rtl/iad_candidate_lane.sv
  $root/rtl/iad_lane_merge.sv $root/rtl/iad_llr_packer.sv $root/rtl/iad_lane_array.sv $here/tb_lane_array.sv"

passed=0
failed=0

# Check the point tables
echo "== point tables"
if python3 "$here/lane_reference.py" --self-check; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

for lanes in $lanes_list; do
  # Build the bench for this lane count
  echo "== build LANES=$lanes"
  obj=$out/obj_$lanes
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-INITIALDLY \
      --top-module tb_lane_array -GLANES="$lanes" --Mdir "$obj" -o tb $sources > "$out/build_$lanes.log" 2>&1; then
    echo "FAIL build LANES=$lanes (see $out/build_$lanes.log)"
    failed=$((failed + 1))
    continue
  fi

  # Run each suite
  for run in "modes random 11 70" "random random 12 50" "random random 13 100" "steady steady 14 100" \
      "clamp random 15 100"; do
    set -- $run
    suite=$1 mode=$2 seed=$3 ready=$4
    name="${suite}_${mode}_${lanes}_${seed}"
    echo "== LANES=$lanes suite $suite, spacing $mode, ready $ready%, seed $seed"
    if ! python3 "$here/lane_reference.py" --suite "$suite" --lanes "$lanes" --seed "$seed" \
        --out "$out/$name" $model_arg; then
      echo "FAIL reference or model comparison for $name"
      failed=$((failed + 1))
    fi
    "$obj/tb" +vectors="$out/$name" +mode="$mode" +seed="$seed" +ready="$ready" > "$out/$name.log" 2>&1
    grep -E "^(bench|latency|steady|FAIL)" "$out/$name.log"
    if grep -q "^[0-9]* passed, 0 failed$" "$out/$name.log"; then
      passed=$((passed + 1))
      grep "^[0-9]* passed" "$out/$name.log"
    else
      failed=$((failed + 1))
      echo "FAIL $name (see $out/$name.log)"
    fi
  done

  # Check that the bench fails on one wrong beat and one wrong record
  echo "== LANES=$lanes bench self-check on corrupted expectations"
  name="steady_steady_${lanes}_14"
  cp "$out/$name.records.hex" "$out/corrupt.records.hex"
  cp "$out/$name.llr_recs.hex" "$out/corrupt.llr_recs.hex"
  cp "$out/$name.beats.hex" "$out/corrupt.beats.hex"
  cp "$out/$name.counts" "$out/corrupt.counts"
  python3 -c 'import sys
for path, line in zip(sys.argv[1:], (3, 7)):
    lines = open(path).read().split()
    lines[line] = lines[line][:-1] + format(int(lines[line][-1], 16) ^ 1, "x")
    open(path, "w").write("\n".join(lines) + "\n")' "$out/corrupt.llr_recs.hex" "$out/corrupt.beats.hex"
  "$obj/tb" +vectors="$out/corrupt" +mode=steady +seed=1 > "$out/corrupt_$lanes.log" 2>&1
  if grep -q "^[0-9]* passed, 2 failed$" "$out/corrupt_$lanes.log"; then
    passed=$((passed + 1))
    echo "bench caught both corruptions"
  else
    failed=$((failed + 1))
    echo "FAIL bench self-check (see $out/corrupt_$lanes.log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
