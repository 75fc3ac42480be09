# Clock trees and repair

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source tools/tree_repair.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

# Read the slow corner for setup and both corners for hold
# The fast views differ from the slow ones by their corner's name alone; the macros have only one view.
define_corners slow fast
foreach file $liberty_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_} $file]
}
read_db $out/6_stitch.odb
read_sdc $::env(FLOW_SDC)
read_sdc constraints/lockup.sdc
source $::env(FLOW_KIT)/rc.tcl
set_dont_use $barred_cells

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M6

# Take the macros' clock gates off their nets, noting the nearest register on the same net
# Each macro is clocked through a gate of its own. Left on, the gates would get a tree of their own,
# balanced apart from the registers around them.
set block [ord::get_db_block]
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gated [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} { error "cts: [$inst getName] is not clocked through a gate" }
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    set master [$other getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [$other getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [$other getName]
    }
  }
  if {$nearest eq ""} { error "cts: no register shares the clock of [$gate getName]" }
  dict set macro_gates [$gate getName] $nearest
  $pin disconnect
}
puts "cts: [dict size $macro_gates] macro clock gates taken off their nets"

# Report timing before the tree
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Build the trees with bounded skew
clock_tree_synthesis -max_skew $::env(FLOW_MAX_SKEW)

# Hang each macro's gate one level above its nearest register's leaf buffer
# A macro's clock pin loads as much as fifty registers, so its gate is sized up to drive it. Hung beside the
# leaf buffer, the gate and that load still put the macro 45 ps behind the registers at SS, so the gate
# takes the input of the buffer that drives the leaf buffer, where one is.
set db [ord::get_db]
set macro_gate_master [$db findMaster ICGx4_ASAP7_75t_L]
dict for {gate register} $macro_gates {
  set inst [$block findInst $gate]
  set leaf [[[$block findInst $register] findITerm CLK] getNet]
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL"} { error "cts: the leaf net [$leaf getName] of $register has no buffer" }
  set source [[$leaf_buffer findITerm A] getNet]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
      set source [[[$iterm getInst] findITerm A] getNet]
    }
  }
  $inst swapMaster $macro_gate_master
  [$inst findITerm CLK] connect $source
}
puts "cts: [dict size $macro_gates] macro clock gates hung on the tree one level above their nearest registers' leaf buffers"

# Legalize the resized gates
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# Even out the trees with the macros' gates hung, then legalize
# The tree is balanced with each gated branch as one sink, and the channel estimator's gated branch spreads over
# the east half: its sinks arrived up to 60 ps after the tree's mean, and its scan-chain ends broke the port
# registers' skew.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report cts clk_core 3
even_clock_trees $::env(FLOW_TREE_SKEW) $::env(FLOW_TREE_ROUNDS)
estimate_parasitics -placement
clock_report cts clk_core 3
detailed_placement

# Read the constraints again, with the port budgets at the trees' mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc constraints/lockup.sdc
set_propagated_clock [all_clocks]

# Report the trees as built
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "cts: clock skew and latency at the $corner corner"
  report_clock_skew -corner $corner -digits 1
  report_clock_latency -corner $corner -digits 1
}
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

# Walk the chains again through the hold buffers
walk_scan_chains cts 16 $out/7_cts_chains.txt

# Report timing at the slow corner after the tree
estimate_parasitics -placement
puts "cts: after repair"
foreach corner {slow fast} {
  puts "cts: clock skew and latency at the $corner corner"
  report_clock_skew -corner $corner -digits 1
  report_clock_latency -corner $corner -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "cts: worst endpoints at the $corner corner"
  report_checks -path_delay max -corner $corner -format end -digits 1
  report_checks -path_delay min -corner $corner -format end -digits 1
}
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save
write_db $out/7_cts.odb
write_def $out/7_cts.def
