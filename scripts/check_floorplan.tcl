# Floorplan and scan check

source [file join [file dirname [info script]] .. flow kit.tcl]
set placed $::env(CHECK_DEF)
set constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(FLOW_SDC)}]
set failures 0

proc fail {text} {
  incr ::failures
  puts "check: FAIL $text"
}

proc pass {text} {
  puts "check: ok   $text"
}

proc microns {value} { expr {$value / 1e3} }

# Read the kit and the placed design
foreach file $lef_files { read_lef $file }
foreach file $liberty_files { read_liberty $file }
read_def $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "check: read $placed"

# Record every query in the constraints that finds nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::check_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::check_COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
foreach file $constraints { read_sdc $file }
if {[llength $unmatched]} {
  foreach query $unmatched { fail "$constraints: $query matches nothing" }
} else {
  pass "every query in $constraints matches"
}

# Pass the clock through gates that the shift mode holds open
# The timer passes no edge through an ICG whose SE is held at 1, and sign-off times those registers.
# The check holds the scan flops' SE pins at 1 instead of the port, so that the gates stay open but clocked.
set sdc_text ""
foreach file $constraints { append sdc_text [read [set channel [open $file]]][close $channel] }
if {[regexp {set_case_analysis\s+1\s+\[get_ports scan_en\]} $sdc_text]} {
  unset_case_analysis [::check_get_ports scan_en]
  set scan_enables [::check_get_pins -of_objects [::check_get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
  set_case_analysis 1 $scan_enables
  puts "check: note scan_en is held at the [llength $scan_enables] scan flops, not at the clock gates, for this check"
}

# Check that every endpoint is constrained
# Scan inputs stay open until the chains are stitched after placement; those are counted, not failed.
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
set open_scan_inputs 0
set held_gates 0
set findings {}
proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line] || [string trim $line] eq ""} continue
  if {[info exists scan_enables] && [regexp {^\s+(\S+)/SE$} $line -> name]} {
    set inst [find_instance $name]
    if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
      incr held_gates
      continue
    }
  }
  if {[regexp {^\s+(\S+)/SI$} $line -> name]} {
    set inst [find_instance $name]
    if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_scan_inputs
      continue
    }
  }
  lappend findings $line
}
if {[llength $findings]} {
  fail "check_setup under $constraints:\n[join [lrange $findings 0 40] \n]"
} else {
  pass "no unconstrained endpoint, unclocked register or loop under $constraints"
}
puts "check: note $open_scan_inputs scan inputs are open until the chains are stitched"
if {$held_gates} { puts "check: note $held_gates clock gates' SE pins are left out, since this check holds scan_en at the flops" }

# Measure the core
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set die [$block getDieArea]
set core_area [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]

# Sort the instances
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Check the frozen outline and the fill of the core
# The outline was sized for 60% at RTL freeze and stays fixed; the fill may rise with later RTL changes up to
# the 70% that the specification's floorplan allows before the outline is sized again.
set width [microns [expr {$core_x1 - $core_x0}]]
set height [microns [expr {$core_y1 - $core_y0}]]
set line [format "core %.2f x %.2f um, frozen outline %.2f x %.2f um" $width $height $::env(FLOW_CORE_WIDTH) $::env(FLOW_CORE_HEIGHT)]
if {abs($width - $::env(FLOW_CORE_WIDTH)) > 0.001 || abs($height - $::env(FLOW_CORE_HEIGHT)) > 0.001} { fail $line } else { pass $line }
set fill [expr {($cell_area + $macro_area) / $core_area}]
set line [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), 57%% to 70%% allowed" \
  [expr {100 * $fill}] $cell_area $macro_area $core_area]
if {$fill < 0.57 || $fill > 0.70} { fail $line } else { pass $line }

# Check the macros: kind, count, orientation, inside the core, no overlap
set allowed {fakeram_256x128 21 fakeram_256x64 6}
set counts {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict incr counts $master
  if {![dict exists $allowed $master]} { fail "$name is a $master, which the plan has no place for" }
  if {[$inst getOrient] ni {R0 MY}} { fail "$name is turned [$inst getOrient]; only N (R0) and FN (MY) are allowed" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
  set box [$inst getBBox]
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    fail "$name lies outside the core"
  }
}
dict for {master count} $allowed {
  if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
    fail "[expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}] $master macros, the plan has $count"
  }
}

