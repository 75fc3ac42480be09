# Hand-off views of the routed block for one corner

source [file join [file dirname [info script]] kit.tcl]
set out $::env(FLOW_DIR)
set corner $::env(VIEW_CORNER)
set views $out/final/views
file mkdir $views

# Read this corner's Liberty alone
# With several corners loaded the fast view would take the slow clock-to-output and hide hold misses at the top.
set suffix [dict get {slow _SS_ fast _FF_} $corner]
foreach file $liberty_files {
  read_liberty [string map [list _SS_ $suffix] $file]
}
read_db $out/final/iad.odb

# Read the functional constraints without the driving cells
# A driving cell would be counted into every arc of the timing model.
set stripped $views/func_no_driver.sdc
set output [open $stripped w]
foreach file {constraints/func.sdc constraints/lockup.sdc} {
  set input [open $file]
  foreach line [split [read $input] "\n"] {
    if {![string match "set_driving_cell*" $line]} { puts $output $line }
  }
  close $input
}
close $output
set ::clock_tree_built 1
read_sdc $stripped
set_propagated_clock [all_clocks]

# Extract and write the parasitics and the timing model
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/iad_$corner.spef
write_timing_model -library_name iad_$corner $views/iad_$corner.lib
puts "views: wrote the $corner parasitics and timing model"

# Write the abstract, netlist and constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/iad.lef
  write_verilog $views/iad.v
  write_sdc $views/iad_func.sdc
  puts "views: wrote the abstract LEF, the netlist and the functional constraints"
}
