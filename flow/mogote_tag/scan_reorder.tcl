# Scan chains reordered along the clock tree
#
# The chains were stitched by location before the tree existed, so two flops
# next to each other in a chain often hang on different leaves, whose clocks
# part high in the tree. Hold on such a hop then pays the derate of both
# branches below the parting point, which CRPR gives back only for the shared
# part. We walk each clock's tree depth first, nearest child first, and cut
# the walk into that clock's chains, so that most hops share a leaf and the
# rest share a parent close by. The chains keep their ports, their clock and
# their lengths; only the SI connections change.

set block [ord::get_db_block]

proc reorder_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc reorder_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reorder_continues {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|ICG|HB)} [$master getName]] && [reorder_output $inst] ne ""}]
}

# The clock port behind a flop, through the tree's buffers and gates
proc reorder_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![reorder_continues [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm [expr {[[$driver getInst] findITerm CLK] ne "NULL" ? "CLK" : "A"}]] getNet]
  }
  return ""
}

proc reorder_is_scan_flop {inst} {
  return [expr {![[$inst getMaster] isBlock] && [$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

# Walks back from a scan input through buffers to the flop or port that
# drives it
proc reorder_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $net]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none "" $net]
    }
    set inst [$driver getInst]
    if {[reorder_is_scan_flop $inst]} {
      return [list flop $inst $net]
    }
    set inputs [lmap candidate [$inst getITerms] {if {[$candidate isInputSignal]} {set candidate} else continue}]
    if {[llength $inputs] != 1} {
      return [list none [$inst getName] $net]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list none "" NULL]
}

# Chains as stitched
set first_chain $::env(SCAN_FIRST_CHAIN)
set successor [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
  if {![reorder_is_scan_flop $inst]} {
    continue
  }
  lassign [reorder_source [$inst findITerm SI]] kind source net
  switch $kind {
    port {
      if {![regexp {^scan_in\[([0-9]+)\]$} $source -> index] || $index < $first_chain} {
        error "[$inst getName]/SI is driven from port $source"
      }
      dict set heads $index [list $inst [[$inst findITerm SI] getNet]]
    }
    flop {
      if {[dict exists $successor $source]} {
        error "[$source getName] drives two scan inputs"
      }
      dict set successor $source $inst
    }
    default {
      error "[$inst getName]/SI has no scan source ($source)"
    }
  }
}

set chains [dict create]
foreach index [lsort -integer [dict keys $heads]] {
  lassign [dict get $heads $index] flop head_net
  set order [list $flop]
  while {[dict exists $successor $flop]} {
    set flop [dict get $successor $flop]
    lappend order $flop
  }
  set tail_buffer [$block findInst scan_out_buffer_$index]
  if {$tail_buffer eq "NULL"} {
    error "no scan_out_buffer_$index"
  }
  set tail_pin [$tail_buffer findITerm A]
  lassign [reorder_source $tail_pin] kind source
  if {$kind ne "flop" || $source ne [lindex $order end]} {
    error "chain $index does not end at scan_out_buffer_$index"
  }
  set clock [reorder_clock_root $flop]
  if {$clock eq ""} {
    error "no clock port found behind [$flop getName]"
  }
  dict set chains $index [list $clock $order $head_net $tail_pin]
}
if {[dict size $chains] != $::env(SCAN_CHAINS) - $first_chain} {
  error "found [dict size $chains] chains of the top's own flops"
}

# Depth-first walk of one clock's tree
#
# From each net we go on to the nearest child not yet visited: a flop of the
# chains, or a cell that drives more of the tree. Flops outside the chains,
# the SRAMs and the partitions end the walk.
proc reorder_walk {net members position_name order_name} {
  upvar $position_name position
  upvar $order_name order
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $members $inst]} {
      lappend children [list flop $inst]
    } elseif {[reorder_continues $inst] && [[reorder_output $inst] getNet] ne "NULL"} {
      lappend children [list cell $inst]
    }
  }
  while {[llength $children] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach child $children {
      set distance [reorder_distance $position [reorder_center [lindex $child 1]]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $children $best] kind inst
    set children [lreplace $children $best $best]
    if {$kind eq "flop"} {
      lappend order $inst
      set position [reorder_center $inst]
    } else {
      reorder_walk [[reorder_output $inst] getNet] $members position order
    }
  }
}

set order_file [open [report_file scan_order.txt] w]
set chain_lines {}
foreach clock [lsort -unique [lmap {index chain} $chains {lindex $chain 0}]] {
  set indices [lsort -integer [lmap {index chain} $chains {if {[lindex $chain 0] eq $clock} {set index} else continue}]]
  set members [dict create]
  foreach index $indices {
    foreach flop [lindex [dict get $chains $index] 1] {
      dict set members $flop 1
    }
  }

  set root [[$block findBTerm $clock] getNet]
  set position [reorder_center [$block findBTerm $clock]]
  set walk {}
  reorder_walk $root $members position walk
  if {[llength $walk] != [dict size $members]} {
    error "the walk of $clock reached [llength $walk] of [dict size $members] scan flops"
  }

  # Cut into chains of equal length. No chain may end on the first stage of
  # a synchronizer, so such a flop moves on to the next chain, and the walk's
  # last flop must be another.
  set total [llength $walk]
  set last [expr {$total - 1}]
  while {$last > 0 && [string match $::env(SCAN_NO_END) [[lindex $walk $last] getName]]} {
    incr last -1
  }
  set walk [concat [lreplace $walk $last $last] [list [lindex $walk $last]]]
  set start 0
  set number 0
  foreach index $indices {
    incr number
    set end [expr {$number * $total / [llength $indices] - 1}]
    while {$end > $start && [string match $::env(SCAN_NO_END) [[lindex $walk $end] getName]]} {
      incr end -1
    }
    set order [lrange $walk $start $end]
    set start [expr {$end + 1}]

    # Rewire SI along the new order
    lassign [dict get $chains $index] clock old head_net tail_pin
    set previous $head_net
    set length 0
    set last_xy [reorder_center [lindex $order 0]]
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[reorder_output $flop] getNet]
      set xy [reorder_center $flop]
      set length [expr {$length + [reorder_distance $xy $last_xy]}]
      set last_xy $xy
      puts $order_file "$index [$flop getName]"
    }
    $tail_pin disconnect
    $tail_pin connect $previous
    lappend chain_lines [format "chain %d  %-9s  scan_in\[%d\] to scan_out\[%d\]  %5d flops  %.0f um" \
      $index $clock $index $index [llength $order] [um $length]]
  }
}
close $order_file

# Buffers that only served the old hops drive nothing now
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set output [reorder_output $inst]
    if {$output eq "" || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}

# The stitch report keeps its enable and buffer lines; the chain lines are
# those of the new order
set file [open [report_file scan_chains.txt]]
set lines [lmap line [split [string trimright [read $file]] \n] {if {[string match "chain *" $line]} continue else {set line}}]
close $file
set file [open [report_file scan_chains.txt] w]
puts $file [join [concat [lsort -dictionary $chain_lines] $lines] \n]
puts $file "reordered along the clock tree: $removed buffers of old hops removed"
close $file
puts [exec cat [report_file scan_chains.txt]]
