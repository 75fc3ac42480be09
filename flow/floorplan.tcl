# Floorplan

source [file join [file dirname [info script]] kit.tcl]
set out $::env(FLOW_DIR)

# Read the kit and the netlist
foreach file $lef_files { read_lef $file }
foreach file $liberty_files { read_liberty $file }
read_verilog $::env(FLOW_NETLIST)
link_design iad
read_sdc $::env(FLOW_SDC)
set_dont_use $barred_cells

# Sum the areas, counting each flop at the size of its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %d macros of %.0f um2, cells of %.0f um2 with scan flops" [llength $macros] $macro_area $cell_area]

# Take the frozen outline
# The outline was sized at RTL freeze for 60% fill with the long edge north, and is now fixed, so later RTL
# changes move the fill and never the outline.
set site {}
foreach lib [$db getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} { set site $found }
}
set site_width [expr {[$site getWidth] / 1e3}]
set row_height [expr {[$site getHeight] / 1e3}]
set tap_distance $::env(FLOW_TAP_DISTANCE)
set width $::env(FLOW_CORE_WIDTH)
set height $::env(FLOW_CORE_HEIGHT)

# Check that the outline stays on the grid that keeps macro pins on M4 tracks
set step_x [expr {$site_width * 8}]
set step_y [expr {$row_height * 8}]
foreach {size step} [list $width $step_x $height $step_y] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "floorplan: core size $size um is not a multiple of $step um"
  }
}
set margin [expr {$row_height * 8}]
set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_x $die_y] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(FLOW_KIT)/tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_x $die_y]

# Sort the macros into the grid and channel banks by name and size
set grid_macros {}
set desired_macros {}
set interferer_macros {}
set covariance_macros {}
foreach name [lsort -dictionary [lmap inst $macros { $inst getName }]] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [string match $::env(FLOW_GRID_MACROS) $name]} {
    lappend grid_macros $inst
  } elseif {$master eq "fakeram_256x128"} {
    lappend desired_macros $inst
  } elseif {[string match $::env(FLOW_COVARIANCE_MACROS) $name]} {
    lappend covariance_macros $inst
  } else {
    lappend interferer_macros $inst
  }
}
puts "floorplan: [llength $grid_macros] grid, [llength $desired_macros] desired, [llength $interferer_macros] interferer, [llength $covariance_macros] covariance macros"
if {[llength $grid_macros] != 16 || [llength $desired_macros] != 5 || [llength $interferer_macros] != 5 || [llength $covariance_macros] != 1} {
  error "floorplan: the netlist's macros do not match the plan of 16 + 5 + 5 + 1"
}

# Measure the banks
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1e3}]
set core_y0 [expr {[$core yMin] / 1e3}]
set core_x1 [expr {[$core xMax] / 1e3}]
set core_y1 [expr {[$core yMax] / 1e3}]
set tall [$db findMaster fakeram_256x128]
set macro_width [expr {[$tall getWidth] / 1e3}]
set macro_height [expr {[$tall getHeight] / 1e3}]
set short_height [expr {[[$db findMaster fakeram_256x64] getHeight] / 1e3}]
set channel $::env(FLOW_CHANNEL)
set pair_width [expr {2 * $macro_width + $channel}]

# Keep stacked macros apart by eight rows
# Macros that touch top to bottom break the M4 spacing rule with their edge shapes, and eight rows keep the pins on M4 tracks.
set macro_gap [expr {8 * $row_height}]
set row_pitch [expr {$macro_height + 2 * $macro_gap}]
set west_right [expr {$core_x0 + 4 * $pair_width}]
set east_left [expr {$core_x1 - 4 * $pair_width}]
set bank_top [expr {$core_y0 + $row_pitch + $macro_height}]
set east_top [expr {$core_y0 + $macro_height}]
puts [format "floorplan: grid bank to x %.2f and y %.2f, channel bank from x %.2f to y %.2f" $west_right $bank_top $east_left $east_top]
if {$east_left - $west_right < 10.0 || $core_y1 - $bank_top < 60.0 || $core_y1 - $east_top < 140.0} {
  error "floorplan: the core leaves too little room between the banks or above them"
}

