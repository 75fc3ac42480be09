# Global and detailed placement

source [file join [file dirname [info script]] kit.tcl]
set out $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)
foreach file $liberty_files { read_liberty $file }
read_db $out/4_scan.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_KIT)/rc.tcl
set_dont_use $barred_cells

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M6

# Keep the descriptor port's registers under the descriptor pins
# Their loads are the queue entries, which the placer pulled 130 um away, and the port path then missed by 260 ps.
set block [ord::get_db_block]
set north_y [[$block getCoreArea] yMax]
set desc_x {}
foreach bterm [$block getBTerms] {
  if {![string match desc_* [$bterm getName]]} continue
  lappend desc_x [[lindex [$bterm getBPins] 0] getBBox] 
}
set desc_x [lmap box $desc_x { $box xMin }]
set region [odb::dbRegion_create $block desc_port]
odb::dbBox_create $region [tcl::mathfunc::min {*}$desc_x] [expr {$north_y - 8640}] [tcl::mathfunc::max {*}$desc_x] $north_y
set group [odb::dbGroup_create $region desc_port]
set count 0
foreach inst [$block getInsts] {
  if {[string match u_descriptor_queue.port_word* [$inst getName]] || [string match u_descriptor_queue.ready_port* [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
puts "place: $count descriptor port registers kept in the top 8.64 um under the descriptor pins"

# Keep the lane array in the north-east, above the channel bank and under the LLR pins
# The lanes form a chain from the per-RE unit's double buffer to the merge and packer, so their region spans the
# north-east from the channel bank's east edge to the grid bank, and the placer orders the chain inside it. The
# region holds every cell of the lanes, merge and packer, as the netlist attributes them, because it keeps other
# cells out: with the registers alone in it, their logic stayed outside. Its height gives the array the density
# set in the flow's settings.
set east_left [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match $::env(FLOW_GRID_MACROS) [$inst getName]]} {
    set east_left [expr {min($east_left, [[$inst getBBox] xMin])}]
  }
}
set lanes_x0 $east_left
set lanes_x1 [[$block getCoreArea] xMax]
set members {}
set area 0.0
set units [open $out/4_units.tsv]
foreach line [split [read $units] "\n"] {
  lassign [split $line "\t"] name unit
  if {![regexp {^(lane [0-9]+|lane control|lane merge|packer)$} $unit]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "place: the unit table names $name, which the database lacks" }
  lappend members $inst
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
close $units
set lanes_height [expr {round($area / $::env(FLOW_LANES_DENSITY) / (($lanes_x1 - $lanes_x0) / 1e3) / 0.27) * 270}]
set lanes_y0 [expr {$north_y - $lanes_height}]
set lanes_region [odb::dbRegion_create $block lanes]
odb::dbBox_create $lanes_region $lanes_x0 $lanes_y0 $lanes_x1 $north_y
set lanes_group [odb::dbGroup_create $lanes_region lanes]
foreach inst $members { $lanes_group addInst $inst }
set count [llength $members]
puts [format "place: %d lane array cells of %.0f um2 kept in x %.1f to %.1f, y %.1f to %.1f um" $count $area \
  [expr {$lanes_x0 / 1e3}] [expr {$lanes_x1 / 1e3}] [expr {$lanes_y0 / 1e3}] [expr {$north_y / 1e3}]]

# Place globally for timing
global_placement -timing_driven -density $::env(FLOW_DENSITY) -pad_left 1 -pad_right 1

# Buffer every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# Lift the channel density caps before legalization
# The legalizer takes a capped area as closed and would push the macros' own registers out of the channels.
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }

# Repair slew and load, the scan enable's tree included, then legalize
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

# Repair setup on the legal placement, then legalize the moved and resized cells
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -verbose
detailed_placement
check_placement -verbose

# Free the lanes' region once they are placed
# The region keeps every other cell out, clock buffers too, and with it kept the lanes' leaf buffers stood
# outside it and the tree's skew rose from 16 to 52 ps.
foreach inst [$lanes_group getInsts] { $lanes_group removeInst $inst }
odb::dbGroup_destroy $lanes_group
odb::dbRegion_destroy $lanes_region

# Report placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save
write_db $out/5_place.odb
write_def $out/5_place.def
