# Clock skew and insertion delay per domain, and through the hierarchy at the top

source scripts/check_common.tcl
set corner $::env(CHECK_CORNER)
set flat $::env(CHECK_FLAT)
if {$flat} {
  read_flat
  read_flat_parasitics
  read_flat_mode func
  check_annotation func
} else {
  read_level
  read_parasitics
  read_mode func
  check_annotation func
}
if {!$::clock_tree_built} {
  fail "no clock tree to measure"
}

# Late arrival of the rising edge, the one that every register takes. Both ends of a spread carry the
# same late derate, so the skew is the tree's own and OCV stays with the timing checks.
proc latest {pin} {
  return [get_property $pin arrival_max_rise]
}

# Register clock pins by domain, the SRAMs' aside
set arrivals [dict create]
foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set name [get_full_name $pin]
  set owner [expr {[regexp {^(u_chan[0-9]+)/} $name -> partition] ? $partition : "own"}]
  dict lappend arrivals [get_name $clocks] [list $owner [latest $pin]]
}

proc spread {entries {owners *}} {
  set values {}
  foreach entry $entries {
    if {[string match $owners [lindex $entry 0]]} {
      lappend values [lindex $entry 1]
    }
  }
  if {![llength $values]} {
    return {}
  }
  set sorted [lsort -real $values]
  return [list [llength $values] [lindex $sorted 0] [lindex $sorted end]]
}

set report [open $::env(CHECK_WORK)/clocks_$corner.list w]
dict for {clock entries} $arrivals {
  # Within a domain: a partition's own registers at the partition, the top's own at the top, and a
  # link clock, which has registers only inside its partition, over those
  set owners [expr {$flat && ![string match clk_lnk* $clock] ? "own" : "*"}]
  lassign [spread $entries $owners] count earliest latest
  if {$count eq ""} {
    fail "clock $clock reaches no register"
  }
  figure skew_ps_${clock}_$corner [format %.1f [expr {$latest - $earliest}]]
  puts $report [format "%-10s %-6s %6d registers  %8.1f to %8.1f ps" $clock $owners $count $earliest $latest]

  if {!$flat || $clock ne "clk_core"} {
    if {!$flat} {
      figure insertion_ps_${clock}_$corner [format %.1f $latest]
    }
    continue
  }

  # Through the hierarchy: every core register, the top's and the partitions', from the top's root
  lassign [spread $entries] count earliest latest
  figure insertion_ps_${clock}_$corner [format %.1f $latest]
  figure hierarchy_skew_ps_${clock}_$corner [format %.1f [expr {$latest - $earliest}]]
  puts $report [format "%-10s %-6s %6d registers  %8.1f to %8.1f ps" $clock all $count $earliest $latest]

  # Inside each partition, from its clock pin
  set inside 0.0
  foreach partition $::env(FLAT_PARTITIONS) {
    lassign [spread $entries $partition] count earliest latest
    set entry [latest [get_pins $partition/clk_core]]
    set inside [expr {max($inside, $latest - $entry)}]
    puts $report [format "%-10s %-8s %6d registers  %8.1f to %8.1f ps, pin at %.1f ps" $clock $partition \
      $count $earliest $latest $entry]
  }
  figure partition_insertion_ps_${clock}_$corner [format %.1f $inside]
}
close $report
finish