# Place a macro in a bank slot, slots counted along each row of face-to-face pairs
proc place_in_slot {inst bank_left slot stack} {
  set column [expr {$slot % 4}]
  set row [expr {$slot / 4}]
  set side [expr {$column % 2}]
  set x [expr {$bank_left + ($column / 2) * $::pair_width + $side * ($::macro_width + $::channel)}]
  set y [expr {$::core_y0 + $row * $::row_pitch + $stack * ($::short_height + $::macro_gap)}]
  set orient [expr {$side ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Place the grid bank, two rows of eight from the west edge
set index 0
foreach inst $grid_macros {
  set half [expr {$index / 8}]
  set column [expr {$index % 8}]
  place_in_slot $inst [expr {$core_x0 + ($column / 4) * 2 * $pair_width}] [expr {$half * 4 + $column % 4}] 0
  incr index
}

# Place the channel bank, one row of four pairs at the east edge
# One row leaves the north-east free for the lanes above it. Each desired macro faces the interferer macros of its
# neighbouring address, and two short macros share a slot. The slots of two short macros draw 4 mW against 3 mW
# for a tall one, so they take the west side of their pairs, which the VDD feed columns cross: on the east side
# they lay over the VSS columns, and VDD, which has one feed column fewer, read 19.5 mV there.
set east_middle [expr {$east_left + 2 * $pair_width}]
place_in_slot [lindex $interferer_macros 0] $east_left 0 0
place_in_slot [lindex $interferer_macros 1] $east_left 0 1
place_in_slot [lindex $desired_macros 0] $east_left 1 0
place_in_slot [lindex $interferer_macros 2] $east_left 2 0
place_in_slot [lindex $interferer_macros 3] $east_left 2 1
place_in_slot [lindex $desired_macros 1] $east_left 3 0
place_in_slot [lindex $desired_macros 2] $east_middle 0 0
place_in_slot [lindex $desired_macros 3] $east_middle 1 0
place_in_slot [lindex $interferer_macros 4] $east_middle 2 0
place_in_slot [lindex $covariance_macros 0] $east_middle 2 1
place_in_slot [lindex $desired_macros 4] $east_middle 3 0

# Cut the rows around the macros and place taps and end caps
set halo $::env(FLOW_HALO)
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Cap the density in the channels and in the strip between the banks
# The channels hold the macros' own registers; a cap keeps the placer from filling them with unrelated logic.
set channel_density $::env(FLOW_CHANNEL_DENSITY)
foreach {bank_left top} [list $core_x0 $bank_top [expr {$core_x0 + 2 * $pair_width}] $bank_top \
    $east_left $east_top $east_middle $east_top] {
  foreach pair {0 1} {
    set x [expr {$bank_left + $pair * $pair_width + $macro_width}]
    create_blockage -region [list $x $core_y0 [expr {$x + $channel}] $top] -max_density $channel_density
  }
}
create_blockage -region [list $west_right $core_y0 $east_left $east_top] -max_density $channel_density

# Keep cells out of the gap between two stacked short macros
# Its four rows lie between two macros' grids and away from the feed rows; a clock buffer placed there had the
# block's worst VSS drop (17.6 mV in the estimate, against 16.7 mV at the next worst place).
set gaps 0
foreach lower $macros {
  if {[[$lower getMaster] getName] ne "fakeram_256x64"} continue
  lassign [$lower getLocation] x y
  set top [expr {$y + [[$lower getMaster] getHeight]}]
  foreach upper $macros {
    lassign [$upper getLocation] ux uy
    if {$upper ne $lower && $ux == $x && $uy > $top && $uy - $top <= round($macro_gap * 1e3)} {
      create_blockage -region [list [expr {$x / 1e3}] [expr {$top / 1e3}] [expr {($x + [[$lower getMaster] getWidth]) / 1e3}] \
        [expr {$uy / 1e3}]]
      incr gaps
    }
  }
}
puts "floorplan: $gaps gaps between stacked macros blocked"

# Report and save
set tap_area 0.0
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr taps
  }
}
puts [format "floorplan: %d taps of %.0f um2, planned fill %.1f%%" $taps $tap_area \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($width * $height)}]]
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
