# Netlist of the clock-tree stage

# Read the kit views and the stage's DEF, then write its netlist
# The stage's database comes from a newer schema than OpenROAD reads, so its DEF stands in.
read_lef $::env(FLOW_TECH_LEF)
foreach vt {L SL R} { read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_def $::env(CTS_DEF)
write_verilog $::env(CTS_NETLIST)
puts "netlist: [llength [[ord::get_db_block] getInsts]] cells written to $::env(CTS_NETLIST)"
