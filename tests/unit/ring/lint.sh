#!/usr/bin/env bash
# Lint the top level in Verilator and read it with Yosys read_slang
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="$root/build/ring/lint"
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

# Packages first, then every other RTL file and the macro models
files=("$root"/rtl/*_pkg.sv "$root"/tb/models/*.v)
for file in "$root"/rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) files+=("$file") ;;
  esac
done

echo "lint: verilator --lint-only -Wall"
verilator --lint-only -Wall --top-module iad "${files[@]}" "$out/ICGx1_ASAP7_75t_L.sv" > "$out/verilator.log" 2>&1
verilator_status=$?
grep -E '^%(Warning|Error)' "$out/verilator.log" | head -40

echo "lint: yosys read_slang"
yosys -q -l "$out/yosys.log" -p "read_slang --top iad ${files[*]} $out/ICGx1_ASAP7_75t_L.sv; hierarchy -check -top iad" > /dev/null 2>&1
yosys_status=$?
grep -E 'Build succeeded|errors' "$out/yosys.log" | head -3 || true
grep -iE 'warning|error' "$out/yosys.log" | head -20 || true

passed=0
failed=0
[ "$verilator_status" -eq 0 ] && passed=$((passed + 1)) || failed=$((failed + 1))
[ "$yosys_status" -eq 0 ] && passed=$((passed + 1)) || failed=$((failed + 1))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
