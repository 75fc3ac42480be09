# Power grid on M6 and M7

source [file join [file dirname [info script]] kit.tcl]
set out $::env(FLOW_DIR)
read_db $out/2_pins.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails, M6 straps and M7 straps over the core, pins on the M7 straps
# An M6 strap sits exactly over a rail of its own net, so the stacks of the other net's rails, 0.27 um away, clear it.
# The offset places the centre of the first (VSS) strap on the VSS rail at 12.42 um; its VDD partner lies on the
# VDD rail 0.81 um higher. At this offset and pitch a pair also falls in the gap rows between stacked macros.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.522 -pitch 10.8 -offset 10.26
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.16

# Add M6 straps where the supply current converges
# Each feed point sits on one M7 strap, and its current leaves that strap only at the M6 crossings. Where the regular
# pairs miss a feed row (die y 28.52, 128.52 and 178.52) an extra pair is laid on the rails nearest the row.
# Each rail also gets one more strap in every other pitch, on its rail 5.4 um above a regular strap of its net:
# VDD, which has one feed column fewer than VSS, over the whole core, and VSS over the rows alone, where the
# lanes' registers and logic draw most of the logic's current.
set feed_pairs {25.92 126.36 176.04}
foreach offset $feed_pairs {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.522 -pitch 10.8 -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -nets VDD -width 0.288 -pitch 21.6 -offset 16.47
add_pdn_stripe -grid core -layer M6 -nets VSS -width 0.288 -pitch 21.6 -offset 15.66

# Add one strap of each net beside each feed row
# Most of the drop is spent within 10 um of a feed point, where its whole current still runs in the one M7 strap and
# the one M6 strap that cross there. A second M6 strap of the net, on the nearest of its rails that clears the other
# net's straps by 0.8 um, doubles the M6 metal that leaves the point (core y; the feed rows lie at 26.36 + 50 k).
set feed_plates {VSS 25.38 VDD 27.27 VSS 76.68 VDD 77.49 VSS 125.82 VDD 125.01 VSS 175.5 VDD 177.39 VSS 225.72 VDD 227.61}
foreach {net offset} $feed_plates {
  add_pdn_stripe -grid core -layer M6 -nets $net -width 0.288 -pitch 10.8 -offset $offset -number_of_straps 1
}

# Join the rails to the straps
# A rail under an M6 strap of its own net reaches M7 only through that strap, hence the M2-M6 connect. Its via is
# held to two cuts: unbounded it runs the rail's whole length on M3 to M5 and blocks the channels' pin escapes.
# The M2-M7 stacks are held to two cuts. Their M6 pads take half of the grid's M6 tracks over the logic; at two cuts
# they leave room in the M6 budget for the extra straps above, and a stack still carries its few microamperes with
# under a millivolt across it.
# The deck wants 45 nm between V6 cuts, which the default arrays break, so every connect through V6 sets its cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M6} -cut_pitch {0.08 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Lay M6 straps over the macros in line with the core's and stack vias from their M4 supply pins to M7
# A macro grid's offset counts from the macro's own edge, so each row of macros gets a grid whose offset lands its
# straps on the core's strap heights. The macro grids take no halo: with the 0.54 um halo they claimed the ends of
# the channel rails, and the rails under the M6 straps between facing macros lost their vias.
# The macros' straps keep the core's 0.288 um width: where a wider strap met the core's, the union of the two
# broke the layer's rule that every shape be a rectangle (1,070 router markers).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_y [[$block getCoreArea] yMin]
set macro_rows [dict create]
set macro_heights [dict create]
# Macros are grouped by their base and their height, since a tall and a short macro can stand on one base.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set y [lindex [$inst getLocation] 1]_[[$inst getMaster] getHeight]
    dict lappend macro_rows $y [regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]
    dict set macro_heights $y [expr {double([[$inst getMaster] getHeight]) / $units}]
  }
}
foreach y [lsort [dict keys $macro_rows]] {
  set base [expr {double([lindex [split $y _] 0] - $core_y) / $units}]
  set height [dict get $macro_heights $y]
  set offset [expr {fmod(10.26 - $base, 10.8)}]
  if {$offset < 0} { set offset [expr {$offset + 10.8}] }
  set vdd_offset [expr {fmod(16.47 - $base, 21.6)}]
  if {$vdd_offset < 0} { set vdd_offset [expr {$vdd_offset + 21.6}] }
  define_pdn_grid -name macros_$y -macro -instances [dict get $macro_rows $y] -voltage_domains CORE -halo 0
  add_pdn_stripe -grid macros_$y -layer M6 -nets VSS -width 0.288 -pitch 10.8 -offset $offset
  add_pdn_stripe -grid macros_$y -layer M6 -nets VDD -width 0.288 -pitch 10.8 -offset [expr {$offset + 0.81}]
  add_pdn_stripe -grid macros_$y -layer M6 -nets VDD -width 0.288 -pitch 21.6 -offset $vdd_offset

  # Continue the feed-row pairs and their added straps that cross this row of macros
  foreach {net plate} $feed_plates {
    set plate_offset [expr {$plate - $base}]
    if {$plate_offset < 1 || $plate_offset > $height - 1} continue
    add_pdn_stripe -grid macros_$y -layer M6 -nets $net -width 0.288 -pitch 10.8 -offset $plate_offset -number_of_straps 1
  }
  foreach pair $feed_pairs {
    set feed_offset [expr {$pair - $base}]
    if {$feed_offset < 1 || $feed_offset > $height - 1} continue
    add_pdn_stripe -grid macros_$y -layer M6 -nets VSS -width 0.288 -pitch 10.8 -offset $feed_offset -number_of_straps 1
    add_pdn_stripe -grid macros_$y -layer M6 -nets VDD -width 0.288 -pitch 10.8 -offset [expr {$feed_offset + 0.81}] \
      -number_of_straps 1
  }

  add_pdn_connect -grid macros_$y -layers {M4 M7} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid macros_$y -layers {M6 M7} -cut_pitch {0.08 0.08}
}

