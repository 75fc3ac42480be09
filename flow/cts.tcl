# Clock trees and repair

source [file join [file dirname [info script]] kit.tcl]
set out $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)
foreach file $liberty_files { read_liberty $file }
read_db $out/6_stitch.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_KIT)/rc.tcl
set_dont_use $barred_cells

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M6

# Take the macros' clock pins off their nets, noting the nearest register on the same net
# The tree builder would put the macros on a tree of their own, clocked well before the registers around them.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lassign [$inst getLocation] macro_x macro_y
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[[$other getMaster] isBlock] || ![[$other getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [$other getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [$other getName]
    }
  }
  if {$nearest eq ""} { error "cts: no register shares the clock of [$inst getName]" }
  dict set macro_pins [$inst getName] $nearest
  $pin disconnect
}
puts "cts: [dict size $macro_pins] macro clock pins taken off their nets"

# Report timing before the tree
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Build the trees with bounded skew
clock_tree_synthesis -max_skew 30

# Hang each macro on the leaf net of its nearest register
dict for {macro register} $macro_pins {
  set leaf [[[$block findInst $register] findITerm CLK] getNet]
  [[$block findInst $macro] findITerm clk] connect $leaf
}
puts "cts: [dict size $macro_pins] macro clock pins joined to the leaf nets of their nearest registers"

# Read the constraints again, with the port budgets at the trees' mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Report the trees as built
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
puts "cts: after the tree, before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold with a small margin
repair_timing -setup -verbose
repair_timing -hold -hold_margin 5 -verbose

# Legalize the repair
detailed_placement
check_placement -verbose

# Report timing at the slow corner after the tree
estimate_parasitics -placement
puts "cts: after repair"
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save
write_db $out/7_cts.odb
write_def $out/7_cts.def
