# Static IR-drop estimate

# Settings from the environment
set layout $::env(ESTIMATE_ODB)
set power_table $::env(ESTIMATE_POWER)
set net_name $::env(ESTIMATE_NET)
set out $::env(ESTIMATE_OUT)
set grid_script [expr {[info exists ::env(ESTIMATE_GRID)] ? $::env(ESTIMATE_GRID) : ""}]
set macro_clock [expr {[info exists ::env(ESTIMATE_MACRO_CLOCK)] ? $::env(ESTIMATE_MACRO_CLOCK) : 1}]
set supply 0.63
set lattice 50.0
# The lattices are centred on the die: VSS columns on the centre line, VDD columns 25 um west of them
set stagger [dict create VDD -25.0 VSS 0.0]
set macro_mw [dict create fakeram_256x128 3.0 fakeram_256x64 2.0]
set ohms [dict create M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401]
file mkdir $out

# Read the layout, a database or a DEF with the flow's LEF views
if {[file extension $layout] eq ".def"} {
  source [file join [file dirname [info script]] .. flow kit.tcl]
  foreach lef $lef_files { read_lef $lef }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Rebuild the grid from a candidate script on the placed cells
# The router's wires are removed first, because the grid generator would take them as obstructions.
if {$grid_script ne ""} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
      foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $grid_script
  puts "estimate: grid rebuilt from $grid_script"
}

# Set the kit's sheet and via resistances
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# Load each instance's power from the workload's table
# With the macro clock left out, a macro keeps its leakage and the fixed macro power only; with none, macros draw nothing.
set table [open $power_table]
gets $table
set total 0.0
set count 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  if {$watts == 0} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} continue
  if {[dict exists $macro_mw $cell]} {
    if {$macro_clock eq "none"} continue
    if {!$macro_clock} { set watts [expr {$switching + $leakage}] }
    set watts [expr {$watts + [dict get $macro_mw $cell] * 1e-3}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
  incr count
}
close $table
puts [format "estimate: %d instances, %.1f mW" $count [expr {$total * 1e3}]]

# Find the net's vertical M7 straps
set net [$block findNet $net_name]
set straps {}
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
    if {[$box getDY] > [$box getDX]} { lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
  }
}

# Turn the block pins into wires, so that only the feed points feed the net
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}

# Place the feed points on the lattice, each on the nearest strap of the net
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net feed] }
set pin [odb::dbBPin_create $port]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set points 0
# The lowest line of a lattice through centre that lies above low
proc first_line {low centre step} {
  return [expr {$centre - $step * floor(($centre - $low) / $step)}]
}
set step [expr {$lattice * $units}]
set y_first [first_line [$die yMin] [expr {([$die yMin] + [$die yMax]) / 2.0}] $step]
set x_first [first_line [$die xMin] [expr {([$die xMin] + [$die xMax]) / 2.0 + [dict get $stagger $net_name] * $units}] $step]
for {set y $y_first} {$y < [$die yMax]} {set y [expr {$y + $step}]} {
  for {set x $x_first} {$x < [$die xMax]} {set x [expr {$x + $step}]} {
    set best {}
    foreach strap $straps {
      lassign $strap x0 x1 y0 y1
      set distance [expr {abs(($x0 + $x1) / 2.0 - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$strap] }
    }
    lassign $best distance x0 x1 y0 y1
    set y_int [expr {int(round($y))}]
    if {$y_int < $y0 || $y_int > $y1} continue
    set half [expr {($x1 - $x0) / 2}]
    odb::dbBox_create $pin $m7 $x0 [expr {$y_int - $half}] $x1 [expr {$y_int + $half}]
    incr points
  }
}
$pin setPlacementStatus FIRM
puts "estimate: $points feed points on $net_name"

# Solve the grid
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv {*}[expr {[info exists ::env(ESTIMATE_EM)] ? [list -enable_em -em_outfile $out/$net_name.current.csv] : {}}]
