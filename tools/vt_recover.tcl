# Threshold-voltage recovery on the routed database
# The functional ECO at high effort closes setup by swapping many cells to SLVT, also where slack is ample. This
# gives back to LVT the SLVT cells with the most slack, one at a time, until the SLVT share is down to a target. A swap
# is kept only while setup stays at the floor and the slew on the cell's nets stays under a bound below the limits,
# and a chunk of swaps that breaks a slew, capacitance or fanout limit is taken back. An LVT cell
# of ASAP7 has the same footprint and pins as its SLVT twin, so the swaps need no new routing. Cells on clock nets,
# and cells with an untimed output, which lie in the clock networks, keep their threshold, so that the trees keep
# their latencies.
#
# recover_vt share floor slew: share is the SLVT share of the standard cells to reach (percent), floor the setup
# slack that the block keeps, and slew the most that a swap may leave on the nets of the cell (time units).

proc vt_counts {} {
  set slvt 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {*DECAP*} [$master getName]] || [string match {*FILL*} [$master getName]] \
        || [string match {*TAP*} [$master getName]]} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $slvt $total]
}

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# The worst slew on the nets that a cell drives, at the driver and at every load
proc worst_output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach other [$net getITerms] {
      set value [get_property [sta::find_pin [[$other getInst] getName]/[[$other getMTerm] getName]] slew_max]
      if {[string is double -strict $value] && $value > $worst} { set worst $value }
    }
  }
  return $worst
}

proc limit_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

proc recover_vt {share floor slew} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign [vt_counts] slvt total
  set limits_before [limit_misses]
  puts [format "vt_recover: start: SLVT %d of %d (%.2f%%), setup %.1f, limit misses %d" $slvt $total \
    [expr {100.0 * $slvt / $total}] [worst_setup] $limits_before]
  set refused [dict create]
  set chunk 2000
  while {100.0 * $slvt / $total > $share} {
    # Rank the SLVT cells off the clock networks by the worst setup slack at their outputs
    set ranked {}
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_SL $name] || [dict exists $refused [$inst getName]]} continue
      set twin [$db findMaster [regsub {_SL$} $name {_L}]]
      if {$twin eq "NULL"} continue
      set slack ""
      set clock 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
        set value [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        # An untimed output (infinite slack) lies in a clock network or drives nothing timed: leave the cell as it is
        if {![string is double -strict $value] || abs($value) > 1e6} { set clock 1; break }
        if {$slack eq "" || $value < $slack} { set slack $value }
      }
      if {$clock || $slack eq "" || $slack < $floor + 5.0} continue
      lappend ranked [list $slack $inst $twin]
    }
    if {![llength $ranked]} break
    set ranked [lsort -real -decreasing -index 0 $ranked]

    # Swap one cell at a time, each kept only while setup stays at the floor; a chunk whose swaps break a slew,
    # capacitance or fanout limit is taken back whole
    set kept {}
    foreach item [lrange $ranked 0 [expr {$chunk - 1}]] {
      if {100.0 * ($slvt - [llength $kept]) / $total <= $share} break
      lassign $item slack inst twin
      set master [$inst getMaster]
      $inst swapMaster $twin
      if {[worst_setup] < $floor || [worst_output_slew $inst] > $slew} {
        $inst swapMaster $master
        dict set refused [$inst getName] 1
      } else {
        lappend kept [list $inst $master]
      }
    }
    if {[limit_misses] > $limits_before} {
      foreach item $kept {
        lassign $item inst master
        $inst swapMaster $master
        dict set refused [$inst getName] 1
      }
      puts "vt_recover: [llength $kept] swaps taken back for a limit"
      continue
    }
    if {![llength $kept]} break
    incr slvt -[llength $kept]
    puts [format "vt_recover: %d cells to LVT, %d refused so far; SLVT %.2f%%, setup %.1f" [llength $kept] \
      [dict size $refused] [expr {100.0 * $slvt / $total}] [worst_setup]]
  }
  lassign [vt_counts] slvt total
  puts [format "vt_recover: end: SLVT %d of %d (%.2f%%), setup %.1f, hold %.1f, limit misses %d" $slvt $total \
    [expr {100.0 * $slvt / $total}] [worst_setup] [sta::time_sta_ui [sta::worst_slack_cmd min]] [limit_misses]]
}
