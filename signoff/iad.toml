# Blencathra-IAD sign-off configuration for the block level "iad"
include = "signoff/iad.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/iad.v"
def = "build/flow/final/iad.def"
gds = "build/flow/final/iad.gds"

# seven-layer stack derived from the kit's technology LEF
[platform]
lef = ["build/flow/kit/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]

# SRAM macros with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/lockup.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The top-level bench again, with a check on every SRAM macro's clock edges bound into the design
[[extra_bench]]
top = "iad_tb"
files = ["tb/iad_tb.sv", "tb/iad_macro_clock_check.sv"]
plusargs = ["+test=workload", "+test=reset_core", "+test=first_cycle +verilator+rand+reset+2 +verilator+seed+7"]

# Scan chains, stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement, so the synthesized netlist has the scan ports unconnected"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch of chain 15 holds the last clk_ring flop's value for half a cycle before the first clk_core flop"

[[allow]]
what = "unread_input"
names = ["desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "the descriptor layout uses bits 0 to 59; bits 60 to 63 are reserved and ignored, as the interface states"

[[retimed]]
registers = ["u_whitening.n0", "u_whitening.n1"]
reason = "synthesis gave bits 0 and 32 of the two norm registers next-state functions that the register-by-register comparison refuses; the equivalence checker proves the final netlist equal to the RTL with registers free (make equiv, exit 0)"

# Clock-domain crossings in the functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.cfg_ack", "u_config_sync.status_req", "u_ring_node.cfg_req", "u_ring_node.status_ack"]
modes = ["func"]
reason = "four-phase handshakes of the configuration and status transfers: each request and acknowledge enters the other domain through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.stage1", "u_ring_reset_in_core.stage1"]
modes = ["func"]
reason = "the ring reset enters each domain through a reset synchronizer of that domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset_in_ring.stage1"]
modes = ["func"]
reason = "the core reset enters each domain through a reset synchronizer of that domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_data"]
to = ["u_config_sync.cfg"]
modes = ["func"]
reason = "the committed snapshot is held from before the request until the acknowledge, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_data"]
to = ["u_ring_node.drop_count"]
modes = ["func"]
reason = "the status word is held while its request is up, and the ring node loads it only on the synchronized request"

# IR-drop feed points on the M7 straps: a 50 um lattice for each rail, VSS 25 um east of VDD, centred on the die
[power]
# BEGIN feed points (written by flow/ir_sources.py from the layout's outline and M7 straps; do not edit)
sources.VDD = [["M7", 27.008, 28.520], ["M7", 81.008, 28.520], ["M7", 129.608, 28.520], ["M7", 178.208, 28.520], ["M7", 226.808, 28.520], ["M7", 280.808, 28.520], ["M7", 329.408, 28.520], ["M7", 378.008, 28.520], ["M7", 27.008, 78.520], ["M7", 81.008, 78.520], ["M7", 129.608, 78.520], ["M7", 178.208, 78.520], ["M7", 226.808, 78.520], ["M7", 280.808, 78.520], ["M7", 329.408, 78.520], ["M7", 378.008, 78.520], ["M7", 27.008, 128.520], ["M7", 81.008, 128.520], ["M7", 129.608, 128.520], ["M7", 178.208, 128.520], ["M7", 226.808, 128.520], ["M7", 280.808, 128.520], ["M7", 329.408, 128.520], ["M7", 378.008, 128.520], ["M7", 27.008, 178.520], ["M7", 81.008, 178.520], ["M7", 129.608, 178.520], ["M7", 178.208, 178.520], ["M7", 226.808, 178.520], ["M7", 280.808, 178.520], ["M7", 329.408, 178.520], ["M7", 378.008, 178.520], ["M7", 27.008, 228.520], ["M7", 81.008, 228.520], ["M7", 129.608, 228.520], ["M7", 178.208, 228.520], ["M7", 226.808, 228.520], ["M7", 280.808, 228.520], ["M7", 329.408, 228.520], ["M7", 378.008, 228.520]]
sources.VSS = [["M7", 4.320, 28.520], ["M7", 52.920, 28.520], ["M7", 101.520, 28.520], ["M7", 155.520, 28.520], ["M7", 204.120, 28.520], ["M7", 252.720, 28.520], ["M7", 306.720, 28.520], ["M7", 355.320, 28.520], ["M7", 403.920, 28.520], ["M7", 4.320, 78.520], ["M7", 52.920, 78.520], ["M7", 101.520, 78.520], ["M7", 155.520, 78.520], ["M7", 204.120, 78.520], ["M7", 252.720, 78.520], ["M7", 306.720, 78.520], ["M7", 355.320, 78.520], ["M7", 403.920, 78.520], ["M7", 4.320, 128.520], ["M7", 52.920, 128.520], ["M7", 101.520, 128.520], ["M7", 155.520, 128.520], ["M7", 204.120, 128.520], ["M7", 252.720, 128.520], ["M7", 306.720, 128.520], ["M7", 355.320, 128.520], ["M7", 403.920, 128.520], ["M7", 4.320, 178.520], ["M7", 52.920, 178.520], ["M7", 101.520, 178.520], ["M7", 155.520, 178.520], ["M7", 204.120, 178.520], ["M7", 252.720, 178.520], ["M7", 306.720, 178.520], ["M7", 355.320, 178.520], ["M7", 403.920, 178.520], ["M7", 4.320, 228.520], ["M7", 52.920, 228.520], ["M7", 101.520, 228.520], ["M7", 155.520, 228.520], ["M7", 204.120, 228.520], ["M7", 252.720, 228.520], ["M7", 306.720, 228.520], ["M7", 355.320, 228.520], ["M7", 403.920, 228.520]]
# END feed points
