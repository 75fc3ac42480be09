# Timing ECO on the routed database
# repair_routed_timing is laypnr's own: it repairs on extracted parasitics, routes the changes and extracts
# again, and undoes a round that makes things worse.

source flow/kit.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

# Read both corners and the routed block
define_corners slow fast
foreach file $liberty_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_} $file]
}
read_db $out/9_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc constraints/lockup.sdc
set_propagated_clock [all_clocks]
set_dont_use $barred_cells

# Take the fill out so that new and resized cells find room
remove_fillers

# Repair setup and hold on the extracted routes, with small margins
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
repair_routed_timing -extract_args $extraction -setup_margin 2 -hold_margin 3
puts "eco: after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# Fill the rows again and check
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose
write_db $out/10_eco.odb
write_def $out/10_eco.def
