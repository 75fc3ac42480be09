# Scan chain walk

# Return the chain cells that a net reaches through buffers and inverters, each with its polarity,
# and the polarity at the scan output port if the net reaches it
proc scan_next {net polarity port} {
  set sinks {}
  set at_port ""
  set queue [list [list $net $polarity]]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net polarity
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { set at_port $polarity }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        lappend sinks [list $inst $polarity]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          lappend queue [list [$output getNet] [expr {[regexp {^(INV|CKINV)} $master] ? !$polarity : $polarity}]]
        }
      }
    }
  }
  list $sinks $at_port
}

# Walk every chain from its scan input to its scan output, write the order and report each chain
# The walk reads only the database, so it checks the stitching and every repair made after it.
proc walk_scan_chains {stage chain_count report_file} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set flops 0
  set latches 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr flops }
    if {[string match DLL* $master]} { incr latches }
  }
  set report [open $report_file w]
  puts $report "chain position cell"
  set seen {}
  set hops {}
  set failures 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port "scan_out\[$chain\]"
    set net [$block findNet "scan_in\[$chain\]"]
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set polarity 0
    set cells {}
    set wire 0
    while 1 {
      lassign [scan_next $net $polarity $port] sinks at_port
      if {[llength $sinks] == 0} break
      if {[llength $sinks] > 1} { error "$stage: chain $chain forks after [lindex $cells end]" }
      lassign [lindex $sinks 0] inst polarity
      set name [$inst getName]
      if {[dict exists $seen $name]} { error "$stage: $name is in chains [dict get $seen $name] and $chain" }
      dict set seen $name $chain
      lassign [$inst getLocation] x y
      set hop [expr {abs($x - $x0) + abs($y - $y0)}]
      set wire [expr {$wire + $hop}]
      if {[llength $cells]} { lappend hops $hop }
      lassign [list $x $y] x0 y0
      lappend cells $name
      puts $report "$chain [llength $cells] $name"
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Q] getNet]
      } else {
        set net [[$inst findITerm QN] getNet]
        set polarity [expr {!$polarity}]
      }
      if {$net eq "NULL"} { error "$stage: chain $chain stops at $name, whose output is open" }
    }
    if {$at_port eq ""} { error "$stage: chain $chain does not reach $port after [llength $cells] cells" }
    if {[string match {*.stage1$_DFF*} [lindex $cells end]]} { error "$stage: chain $chain ends on a synchronizer's first stage" }
    set length [llength [lmap name $cells { if {[string match DLL* [[[$block findInst $name] getMaster] getName]]} continue; set name }]]
    puts [format "$stage: chain %2d  %4d flops  %6.0f um  %s  head %s  tail %s" $chain $length [expr {double($wire) / $micron}] \
      [expr {$at_port ? "inverts" : "keeps polarity"}] [lindex $cells 0] [lindex $cells end]]
  }
  close $report
  if {[dict size $seen] != $flops + $latches} {
    error "$stage: the chains hold [dict size $seen] cells, not the $flops scan flops and $latches latches of the design"
  }
  set hops [lsort -integer $hops]
  set long_hops [llength [lmap hop $hops { if {$hop <= 20 * $micron} continue; set hop }]]
  puts [format "$stage: links %.1f um on average, %.1f um at the 99th percentile, %.1f um at most, %d over 20 um" \
    [expr {double([tcl::mathop::+ {*}$hops]) / [llength $hops] / $micron}] [expr {double([lindex $hops [expr {int(0.99 * [llength $hops])}]]) / $micron}] \
    [expr {double([lindex $hops end]) / $micron}] $long_hops]
  puts "$stage: every one of the $flops scan flops and $latches lockup latches is in one of $chain_count chains"
}
