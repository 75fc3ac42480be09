# Scan chain stitching

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
set out $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)
foreach file $liberty_files { read_liberty $file }
read_db $out/5_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_KIT)/rc.tcl
set_dont_use $barred_cells
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set ring_chain 15

# Sort cells along a serpentine of horizontal bands, south to north
# Each entry is {x y names}; a band is 20 rows, every second one runs east to west.
proc serpentine {entries} {
  set band [expr {20 * 270 * [[ord::get_db_block] getDbUnitsPerMicron] / 1000}]
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $entry]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Return the net on an output pin, making one if the pin is open
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops by clock
set ring_clock [$block findNet clk_ring]
set ring_cells {}
set core_cells {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq $ring_clock} {
    lappend ring_cells $inst
  } else {
    lappend core_cells $inst
  }
}
set total [expr {[llength $ring_cells] + [llength $core_cells]}]
puts "stitch: $total scan flops, [llength $ring_cells] on clk_ring, [llength $core_cells] on clk_core"

# Keep each synchronizer's first stage just ahead of its second
# The first stage then drives only its own second stage and never ends a chain.
proc groups_of {cells} {
  set bases {}
  foreach inst $cells { dict set bases [regsub {\$_DFF.*$} [$inst getName] ""] [$inst getName] }
  set entries {}
  set paired 0
  foreach inst $cells {
    set name [$inst getName]
    set base [regsub {\$_DFF.*$} $name ""]
    if {[regexp {^(.*)\.q(\\\[[0-9]+\\\])?$} $base -> prefix bit] && [dict exists $bases $prefix.stage1$bit]} continue
    lassign [$inst getLocation] x y
    set group [list $name]
    if {[regexp {^(.*)\.stage1(\\\[[0-9]+\\\])?$} $base -> prefix bit]} {
      if {![dict exists $bases $prefix.q$bit]} { error "stitch: no second stage for $name" }
      lappend group [dict get $bases $prefix.q$bit]
      incr paired
    }
    lappend entries [list $x $y $group]
  }
  puts "stitch: [llength $cells] flops, $paired synchronizer first stages kept ahead of their second stage"
  return [lmap entry [serpentine $entries] { lindex $entry 2 }]
}
set ring_groups [groups_of $ring_cells]
set core_groups [groups_of $core_cells]
set ring_part [concat {*}$ring_groups]

# Cut the core serpentine into balanced chains, the ring flops counting toward the last
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains {}
set position 0
set target 0
set assigned 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  incr target [expr {$base + ($chain < $extra) - ($chain == $ring_chain ? [llength $ring_part] : 0)}]
  set groups {}
  while {$assigned < $target && $position < [llength $core_groups]} {
    set group [lindex $core_groups $position]
    lappend groups $group
    incr assigned [llength $group]
    incr position
  }
  lappend chains $groups
}
if {$position != [llength $core_groups]} { error "stitch: [expr {[llength $core_groups] - $position}] core groups left over" }

# Start the core part of the ring chain at the end nearer the ring flops
set core_part [lindex $chains $ring_chain]
lassign [[$block findInst [lindex $ring_part end]] getLocation] ring_x ring_y
lassign [[$block findInst [lindex $core_part 0 0]] getLocation] first_x first_y
lassign [[$block findInst [lindex $core_part end 0]] getLocation] last_x last_y
if {abs($last_x - $ring_x) + abs($last_y - $ring_y) < abs($first_x - $ring_x) + abs($first_y - $ring_y)} {
  lset chains $ring_chain [lreverse $core_part]
}

# Put the lockup latch between the domains, where the last ring flop stands
# The latch is open while clk_ring is low, so it passes the ring data half a cycle after launch and keeps the first
# clk_core flop clear of hold in shift.
set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_$ring_chain]
[$lockup findITerm CLK] connect $ring_clock
set last_ring [$block findInst [lindex $ring_part end]]
$lockup setLocation {*}[$last_ring getLocation]
$lockup setPlacementStatus PLACED

# Stitch each chain from its scan input to its scan output
# SDFH has only QN, so every flop inverts and a chain's output is its input inverted once per flop.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set core_part [concat {*}[lindex $chains $chain]]
  set previous [$block findNet "scan_in\[$chain\]"]
  set link 0
  set names $core_part
  if {$chain == $ring_chain} { set names [concat $ring_part [list [$lockup getName]] $core_part] }
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq $lockup} {
      [$inst findITerm D] connect $previous
      set previous [output_net [$inst findITerm Q] scan_chain${chain}_lockup]
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} { error "stitch: $name has its scan input taken" }
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] scan_chain${chain}_link$link]
    incr link
  }

  # Feed the scan output buffer from the tail in place of its tie, and move it beside the tail
  # The buffer stood at the port, so the tail's functional fanout would otherwise carry the wire across the die.
  set port_net [$block findNet "scan_out\[$chain\]"]
  set drivers [lmap iterm [$port_net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $drivers] != 1} { error "stitch: scan_out\[$chain\] has [llength $drivers] drivers" }
  set buffer [[lindex $drivers 0] getInst]
  set inputs [lmap iterm [$buffer getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $inputs] != 1} { error "stitch: the driver of scan_out\[$chain\] is no buffer" }
  [lindex $inputs 0] disconnect
  [lindex $inputs 0] connect $previous
  $buffer setLocation {*}[[$block findInst [lindex $names end]] getLocation]
}

# Tie the latch to the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Repair slew and load on the new scan wires, then legalize the latch and the moved buffers
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

# Walk each chain from its port and report it
walk_scan_chains stitch $chain_count $out/6_stitch_chains.txt
puts "stitch: the lockup latch [$lockup getName] follows the [llength $ring_part] clk_ring flops in chain $ring_chain"

# Save
write_db $out/6_stitch.odb
write_def $out/6_stitch.def
