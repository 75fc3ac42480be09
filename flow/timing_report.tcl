# Routed timing of one mode

source [file join [file dirname [info script]] kit.tcl]
set out $::env(FLOW_DIR)
set mode $::env(REPORT_MODE)
set_thread_count $::env(FLOW_THREADS)

# Read both corners and the final block
define_corners slow fast
foreach file $liberty_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_} $file]
}
read_db $out/final/iad.odb
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(FLOW_SDC)
  read_sdc constraints/lockup.sdc
} else {
  read_sdc constraints/shift.sdc
}
set_propagated_clock [all_clocks]

# Extract the routed wires at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final/timing_$mode.spef
read_spef -corner slow $out/final/timing_$mode.spef
read_spef -corner fast $out/final/timing_$mode.spef

# Report setup and hold over both corners
foreach check {max min} {
  puts "timing: $mode [expr {$check eq "max" ? "setup" : "hold"}]"
  report_worst_slack -$check -digits 1
  report_tns -$check -digits 1
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1

# List unconstrained endpoints
puts "timing: $mode unconstrained endpoints"
check_setup -unconstrained_endpoints -verbose
puts "timing: $mode end of unconstrained endpoints"
report_check_types -max_slew -max_capacitance -max_fanout -violators
