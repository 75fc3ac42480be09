# Arrival report of a built clock tree
#
# Used around the tree's evening-out in the tree stage: the mean, earliest and latest arrival at the
# clock's sinks (register clock pins and macro clock pins), and the latest sinks with the tree cells above
# them, each with the earliest and latest sink below it. Needs propagated clocks and parasitics.

# Walk the tree from the clock's port: the parent of each tree cell and sink, and the sinks' pins
proc clock_tree_cells {clock_name} {
  set clock [get_clocks $clock_name]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} { error "clock_report: $clock_name has [llength $sources] sources" }
  set parent {}
  set sinks {}
  set queue [list [list [get_nets -of_objects [lindex $sources 0]] ""]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue end] net driver
    set queue [lrange $queue 0 end-1]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set inst [$pin instance]
      set outputs {}
      foreach output [get_pins -of_objects $inst -filter "direction==output"] {
        if {[sta::is_clock $output]} { lappend outputs $output }
      }
      if {[llength $outputs]} {
        dict set parent [get_full_name $inst] $driver
        foreach output $outputs { lappend queue [list [get_nets -of_objects $output] [get_full_name $inst]] }
      } elseif {[get_property $pin is_register_clock] || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        lappend sinks [list $pin $driver]
      }
    }
  }
  return [list $parent $sinks]
}

proc clock_report {tag clock_name count} {
  set block [ord::get_db_block]
  lassign [clock_tree_cells $clock_name] parent sinks
  if {[llength $sinks] == 0} { error "clock_report: $clock_name reaches no sink" }

  # Arrival of each sink, and the earliest and latest sink below each tree cell
  set arrivals {}
  set sum 0.0
  foreach item $sinks {
    set pin [lindex $item 0]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { error "clock_report: no arrival at [get_full_name $pin]" }
    lappend arrivals $arrival
    set sum [expr {$sum + $arrival}]
  }
  set low {}
  set high {}
  foreach item $sinks arrival $arrivals {
    set cell [lindex $item 1]
    while {$cell ne ""} {
      if {![dict exists $low $cell] || $arrival < [dict get $low $cell]} { dict set low $cell $arrival }
      if {![dict exists $high $cell] || $arrival > [dict get $high $cell]} { dict set high $cell $arrival }
      set cell [dict get $parent $cell]
    }
  }
  puts [format "%s: %s: %d sinks, mean arrival %.1f ps, earliest %.1f ps, latest %.1f ps (late derate included)" \
    $tag $clock_name [llength $sinks] [expr {$sum / [llength $sinks]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  foreach index [lrange [lsort -real -decreasing -indices $arrivals] 0 [expr {$count - 1}]] {
    lassign [lindex $sinks $index] pin cell
    set path {}
    while {$cell ne ""} {
      lappend path [format "%s %s %.1f-%.1f" $cell [[[$block findInst $cell] getMaster] getName] [dict get $low $cell] [dict get $high $cell]]
      set cell [dict get $parent $cell]
    }
    puts [format "%s: %s latest %.1f ps at %s: %s" $tag $clock_name [lindex $arrivals $index] [get_full_name $pin] [join $path " < "]]
  }
}
