# Timing ECO on the routed database
# repair_routed_timing is laypnr's own: it repairs on extracted parasitics, routes the changes and extracts
# again, and undoes a round that makes things worse.

source flow/kit.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

# Read both corners, the routed block and one mode's constraints
# The shift round repairs the chains' hold first, and the functional round that follows repairs setup, hold
# and limits: the other way round, the shift round's hold buffers left the descriptor port 14 ps short.
set mode $::env(ECO_MODE)
define_corners slow fast
foreach file $liberty_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_} $file]
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(FLOW_SDC)
  read_sdc constraints/lockup.sdc
} else {
  read_sdc constraints/shift.sdc
}
set_propagated_clock [all_clocks]
set_dont_use $barred_cells

# Aim the slew repair at 90% of Liberty's 320 ps limit at the flops' pins
# Sign-off's extraction read up to 7% more slew than the flow's on long nets: a scan-enable net of 64 flops in lane 6
# read 308 ps here and 330 ps there. At 288 ps the flow's extraction finds 108 pins to repair.
set_max_transition 288 [current_design]

# Take the fill out so that new and resized cells find room
remove_fillers

# Repair on the extracted routes
# The hold margin covers the few picoseconds by which sign-off's extraction reads hold worse at FF, and the setup
# margin the 6.4 ps by which it read the descriptor port's path into its queue's clock gate worse at SS.
# The functional round repairs at high effort: at normal effort the layout of the feed-row straps ended 2.3 ps short
# on one whitening register (its third round undone for too little gain, with or without the added rounds), and at
# high effort it ended 9.8 ps over, in about the same time. The shift round repairs hold alone.
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
if {$mode eq "func"} { set_effort high }
repair_routed_timing -extract_args $extraction -setup_margin 20 -hold_margin 8 -all_gains -more_rounds

# Give back to LVT the SLVT cells that the repair did not need
# At high effort the repair took the SLVT share from 20.8% to 37.8%, over the specification's 35%; giving back the
# cells with the most slack, while setup keeps 9 ps, brings it to 28%. A swap must leave the slew on its nets within
# the 288 ps that the repair aims at.
if {$mode eq "func"} {
  extract_parasitics -for_timing {*}$extraction
  source tools/vt_recover.tcl
  recover_vt 28 9 288
}
puts "eco: $mode mode after repair"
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
write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
