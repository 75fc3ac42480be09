# Chain walk self-test

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
set out $::env(FLOW_DIR)
read_db $out/6_stitch.odb
set block [ord::get_db_block]

# Read the order of the stitched chains
set order {}
set file [open $out/6_stitch_chains.txt]
gets $file
while {[gets $file line] >= 0} {
  lassign $line chain position name
  dict set order $chain $position $name
}
close $file

# Plant one fault
set fault $::env(SELFTEST_FAULT)
switch $fault {
  open {
    # Open the scan input of the hundredth cell of chain 3
    set inst [$block findInst [dict get $order 3 100]]
    [$inst findITerm SI] disconnect
  }
  fork {
    # Hang the twentieth cell of chain 5 on the scan input net of its tenth as well
    set first [$block findInst [dict get $order 5 10]]
    set second [$block findInst [dict get $order 5 20]]
    [$second findITerm SI] disconnect
    [$second findITerm SI] connect [[$first findITerm SI] getNet]
  }
  default { error "selftest: no fault named $fault" }
}
puts "selftest: planted fault $fault"

# Walk the chains, which must fail
walk_scan_chains selftest 16 $out/selftest_chains.txt
