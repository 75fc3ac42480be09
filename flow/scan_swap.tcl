# Scan flip-flop swap

source [file join [file dirname [info script]] kit.tcl]
set out $::env(FLOW_DIR)
read_db $out/3_pdn.odb

# Find the scan enable
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap: no net scan_en" }

# Swap each plain flop for its scan twin and hang it on the scan enable
# The scan twin has two more pins, so each flop is made anew under its own name.
# The reset synchronizers stay plain flops, since they are not scanned; the chains are stitched after placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} continue
  set name [$inst getName]
  if {1 in [lmap pattern $::env(FLOW_SCAN_EXCLUDE) { string match $pattern $name }]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "scan_swap: no scan twin for $master" }
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped, [llength $kept] kept plain: [lsort $kept]"

# Tie the new cells to the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Refuse flops that have no scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] \
      && [lsearch -exact $kept [$inst getName]] < 0} {
    error "scan_swap: [$inst getName] is a [$master getName], which has no scan twin"
  }
}

# Save
write_db $out/4_scan.odb
write_def $out/4_scan.def
