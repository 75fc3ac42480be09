# Hold repair in the scan shift mode

source [file join [file dirname [info script]] kit.tcl]
set out $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

# Read both corners with the shift constraints
# The functional repair never sees the chains, since the functional mode holds scan_en at 0.
define_corners slow fast
foreach file $liberty_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_} $file]
}
read_db $out/7_cts.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_KIT)/rc.tcl
set_dont_use $barred_cells
estimate_parasitics -placement

# Repair hold at both corners, then legalize
puts "shift_hold: before repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose
puts "shift_hold: after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# Save
write_db $out/7_shift_hold.odb
write_def $out/7_shift_hold.def
