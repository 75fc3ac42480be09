# Detailed routing and fill

source [file join [file dirname [info script]] kit.tcl]
set out $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

# Read the slow corner for the timing report
foreach file $liberty_files {
  read_liberty $file
}
read_db $out/8_groute.odb
read_guides $out/8_groute.guide
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc constraints/lockup.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_KIT)/rc.tcl

# Check antennas on the global routes
# The kit's LEF states no antenna rules, so the check is kept to show that nothing is judged here.
puts "route: antenna check before detailed routing"
check_antennas -report_file $out/9_route_antenna.rpt

# Route in detail on M2 to M7
detailed_route -output_drc $out/9_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fill the rows
# Plain fillers of each threshold voltage: decap cells placed after routing can break spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Count what the router left
set markers 0
if {[file exists $out/9_route_drc.rpt]} {
  set file [open $out/9_route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "*violation type*" $line]} { incr markers }
  }
  close $file
}
puts "route: $markers router violations"

# Save
write_db $out/9_route.odb
write_def $out/9_route.def
