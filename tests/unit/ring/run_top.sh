#!/usr/bin/env bash
# Build the whole top level and run the wiring bench from a random start state
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="$root/build/ring/top"
seeds="${SEEDS:-1 2}"
mkdir -p "$out"

# Stand in for the kit's clock-gate cell, which has no Verilog model here
cat > "$out/ICGx1_ASAP7_75t_L.sv" <<'STUB'
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
STUB

files=("$root"/rtl/*_pkg.sv "$root"/tb/models/*.v "$out/ICGx1_ASAP7_75t_L.sv")
for file in "$root"/rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) files+=("$file") ;;
  esac
done

echo "top: building"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  -j 4 --Mdir "$out/obj" --top-module tb_top -o tb_top -I"$root/rtl" \
  "${files[@]}" "$root/tests/unit/ring/tb_top.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

passed=0
failed=0
for seed in $seeds; do
  echo "top: seed $seed"
  if "$out/obj/tb_top" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$out/seed_$seed.log" 2>&1 \
      && grep -q '^PASS$' "$out/seed_$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 20 'ERROR' "$out/seed_$seed.log" || tail -5 "$out/seed_$seed.log"
  fi
  grep 'checks,' "$out/seed_$seed.log" || true
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
