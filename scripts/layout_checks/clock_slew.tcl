# Clock-path slew at one corner and mode

set check_tag clock_slew

# Note each clock-path transition limit as the SDC sets it
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} { lappend ::clock_path_limits $args }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

if {[catch {source [file join [file dirname [info script]] load_layout.tcl]} error]} {
  puts "$check_tag: FAIL cannot run: $error"
  exit 2
}
set mode $::env(CHECK_MODE)
if {![llength $clock_path_limits]} {
  puts "$check_tag: PASS $mode at $corner: $::env(CHECK_SDC) sets no clock-path transition limit, nothing measured"
  exit 0
}

# Sort the limits by clock
set limits {}
foreach arguments $clock_path_limits {
  set value ""
  set objects {}
  set edges {rise fall}
  foreach word $arguments {
    switch -- $word {
      -clock_path - -data_path {}
      -rise { set edges rise }
      -fall { set edges fall }
      default {
        if {$value eq ""} { set value $word } else { lappend objects {*}$word }
      }
    }
  }
  if {![string is double -strict $value]} {
    puts "$check_tag: FAIL cannot run: set_max_transition $arguments not read"
    exit 2
  }
  set clocks {}
  foreach object $objects {
    if {[string match *_p_Clock $object]} { lappend clocks [get_name $object] }
  }
  if {![llength $clocks]} { set clocks [lmap clock [all_clocks] { get_name $clock }] }
  foreach clock $clocks {
    foreach edge $edges {
      if {![dict exists $limits $clock $edge] || $value < [dict get $limits $clock $edge]} { dict set limits $clock $edge $value }
    }
  }
}

# Measure every pin of each limited tree
set passed 1
dict for {clock_name edges} $limits {
  if {[catch {clock_tree $clock_name} found]} {
    puts "$check_tag: FAIL cannot run: $found"
    exit 2
  }
  set pins [concat [lindex $found 0] [lmap item [lindex $found 1] { lindex $item 0 }]]
  set pins [lsort -unique $pins]
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin $pins {
    dict for {edge limit} $edges {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew]} {
        puts "$check_tag: FAIL cannot run: no slew at [get_full_name $pin]"
        exit 2
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} { lappend over [list $slew $edge [get_full_name $pin] $limit] }
    }
  }
  if {![llength $pins]} {
    puts "$check_tag: FAIL cannot run: no pins found on the $clock_name tree"
    exit 2
  }
  set limit_text [join [lmap {edge limit} $edges { format "%s %.1f ps" $edge $limit }] ", "]
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    lassign $item slew edge name limit
    puts [format "%s: %s %s %s: %s %s slew %.1f ps over %.1f ps" $check_tag $mode $corner $clock_name $name $edge $slew $limit]
  }
  set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
  if {[llength $over]} { set passed 0 }
  puts [format "%s: %s %s %s %s: %d tree pins, worst slew %.1f ps at %s, %d pin transitions over the limit (%s)" \
    $check_tag $verdict $mode $corner $clock_name [llength $pins] $worst $worst_pin [llength $over] $limit_text]
}
exit [expr {$passed ? 0 : 1}]