# Check neighbours: no overlap, and abutment only on the sides without pins
# An N macro has its pins on its left side, an FN macro on its right side.
set abutments 0
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} continue
    set boxa [$a getBBox]
    set boxb [$b getBBox]
    set overlap_x [expr {min([$boxa xMax], [$boxb xMax]) - max([$boxa xMin], [$boxb xMin])}]
    set overlap_y [expr {min([$boxa yMax], [$boxb yMax]) - max([$boxa yMin], [$boxb yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} { fail "[$a getName] overlaps [$b getName]" }
    if {$overlap_x > 0 && $overlap_y == 0} { fail "[$a getName] and [$b getName] touch top to bottom" }
    if {$overlap_y > 0 && $overlap_x == 0} {
      lassign [expr {[$boxa xMax] == [$boxb xMin] ? [list $a $b] : [list $b $a]}] left right
      incr abutments
      if {[$left getOrient] eq "MY" || [$right getOrient] eq "R0"} {
        fail "[$left getName] and [$right getName] abut on a side with pins"
      }
    }
  }
}
pass "[llength $macros] macros checked, $abutments side abutments"

# Check that the banks sit flush with the core's west, east and south edges
set west_right $core_x0
set east_left $core_x1
set bank_top $core_y0
set west_left $core_x1
set east_right $core_x0
set bank_bottom $core_y1
foreach inst $macros {
  set box [$inst getBBox]
  if {[string match $::env(FLOW_GRID_MACROS) [$inst getName]]} {
    set west_right [expr {max($west_right, [$box xMax])}]
    set west_left [expr {min($west_left, [$box xMin])}]
  } else {
    set east_left [expr {min($east_left, [$box xMin])}]
    set east_right [expr {max($east_right, [$box xMax])}]
  }
  set bank_top [expr {max($bank_top, [$box yMax])}]
  set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
}
if {$west_left != $core_x0 || $east_right != $core_x1 || $bank_bottom != $core_y0} {
  fail "the banks are not flush with the core edges"
} else {
  pass "banks flush with the core's west, east and south edges"
}

# Check the halos: no cell within the halo of a macro
set halo [expr {round($::env(FLOW_HALO) * 1000) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $bank_top + $halo} continue
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      if {[incr intruders] <= 5} { fail "[$inst getName] lies within the halo of [$macro getName]" }
    }
  }
}
if {$intruders} { fail "$intruders cells within a macro halo" } else { pass "no cell within $::env(FLOW_HALO) um of a macro" }

# Check the gaps between stacked macros: no standard cell of any kind, taps and fill included
# A gap is at most eight rows high between two macros one above the other; its rows lie between two macros' grids.
set gap_rows 8
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gaps 0
set gap_logic {}
set gap_physical 0
foreach lower $macros {
  set below [$lower getBBox]
  foreach upper $macros {
    set above [$upper getBBox]
    if {[$above xMin] >= [$below xMax] || [$above xMax] <= [$below xMin]} continue
    set space [expr {[$above yMin] - [$below yMax]}]
    if {$space <= 0 || $space > $gap_rows * $row_height} continue
    incr gaps
    set x0 [expr {max([$below xMin], [$above xMin])}]
    set x1 [expr {min([$below xMax], [$above xMax])}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > [$below yMax] && [$box yMin] < [$above yMin]} {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
          incr gap_physical
        } else {
          lappend gap_logic [format "%s (%s) lies in the gap between %s and %s at x %.2f um, y %.2f um" [$inst getName] \
            [$master getName] [$lower getName] [$upper getName] [microns [$box xMin]] [microns [$box yMin]]]
        }
      }
    }
  }
}
foreach line [lrange $gap_logic 0 4] { fail $line }
if {[llength $gap_logic] || $gap_physical} {
  fail "[expr {[llength $gap_logic] + $gap_physical}] cells in the $gaps gaps between stacked macros: [llength $gap_logic] logic cells, $gap_physical taps, end caps and fill"
} else {
  pass "no cell in the $gaps gaps between stacked macros"
}

# Check each pin's edge and layer
proc pin_box {bterm} {
  set boxes [lmap pin [$bterm getBPins] { lindex [$pin getBoxes] 0 }]
  if {![llength $boxes]} { return {} }
  return [lindex $boxes 0]
}
set edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "$name has no pin shape"
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  if {[string match grid_* $name] || [string match desc_* $name] || [string match llr_* $name]} {
    set want {north M5}
  } elseif {[string match ring_* $name] || $name in {clk_ring rst_ring_n}} {
    set want {west M4}
  } elseif {[string match scan_* $name]} {
    set want {east M4}
  } else {
    set want {south M5}
  }
  if {[list $edge $layer] ne $want} { fail "$name is on the $edge edge on $layer, the plan puts it on [join $want { on }]" }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend edges [lindex [split $name _] 0] [list $centre $middle]
}

