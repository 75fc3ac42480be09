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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
