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

# Keep the lanes in strips side by side in the north-east above the channel bank, and the merge and packer under
# the LLR pins
# The lanes form a chain from the per-RE unit's double buffer to the merge and packer, so lane 0's strip lies
# west, beside the per-RE unit, and lane 7's east, below the packer. Each lane sits beside the one before, and the
# chain's links cross the long sides of the strips. Left in one region the lanes interleaved, and a lane's running
# minimum spread over 100 um and missed by 180 ps; in boxes of two columns the links crossed the middle four times
# and overflowed global routing there. With the packer in the lanes' region its control settled 150 um west of the
# LLR pins, towards the issue point, and the input path from llr_ready missed by 260 ps. Each region holds every
# cell of its unit, as the netlist attributes them, because it keeps other cells out: with the registers alone in
# it, their logic stayed outside. The strips' height gives the lanes, and the packer's box gives the merge and
# packer, the density set in the flow's settings.
set core [$block getCoreArea]
set east_left [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match $::env(FLOW_GRID_MACROS) [$inst getName]]} {
    set east_left [expr {min($east_left, [[$inst getBBox] xMin])}]
  }
}
set llr_x {}
foreach bterm [$block getBTerms] {
  if {[string match llr_* [$bterm getName]]} { lappend llr_x [[[lindex [$bterm getBPins] 0] getBBox] xMin] }
}
set packer_x0 [expr {[tcl::mathfunc::min {*}$llr_x] - 2160}]

# Sort the lane array's cells by region, the lane array's own control with lane 0
set members [dict create]
set areas [dict create]
set units [open $out/4_units.tsv]
foreach line [split [read $units] "\n"] {
  lassign [split $line "\t"] name unit
  if {[regexp {^lane ([0-9]+)$} $unit -> lane]} {
    set region lane_$lane
  } elseif {$unit eq "lane control"} {
    set region lane_0
  } elseif {$unit in {"lane merge" packer}} {
    set region packer
  } else {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "place: the unit table names $name, which the database lacks" }
  dict lappend members $region $inst
  set master [$inst getMaster]
  if {![dict exists $areas $region]} { dict set areas $region 0.0 }
  dict set areas $region [expr {[dict get $areas $region] + [$master getWidth] * [$master getHeight] / 1e6}]
}
close $units
set lanes [llength [lsearch -all -glob [dict keys $members] lane_*]]
if {$lanes != 8} { error "place: the unit table has $lanes lanes, and the boxes are laid out for 8" }

# Size the packer's box under the LLR pins, then the lanes' strips below it, each as wide as its share of the area
set density $::env(FLOW_LANES_DENSITY)
set row 270
set packer_width [expr {([$core xMax] - $packer_x0) / 1e3}]
set packer_height [expr {round([dict get $areas packer] / $density / $packer_width / 0.27) * $row}]
set packer_y0 [expr {$north_y - $packer_height}]
set lanes_area 0.0
foreach region [dict keys $areas lane_*] { set lanes_area [expr {$lanes_area + [dict get $areas $region]}] }
set lanes_width [expr {([$core xMax] - $east_left) / 1e3}]
set lanes_y0 [expr {$packer_y0 - round($lanes_area / $density / $lanes_width / 0.27) * $row}]
set boxes [dict create packer [list $packer_x0 $packer_y0 [$core xMax] $north_y]]
set x0 $east_left
set done 0.0
foreach lane {0 1 2 3 4 5 6 7} {
  set done [expr {$done + [dict get $areas lane_$lane]}]
  set x1 [expr {$lane == 7 ? [$core xMax] : $east_left + round($done / $lanes_area * $lanes_width / 0.054) * 54}]
  dict set boxes lane_$lane [list $x0 $lanes_y0 $x1 $packer_y0]
  set x0 $x1
}
set groups {}
foreach region [lsort -dictionary [dict keys $boxes]] {
  set handle [odb::dbRegion_create $block $region]
  odb::dbBox_create $handle {*}[dict get $boxes $region]
  set group [odb::dbGroup_create $handle $region]
  foreach inst [dict get $members $region] { $group addInst $inst }
  lappend groups $group $handle
  puts [format "place: %d %s cells of %.0f um2 kept in %s" [llength [dict get $members $region]] $region \
    [dict get $areas $region] [lmap value [dict get $boxes $region] { expr {$value / 1e3} }]]
}

# Place globally for timing
global_placement -timing_driven -density $::env(FLOW_DENSITY) -pad_left 1 -pad_right 1

# Free the lane array's regions once it is placed globally
# Repair buffers join no group, so with the regions kept the legalizer pushed those of the lanes out of the column,
# up to 100 um away. A region also keeps clock buffers out, and with one kept the lanes' leaf buffers stood outside
# it and the tree's skew rose from 16 to 52 ps.
foreach {group handle} $groups {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $handle
}

# Buffer every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# Lift the channel density caps before legalization, and close the gaps between stacked macros for good
# The legalizer takes a capped area as closed and would push the macros' own registers out of the channels.
# The gaps' hard blockages carry no density and stay. Their taps and end caps are taken out and their rows cut, so
# that legalization moves out the cells that global placement left there, and no cell stands in a gap through
# repair, the clock tree and the ECO. The cut rows keep a tap within 15 um of every site.
proc cut_rows_at {box} {
  set block [ord::get_db_block]
  set x0 [$box xMin]
  set x1 [$box xMax]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { odb::dbInst_destroy $inst }
    }
  }
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span yMin] < [$box yMin] || [$span yMin] >= [$box yMax] || [$span xMax] <= $x0 || [$span xMin] >= $x1} continue
    set site [$row getSite]
    set pitch [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    set west [expr {($x0 - $origin_x) / $pitch}]
    set east [expr {($x1 - $origin_x + $pitch - 1) / $pitch}]
    odb::dbRow_destroy $row
    if {$west > 0} { odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west $pitch }
    if {$sites > $east} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east * $pitch}] $origin_y $orient HORIZONTAL \
        [expr {$sites - $east}] $pitch
    }
  }
}
set kept 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  } else {
    cut_rows_at [$blockage getBBox]
    incr kept
  }
}
puts "place: $kept gaps between stacked macros kept blocked, their taps taken out and their rows cut"
if {$kept != 3} { error "place: $kept hard blockages, the floorplan lays one in each of the three gaps between stacked macros" }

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