# Build the grid
pdngen -skip_trim -failed_via_report $out/3_pdn_failed_vias.rpt

# Repeat the M2-M6 stack along every rail under an M6 strap
# The grid generator gives such a rail one stack at its middle, and its M2-M7 stacks collide with the strap's own V6
# array, so over a long rail the far ends would reach M6 only through the 18 nm rail.
set step [expr {round(2.16 * $units)}]
set added 0
foreach name {VDD VSS} {
  set wire [lindex [[$block findNet $name] getSWires] 0]

  # Note the M6 straps (not the patches at the stacks) and the vias below M6, by height
  set straps {}
  set stacks {}
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M2 M3 M4 M5}} continue
      lassign [$box getViaXY] x y
      dict lappend stacks $y [list $x $via]
    } elseif {[[$box getTechLayer] getName] eq "M6" && [$box getDY] == round(0.288 * $units)} {
      dict lappend straps [$box yCenter] [list [$box xMin] [$box xMax]]
    }
  }

  # Copy the middle stack of each rail under a strap at every step
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
    set y [$box yCenter]
    if {![dict exists $straps $y] || ![dict exists $stacks $y]} continue
    set on_rail [lmap item [dict get $stacks $y] {
      expr {[lindex $item 0] >= [$box xMin] && [lindex $item 0] <= [$box xMax] ? $item : [continue]}
    }]
    set middle ""
    foreach item $on_rail {
      lassign $item x via
      if {[[$via getTopLayer] getName] eq "M6" && [[$via getBottomLayer] getName] eq "M5"} { set middle $x }
    }
    if {$middle eq ""} continue
    set vias [lmap item $on_rail {expr {[lindex $item 0] == $middle ? [lindex $item 1] : [continue]}}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax] - $step / 2} {incr x $step} {
      if {abs($x - $middle) < $step / 2} continue
      foreach via $vias {
        if {[odb::dbSBox_create $wire $via $x $y STRIPE] ne "NULL"} { incr added }
      }
    }
  }
}
puts "pdn: $added vias added along the rails under M6 straps"

# Close the gaps between the core's M6 straps and the macros' at the macro edges
# The generator keeps each grid 72 nm clear of the other, which leaves the two halves of a strap apart.
set bridges 0
foreach name {VDD VSS} {
  set wire [lindex [[$block findNet $name] getSWires] 0]
  set ends {}
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDX] < 5 * $units} continue
    if {[$box getDY] == round(0.288 * $units)} {
      dict lappend ends [$box yCenter] [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y spans} $ends {
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set left [lindex $spans $i-1 1]
      set right [lindex $spans $i 0]
      if {$right > $left && $right - $left <= round(0.2 * $units)} {
        odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M6] $left [expr {$y - round(0.144 * $units)}] \
          $right [expr {$y + round(0.144 * $units)}] STRIPE
        incr bridges
      }
    }
  }
}
puts "pdn: $bridges gaps closed between core and macro straps"

# Check and save
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/3_pdn.odb
write_def $out/3_pdn.def
