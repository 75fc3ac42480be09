# Port timing of the routed block at one corner

set check_tag port_timing
if {[catch {source [file join [file dirname [info script]] load_layout.tcl]} error]} {
  puts "$check_tag: FAIL cannot run: $error"
  exit 2
}

# Measure from ideal edges at the clock ports
# Port delays and uncertainty are taken off, so that each figure is the block's own, as a timing model gives it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_inputs {}
set unloaded {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    lappend unloaded [get_full_name $port]
    continue
  }
  lappend data_inputs $port
}
puts "$check_tag: [llength $unloaded] inputs drive nothing[expr {[llength $unloaded] ? ": [join $unloaded {, }]" : ""}]"
set outputs [all_outputs]
unset_input_delay $data_inputs
unset_output_delay $outputs
unset_clock_uncertainty [all_clocks]
unset_timing_derate

# Take off the setup bounds that start at the inputs
# A timing model has no form for a set_max_delay from a port, so the model times those inputs as plain clocked
# ones, and so does this measurement.
unset_path_exceptions -setup -from $data_inputs
set_load $::env(CHECK_LOAD) $outputs
puts "$check_tag: [llength $data_inputs] data inputs, [llength $outputs] outputs, clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }]"
puts "$check_tag: load $::env(CHECK_LOAD) fF on every output, no input slew"

# Read the parasitics again, since the loads were set after them
read_spef $::env(CHECK_SPEF)

# Time each port against one clock at a time
# The clocks are taken as asynchronous, so that a pass sees only the paths that its own clock launches and captures.
set groups {}
foreach clock [all_clocks] { lappend groups -group $clock }
set_clock_groups -asynchronous -name port_timing {*}$groups
set output [open $::env(CHECK_OUT) w]
puts $output "port\tclock\tclock_port\tkind\tedge\tps"
set found 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
  set period [get_property $clock period]
  unset_input_delay $data_inputs
  unset_output_delay $outputs
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock $outputs

  # Take the setup and hold that each input needs, and each output's latest and earliest change
  # A port under case analysis reads a slack of exactly zero, so such a port is counted only if a path leaves it.
  set pathless {}
  foreach port [concat $data_inputs $outputs] {
    set port_name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    set zero 1
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set value [get_property $port $property]
      if {![string is double -strict $value] || $value != 0} { set zero 0 }
    }
    if {$zero} {
      set ends [expr {$input ? "-from" : "-to"}]
      if {![llength [find_timing_paths $ends $port -path_delay min_max]]} {
        lappend pathless $port_name
        continue
      }
    }
    foreach edge {rise fall} {
      set late [get_property $port slack_max_$edge]
      set early [get_property $port slack_min_$edge]
      if {[string is double -strict $late] && abs($late) < 1e6} {
        set kind [expr {$input ? "setup" : "clock_to_output_max"}]
        puts $output [format "%s\t%s\t%s\t%s\t%s\t%.3f" $port_name $name $clock_port $kind $edge [expr {$period - $late}]]
        incr found
      }
      if {[string is double -strict $early] && abs($early) < 1e6} {
        set kind [expr {$input ? "hold" : "clock_to_output_min"}]
        set value [expr {$input ? -$early : $early}]
        puts $output [format "%s\t%s\t%s\t%s\t%s\t%.3f" $port_name $name $clock_port $kind $edge $value]
        incr found
      }
    }
  }
  set listed [expr {[llength $pathless] ? ": [join $pathless {, }]" : ""}]
  puts "$check_tag: timed the ports against $name, [llength $pathless] ports without a path$listed"
}
close $output
puts "$check_tag: wrote $found figures to $::env(CHECK_OUT)"