# Check the north edge's order and the south and west spans
proc span {edges group index} {
  set values [lmap point [dict get $edges $group] { lindex $point $index }]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
lassign [span $edges grid 0] grid_min grid_max
lassign [span $edges desc 0] desc_min desc_max
lassign [span $edges llr 0] llr_min llr_max
if {$grid_max < $desc_min && $desc_max < $llr_min} {
  pass [format "north edge in order: grid %.1f-%.1f, desc %.1f-%.1f, llr %.1f-%.1f um" \
    [microns $grid_min] [microns $grid_max] [microns $desc_min] [microns $desc_max] [microns $llr_min] [microns $llr_max]]
} else {
  fail "north edge out of order: grid, desc and llr pins overlap"
}
# Check the north edge's pin order against the neighbours' order, west to east
proc bus_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${base}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} { lappend bits $bit }
  }
  lmap bit [lsort -integer $bits] { format "%s\[%d\]" $base $bit }
}
set expected [concat [bus_bits $block grid_data] grid_valid grid_first [bus_bits $block grid_slot] grid_ready \
  [bus_bits $block desc_data] desc_valid desc_ready \
  [bus_bits $block llr_data] llr_valid llr_first llr_last llr_ready]
set north {}
foreach group {grid desc llr} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ${group}_* $name]} continue
    set box [pin_box $bterm]
    if {$box ne ""} { lappend north [list [expr {([$box xMin] + [$box xMax]) / 2}] $name] }
  }
}
set found [lmap item [lsort -integer -index 0 $north] { lindex $item 1 }]
if {$found eq $expected} {
  pass "north edge in the neighbours' order, [llength $found] pins"
} else {
  set index 0
  while {[lindex $found $index] eq [lindex $expected $index]} { incr index }
  fail "north edge out of the neighbours' order at pin $index: [lindex $found $index] where [lindex $expected $index] belongs"
}

foreach group {clk rst} {
  if {![dict exists $edges $group]} continue
  foreach point [dict get $edges $group] {
    lassign $point x y
    if {$y == [$die yMin] + 0 || $y < $core_y0} {
      if {$x < $west_right || $x > $east_left} { fail "a $group pin at x [microns $x] um is not between the banks" }
    }
  }
}
if {[dict exists $edges scan]} {
  set channel_top $core_y0
  foreach inst $macros {
    if {![string match $::env(FLOW_GRID_MACROS) [$inst getName]]} { set channel_top [expr {max($channel_top, [[$inst getBBox] yMax])}] }
  }
  lassign [span $edges scan 1] scan_min scan_max
  if {$scan_min < $channel_top} { fail "a scan pin lies beside the channel bank" } else { pass "scan pins on the east edge above the channel bank" }
}
lassign [span $edges ring 1] ring_min ring_max
if {$ring_min < $bank_top} { fail "a ring pin lies beside the grid bank, not in the north-west" } else { pass "ring pins on the west edge above the grid bank" }

# Check that nothing is drawn above M7
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach layer {M8 M9} {
  if {[$tech findLayer $layer] ne "NULL"} { fail "the technology still has $layer" }
}
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { incr high }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high }
    }
  }
}
if {$high} { fail "$high shapes above M7" } else { pass "no pin or supply shape above M7" }

# Check every supply pin and the supply pins of the block
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      if {[incr open] <= 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $want" }
    }
  }
}
if {$open} { fail "$open supply pins not on their net" } else { pass "every supply pin on VDD or VSS" }
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial] || ![llength [$net getSWires]]} {
    fail "$name has no grid"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne "M7"} { fail "$name has block pins on {$layers}, the plan has the M7 straps" } else { pass "$name grid with pins on M7" }
}

# Check the scan targets
# The scan enable reaches the flops through a buffer tree: each net is traced back to its port, inversions counted.
proc scan_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    if {[llength $ports]} { return [list [lindex $ports 0] [expr {$inversions % 2}]] }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName] -> kind]} { return [list [$net getName] $inversions] }
    if {$kind in {INV CKINV}} { incr inversions }
    set net [[$driver findITerm A] getNet]
  }
  return [list deep $inversions]
}
set scanned 0
set stray 0
set plain {}
set lockups 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  if {[string match SDFH* [$master getName]]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      set source {nothing 0}
    } elseif {[info exists traced($enable)]} {
      set source $traced($enable)
    } else {
      set source [scan_source $enable]
      set traced($enable) $source
    }
    if {$source ne {scan_en 0}} {
      if {[incr stray] <= 5} { fail "$name has its scan enable from [lindex $source 0], [lindex $source 1] inversions" }
    } else {
      incr scanned
    }
  } elseif {[regexp {^DFFHQN} [$master getName]] && 1 in [lmap pattern $::env(FLOW_SCAN_EXCLUDE) { string match $pattern $name }]} {
    lappend plain $name
  } elseif {[string match DLL* [$master getName]] && [string match scan_lockup_* $name]} {
    incr lockups
  } else {
    fail "$name is a [$master getName], which is neither a scan flop nor a reset synchronizer"
  }
}
if {$stray} { fail "$stray scan flops not on scan_en" }
set expected [expr {2 * [llength $::env(FLOW_SCAN_EXCLUDE)]}]
if {[llength $plain] != $expected} {
  fail "[llength $plain] plain flops in the reset synchronizers, expected $expected"
} else {
  pass "$scanned scan flops on scan_en, [llength $plain] reset synchronizer flops plain, $lockups lockup latches"
}

# Report
if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all passed"
