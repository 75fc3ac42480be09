# Global routing

source [file join [file dirname [info script]] kit.tcl]
set out $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

# Read the slow corner for setup and both corners for hold
# The fast views differ from the slow ones by their corner's name alone; the macros have only one view.
define_corners slow fast
foreach file $liberty_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_} $file]
}
read_db $out/7_shift_hold.odb

# Read the constraints with the port budgets at the trees' mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc constraints/lockup.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_KIT)/rc.tcl
set_dont_use $barred_cells

# Route globally on M2 to M7, clocks on M4 to M6
set_routing_layers -signal M2-M7 -clock M4-M6
global_route -guide_file $out/8_groute.guide -congestion_report_file $out/8_groute_congestion.rpt -verbose

# Report timing at the slow corner on the global routes
estimate_parasitics -global_routing
puts "groute: timing on the global routes"
foreach corner {slow fast} {
  puts "groute: clock skew and latency at the $corner corner"
  report_clock_skew -corner $corner -digits 1
  report_clock_latency -corner $corner -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "groute: worst endpoints at the $corner corner"
  report_checks -path_delay max -corner $corner -format end -digits 1
  report_checks -path_delay min -corner $corner -format end -digits 1
}
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save
write_db $out/8_groute.odb
write_def $out/8_groute.def
