# Pins by interface and edge

source [file join [file dirname [info script]] kit.tcl]
set out $::env(FLOW_DIR)
foreach file $liberty_files { read_liberty $file }
read_db $out/1_floorplan.odb
read_sdc $::env(FLOW_SDC)

# Find the bank edges from the placed macros
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / 1e3}]
set die_y [expr {[$die yMax] / 1e3}]
set west_right 0.0
set east_left $die_x
set bank_top 0.0
set east_top 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / 1e3}]
  set x1 [expr {[$box xMax] / 1e3}]
  if {[string match $::env(FLOW_GRID_MACROS) [$inst getName]]} {
    set west_right [expr {max($west_right, $x1)}]
  } else {
    set east_left [expr {min($east_left, $x0)}]
    set east_top [expr {max($east_top, [$box yMax] / 1e3)}]
  }
  set bank_top [expr {max($bank_top, [$box yMax] / 1e3)}]
}
puts [format "pins: grid bank ends at %.2f, channel bank starts at %.2f, banks reach %.2f and %.2f" $west_right $east_left $bank_top $east_top]

# Collect the ports of each interface
proc ports_matching {pattern} {
  lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set name
  }]
}
# The north edge's order is the neighbours': each interface's data bits from bit 0 westward, then its controls
set grid_ports [concat [ports_matching grid_data*] grid_valid grid_first [ports_matching grid_slot*] grid_ready]
set desc_ports [concat [ports_matching desc_data*] desc_valid desc_ready]
set llr_ports [concat [ports_matching llr_data*] llr_valid llr_first llr_last llr_ready]
set ring_ports [concat [ports_matching ring_*] clk_ring rst_ring_n]
set south_ports [list clk_core rst_core_n]
set scan_ports [ports_matching scan_*]
puts "pins: [llength $grid_ports] grid, [llength $desc_ports] desc, [llength $llr_ports] llr, [llength $ring_ports] ring, [llength $south_ports] south, [llength $scan_ports] scan"

# Spread each stream evenly over its span of the north edge, in order, on M5 tracks
# Packed together by the pin placer, the pins of one stream left its wires to detour for hundreds of picoseconds.
proc spread_north {ports x0 x1 y} {
  set step [expr {($x1 - $x0) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set x [expr {$x0 + ($index + 0.5) * $step}]
    set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}
set gap 2.0
spread_north $grid_ports $gap [expr {$west_right - $gap}] $die_y
# The descriptor takes 50 um beside the grid bank, and the LLRs the last 100 um, over the packer at the chain's end.
spread_north $desc_ports [expr {$west_right + $gap}] [expr {$west_right + 50.0 - $gap}] $die_y
spread_north $llr_ports [expr {$die_x - 100.0 + $gap}] [expr {$die_x - $gap}] $die_y

# Put the ring on the west edge beside the ring node, above the grid bank
set_io_pin_constraint -pin_names $ring_ports -region [format "left:%.3f-%.3f" [expr {$bank_top + $gap}] [expr {$die_y - $gap}]]

# Put the core clock and reset at the south centre, in the strip between the banks
# From there the clock tree's root lies about as far from the grid bank's west edge as from the lanes' north-east.
set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.3f-%.3f" [expr {$west_right + $gap}] [expr {$east_left - $gap}]]

# Put the scan ports on the east edge above the channel bank
set_io_pin_constraint -pin_names $scan_ports -region [format "right:%.3f-%.3f" [expr {$east_top + $gap}] [expr {$die_y - $gap}]]

# Place on M5 north and south, M4 west
place_pins -hor_layers M4 -ver_layers M5

# Save
write_db $out/2_pins.odb
write_def $out/2_pins.def
