# Clock skew and insertion delay at one corner

set check_tag clock_tree
if {[catch {source [file join [file dirname [info script]] load_layout.tcl]} error]} {
  puts "$check_tag: FAIL cannot run: $error"
  exit 2
}

# Measure without the derates
# The SDC's early and late derates would count as skew; the tree itself is judged here.
unset_timing_derate

set skew_limit $::env(CHECK_SKEW_LIMIT)
set passed 1
foreach clock_name $::env(CHECK_CLOCKS) {
  if {[catch {clock_tree $clock_name} found]} {
    puts "$check_tag: FAIL cannot run: $found"
    exit 2
  }
  lassign $found tree sinks others

  # Take each sink's latency of the rising edge at the port
  # The rise is followed through the tree's inverters, so every sink is measured from the same edge.
  set latencies {}
  set register_latencies {}
  set early_arrivals {}
  set macros 0
  foreach item $sinks {
    lassign $item pin inverted
    set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    lappend early_arrivals [get_property $pin [expr {$inverted ? "arrival_min_fall" : "arrival_min_rise"}]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "$check_tag: FAIL cannot run: no arrival of $clock_name at [get_full_name $pin]"
      exit 2
    }
    if {[get_property [$pin instance] ref_name] in $macro_masters} {
      incr macros
    } else {
      lappend register_latencies $arrival
    }
    lappend latencies [list $arrival [get_full_name $pin]]
  }
  if {[llength $latencies] == 0} {
    puts "$check_tag: FAIL cannot run: $clock_name reaches no register or macro"
    exit 2
  }

  # Report the insertion delay and the skew
  set sorted [lsort -real -index 0 $latencies]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set sum 0.0
  foreach item $latencies { set sum [expr {$sum + [lindex $item 0]}] }
  set mean [expr {$sum / [llength $latencies]}]
  set skew [expr {$late - $early}]
  puts "$check_tag: $corner $clock_name: latencies of the port's rising edge, propagated, without the SDC's derates"
  puts [format "%s: %s %s: %d tree pins, %d sinks (%d registers, %d macro clock pins), %d other leaves" \
    $check_tag $corner $clock_name [llength $tree] [llength $latencies] [expr {[llength $latencies] - $macros}] $macros [llength $others]]
  set register_skew [expr {[llength $register_latencies] ? [tcl::mathfunc::max {*}$register_latencies] - [tcl::mathfunc::min {*}$register_latencies] : 0.0}]
  puts [format "%s: %s %s: insertion delay mean %.1f ps, max %.1f ps at %s, min %.1f ps at %s" \
    $check_tag $corner $clock_name $mean $late $late_pin $early $early_pin]
  puts [format "%s: %s %s: skew among the registers alone %.1f ps" $check_tag $corner $clock_name $register_skew]
  foreach {label items} [list earliest [lrange $sorted 0 4] latest [lrange $sorted end-4 end]] {
    foreach item $items {
      puts [format "%s: %s %s: %s %.1f ps at %s" $check_tag $corner $clock_name $label {*}$item]
    }
  }
  puts [format "%s: %s %s: earliest early arrival %.1f ps, so %.1f ps from it to the latest late one" \
    $check_tag $corner $clock_name [tcl::mathfunc::min {*}$early_arrivals] [expr {$late - [tcl::mathfunc::min {*}$early_arrivals]}]]
  if {$clock_name eq "clk_core" && $corner eq "SS"} {
    set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
    if {$skew > $skew_limit} { set passed 0 }
    puts [format "%s: %s %s skew %.1f ps at %s (limit %.0f ps)" $check_tag $verdict $clock_name $skew $corner $skew_limit]
  } else {
    puts [format "%s: %s skew %.1f ps at %s (reported only)" $check_tag $clock_name $skew $corner]
  }
}
exit [expr {$passed ? 0 : 1}]
