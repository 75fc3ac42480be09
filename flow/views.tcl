# Hand-off views of the routed block

source [file join [file dirname [info script]] kit.tcl]
set out $::env(FLOW_DIR)
set views $::env(VIEW_DIR)
set session $::env(VIEW_SESSION)
set_thread_count $::env(FLOW_THREADS)
file mkdir $views

# Read one corner's Liberty alone
# With several corners loaded every model would take the slow clock-to-output and hide hold misses at the top.
set corner [expr {$session in {TT FF} ? $session : "SS"}]
foreach file $liberty_files {
  read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $out/final/iad.odb

# Extract the parasitics at a corner, or read the slow corner's for a mode
# The kit has one set of extraction rules, so the three corners' files hold the same values.
set spef $views/iad_[string tolower $corner].spef
if {$session in {SS TT FF}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Copy a mode's constraints without driving cells and derates
# A driving cell on a clock port is counted into every arc of the timing model, and one on a data port into
# its setup and hold, so the models are written without any; the chip's own drivers are timed at the top.
# The model writer derates the setup and hold arcs but not the clock-to-output arcs, and the chip derates the
# model's arcs again, so the models are written without the block's derates.
proc model_constraints {files target} {
  set output [open $target w]
  foreach file $files {
    set input [open $file]
    set command ""
    foreach line [split [read $input] "\n"] {
      append command $line "\n"
      if {![info complete $command]} continue
      if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $command]} { puts -nonewline $output $command }
      set command ""
    }
    close $input
  }
  close $output
}

# Read a mode's constraints on the built tree
# The parasitics are read again after the SDC, since a load set later is timed wrongly until they are.
proc read_mode {files} {
  set ::clock_tree_built 1
  foreach file $files { read_sdc $file }
  set_propagated_clock [all_clocks]
  read_spef $::spef
}

# Write the timing model of this corner
if {$session in {SS TT FF}} {
  set stripped $views/model.sdc
  model_constraints $::env(VIEW_FUNC_SDC) $stripped
  read_mode $stripped
  set name iad_[string tolower $corner]
  write_timing_model -library_name $name -cell_name iad $views/$name.lib
  puts "views: wrote the $corner parasitics and timing model"
}

# Write a mode's constraints as the timer reads them
if {$session in {func shift}} {
  read_mode $::env(VIEW_[string toupper $session]_SDC)
  write_sdc -digits 4 $views/iad_$session.sdc
  puts "views: wrote the $session constraints"
}

# Write the abstract and both netlists with the functional mode
if {$session eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/iad.lef

  # Find the physical-only masters
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/iad.v
  write_verilog -include_pwr_gnd $views/iad_physical.v
  puts "views: wrote the abstract and the netlists, [llength $physical] physical masters left out of iad.v"
}
