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

# IR-drop feed points on the M7 straps: a 50 um lattice for each rail, VSS 25 um east of VDD
[power]
# BEGIN feed points (written by flow/ir_sources.py from the layout's outline and M7 straps; do not edit)
sources.VDD = [["M7", 27.008, 25.000], ["M7", 75.608, 25.000], ["M7", 124.208, 25.000], ["M7", 172.808, 25.000], ["M7", 226.808, 25.000], ["M7", 275.408, 25.000], ["M7", 324.008, 25.000], ["M7", 27.008, 75.000], ["M7", 75.608, 75.000], ["M7", 124.208, 75.000], ["M7", 172.808, 75.000], ["M7", 226.808, 75.000], ["M7", 275.408, 75.000], ["M7", 324.008, 75.000], ["M7", 27.008, 125.000], ["M7", 75.608, 125.000], ["M7", 124.208, 125.000], ["M7", 172.808, 125.000], ["M7", 226.808, 125.000], ["M7", 275.408, 125.000], ["M7", 324.008, 125.000], ["M7", 27.008, 175.000], ["M7", 75.608, 175.000], ["M7", 124.208, 175.000], ["M7", 172.808, 175.000], ["M7", 226.808, 175.000], ["M7", 275.408, 175.000], ["M7", 324.008, 175.000], ["M7", 27.008, 225.000], ["M7", 75.608, 225.000], ["M7", 124.208, 225.000], ["M7", 172.808, 225.000], ["M7", 226.808, 225.000], ["M7", 275.408, 225.000], ["M7", 324.008, 225.000]]
sources.VSS = [["M7", 47.520, 25.000], ["M7", 101.520, 25.000], ["M7", 150.120, 25.000], ["M7", 198.720, 25.000], ["M7", 247.320, 25.000], ["M7", 301.320, 25.000], ["M7", 349.920, 25.000], ["M7", 47.520, 75.000], ["M7", 101.520, 75.000], ["M7", 150.120, 75.000], ["M7", 198.720, 75.000], ["M7", 247.320, 75.000], ["M7", 301.320, 75.000], ["M7", 349.920, 75.000], ["M7", 47.520, 125.000], ["M7", 101.520, 125.000], ["M7", 150.120, 125.000], ["M7", 198.720, 125.000], ["M7", 247.320, 125.000], ["M7", 301.320, 125.000], ["M7", 349.920, 125.000], ["M7", 47.520, 175.000], ["M7", 101.520, 175.000], ["M7", 150.120, 175.000], ["M7", 198.720, 175.000], ["M7", 247.320, 175.000], ["M7", 301.320, 175.000], ["M7", 349.920, 175.000], ["M7", 47.520, 225.000], ["M7", 101.520, 225.000], ["M7", 150.120, 225.000], ["M7", 198.720, 225.000], ["M7", 247.320, 225.000], ["M7", 301.320, 225.000], ["M7", 349.920, 225.000]]
# END feed points
