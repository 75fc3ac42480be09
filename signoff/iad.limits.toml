# Blencathra-IAD: the specification's limits for the block level "iad"
kind = "block"
kit = "asap7"

# planned size: the size check allows 1.5 x 150,000 synthesized cells, above the estimate of about
# 180,000 at 8 lanes
cells = 150000

[limits]
ir_drop_pct = 3

# seven-metal stack: signals, clocks and supplies on M1 to M7 only
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# power and IR drop at SS, 0.63 V, 100 C, where the targets hold; macro power while active is an estimate,
# since the macros carry no power data
[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# grid stream from the abutting FFT
[[timing.port]]
name = "grid_*"
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# transmission descriptor from the control decoder
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# LLR stream to the decoder
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# configuration register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# scan ports in functional mode: static, held to half a period like the LLR stream
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.345]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.345]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# clocks, resets and test controls in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# all 27 SRAM macros at full size: 21 x 256x128 and 6 x 256x64
[[goal]]
figure = "macro_area_um2"
min = 33700

# lane count: 6 to 20 after trial synthesis
[[goal]]
figure = "bench_lanes"
min = 6
max = 20

# sustained throughput: one RE per max(4, candidates / lanes) cycles, at 512 and at 32 candidates
[[goal]]
figure = "re_cycles_512_ratio"
value = "bench_re_cycles_512 / max(4, 512 / bench_lanes)"
max = 1.05

[[goal]]
figure = "re_cycles_32_ratio"
value = "bench_re_cycles_32 / max(4, 32 / bench_lanes)"
max = 1.05

# a full slot inside the one-slot (500 us) budget that HARQ feedback timing leaves: 6,432 detected REs
# (51 RBs, DMRS in symbols 3 and 10, default PSCCH) at 512 candidates per RE, at the 689.6 ps period
[[goal]]
figure = "slot_detect_us_512"
value = "bench_re_cycles_512 * 6432 * 0.6896 / 1000"
max = 500
