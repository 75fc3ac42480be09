# Final database, DEF and netlist

source [file join [file dirname [info script]] kit.tcl]
set out $::env(FLOW_DIR)

# Read the routed block after its timing ECO
read_db $out/10_eco.odb

# Write the database and the DEF that sign-off reads, and the netlist without fill and taps
file mkdir $out/final
write_db $out/final/iad.odb
write_def $out/final/iad.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/final/iad.v
puts "final: wrote the database, DEF and netlist"
