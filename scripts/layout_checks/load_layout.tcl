# Routed layout at one corner

set corner $::env(CHECK_CORNER)
set lib_dir $::env(CHECK_PLATFORM_DIR)/lib/NLDM
set_thread_count 2

# Read the technology and cell views
read_lef $::env(CHECK_TECH_LEF)
foreach file $::env(CHECK_LEFS) { read_lef $file }

# Read the corner's Liberty
# Each fast view is named as its slow view, with the corner changed (the kit has a later fast SIMPLE RVT view too).
# The SRAM macros have one view only, which both corners take.
foreach vt {LVT SLVT RVT} {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*]
    if {[llength $files] != 1} { error "found [llength $files] $family $vt Liberty files at SS" }
    set file [string map [list _SS_ _${corner}_] [lindex $files 0]]
    if {![file isfile $file]} { error "$file is missing" }
    read_liberty $file
  }
}
foreach file $::env(CHECK_MACRO_LIBS) { read_liberty $file }

# Read the layout and see every cell timed
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] 1 }
set macro_masters {}
foreach name [dict keys $masters] {
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  if {[llength [get_lib_cells -quiet $name]] == 0} { error "cell $name has no $corner Liberty view" }
  if {[[[ord::get_db] findMaster $name] isBlock]} { lappend macro_masters $name }
}
puts "$check_tag: $corner, [llength [$block getInsts]] instances read, [dict size $masters] masters, macros [join $macro_masters {, }]"

# Read the parasitics
if {![file isfile $::env(CHECK_SPEF)]} { error "parasitics $::env(CHECK_SPEF) missing" }
puts "$check_tag: reading parasitics $::env(CHECK_SPEF)"
read_spef $::env(CHECK_SPEF)

# Read the mode's constraints with the clocks propagated
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Walk a clock's tree from its port, through the cells whose outputs carry the clock
# Returns {tree pins} {{sink pin, inverted}} {other leaves}, the sinks being register and macro clock pins.
proc clock_tree {clock_name} {
  set clock [get_clocks $clock_name]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} { error "clock $clock_name has [llength $sources] sources" }
  set bterm [[ord::get_db_block] findBTerm [get_full_name [lindex $sources 0]]]
  if {$bterm eq "NULL"} { error "clock $clock_name has no port" }
  set registers {}
  foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
  set tree {}
  set sinks {}
  set others {}
  set seen {}
  set queue [list [list [get_nets [[$bterm getNet] getName]] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue end] net inverted
    set queue [lrange $queue 0 end-1]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      lappend tree $pin
      set inst [$pin instance]
      set outputs {}
      foreach output [get_pins -of_objects $inst -filter "direction==output"] {
        if {[sta::is_clock $output]} { lappend outputs $output }
      }
      if {[llength $outputs]} {
        set next [expr {$inverted ^ [get_property $inst is_inverter]}]
        foreach output $outputs {
          lappend tree $output
          lappend queue [list [get_nets -of_objects $output] $next]
        }
      } elseif {[dict exists $registers [get_full_name $inst]] || [get_property $inst ref_name] in $::macro_masters} {
        lappend sinks [list $pin $inverted]
      } else {
        lappend others $pin
      }
    }
  }
  return [list $tree $sinks $others]
}
