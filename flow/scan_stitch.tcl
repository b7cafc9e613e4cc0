# Scan stitch by location after global placement, and the scan_en tree

source flow/common.tcl
open_stage 5_gpl

set db [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_of {inst kind} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    switch $kind {
      clock {
        if {[$mterm getSigType] eq "CLOCK"} {
          return $iterm
        }
      }
      output {
        if {[$iterm isOutputSignal]} {
          return $iterm
        }
      }
      input {
        if {[$iterm isInputSignal]} {
          return $iterm
        }
      }
      default {
        if {[$mterm getName] eq $kind} {
          return $iterm
        }
      }
    }
  }
  return ""
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [pin_of $driver clock]
    if {$next eq ""} {
      set inputs {}
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

# Scan flops by clock tree
set trees [dict create]
foreach clock $::env(CLOCKS) {
  dict set trees $clock {}
}
foreach inst [$block getInsts] {
  if {[pin_of $inst SI] eq "" || [pin_of $inst SE] eq ""} {
    continue
  }
  set root [clock_root [pin_of $inst clock]]
  if {![dict exists $trees $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which is no clock of the level"
  }
  dict lappend trees $root $inst
}

# Chains per tree
#
# The chains are shared out between the trees so that the longest chain is
# as short as it can be, with at least one chain for every tree that has flops.
set chains $::env(SCAN_CHAINS)
set counts {}
dict for {clock flops} $trees {
  if {[llength $flops] > 0} {
    lappend counts $clock [llength $flops]
  }
}
if {[dict size $counts] > $chains} {
  error "[dict size $counts] clock trees with scan flops and only $chains chains"
}
set shares [dict create]
dict for {clock count} $counts {
  dict set shares $clock 1
}
for {set spare [expr {$chains - [dict size $counts]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {clock count} $counts {
    set length [expr {double($count) / [dict get $shares $clock]}]
    if {$length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# Order by location
#
# Each tree's flops are cut into bands from south to north, one band a
# chain, and each band is walked in a serpentine of strips about as tall as
# the flops are apart, so that every scan wire stays short.
proc by_x {a b} {
  return [expr {[lindex [center $a] 0] - [lindex [center $b] 0]}]
}
proc by_y {a b} {
  return [expr {[lindex [center $a] 1] - [lindex [center $b] 1]}]
}

proc serpentine {flops} {
  set ys {}
  set xs {}
  foreach flop $flops {
    lassign [center $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strip [expr {max(1, int(sqrt(2.0 * $width * $height / [llength $flops])))}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set strips [dict create]
  foreach flop $flops {
    set index [expr {int(([lindex [center $flop] 1] - $y0) / $strip)}]
    dict lappend strips $index $flop
  }
  set order {}
  foreach index [lsort -integer [dict keys $strips]] {
    set row [lsort -command by_x [dict get $strips $index]]
    if {$index % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
  }
  return $order
}

set chain_list {}
foreach clock $::env(CLOCKS) {
  if {![dict exists $shares $clock]} {
    continue
  }
  set flops [lsort -command by_y [dict get $trees $clock]]
  set share [dict get $shares $clock]
  set total [llength $flops]
  for {set band 0} {$band < $share} {incr band} {
    set first [expr {$band * $total / $share}]
    set last [expr {($band + 1) * $total / $share - 1}]
    set order [serpentine [lrange $flops $first $last]]

    # A chain must not end on the first stage of a synchronizer, whose output
    # would then reach a scan port unsynchronized.
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [string match $::env(SCAN_NO_END) [[lindex $order $end] getName]]} {
      incr end -1
    }
    if {$end < 0} {
      error "chain of $clock holds only synchronizer first stages"
    }
    set tail [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $tail]]
    lappend chain_list [list $clock $order]
  }
}

# Stitch
#
# The scan output of each flop is its only output, QN on this kit, so the
# chains invert at each flop. A scan output port gets a buffer of its own in
# place of the tie cell that synthesis put there.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

set tie_master [lindex $::env(TIE_LOW) 0]
set out_buffer [$db findMaster $::env(SCAN_OUT_BUFFER)]
set report [open [report_file scan_chains.txt] w]
set order_file [open [report_file scan_order.txt] w]
set index 0
foreach chain $chain_list {
  lassign $chain clock order
  set in_net [port_net scan_in\[$index\]]
  set out_net [port_net scan_out\[$index\]]

  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $tie_master} {
      odb::dbInst_destroy $inst
    } else {
      error "scan_out\[$index\] is driven by [$inst getName], not by a tie cell"
    }
  }

  set previous $in_net
  set length 0.0
  set last_xy [center [lindex $order 0]]
  foreach flop $order {
    set si [pin_of $flop SI]
    $si connect $previous
    set previous [[pin_of $flop output] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_q_[incr ::unread_outputs]]
      [pin_of $flop output] connect $previous
    }
    set xy [center $flop]
    set length [expr {$length + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    set last_xy $xy
    puts $order_file "$index [$flop getName]"
  }

  set buffer [odb::dbInst_create $block $out_buffer scan_out_buffer_$index]
  [pin_of $buffer input] connect $previous
  [pin_of $buffer output] connect $out_net
  lassign $last_xy x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report [format "chain %d  %-9s  scan_in\[%d\] to scan_out\[%d\]  %5d flops  %.0f um" \
    $index $clock $index $index [llength $order] [um $length]]
  incr index
}
close $order_file

# Buffer tree of scan_en
#
# The enable reaches every scan flop and clock gate, and repair leaves nets
# under case analysis alone. The loads are cut along the longer side of their
# box, in shares of whole buffers, until each group fits one buffer, and the
# buffers are grouped the same way, level by level, up to one root buffer.
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [center [$load getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach load $loads x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $load]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set count [llength $sorted]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set cut [expr {($groups / 2) * $count / $groups}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
    [split_loads [lrange $sorted $cut end] $fanout]]
}

set enable_net [port_net $::env(SCAN_EN_PORT)]
unset_dont_touch [get_nets -of_objects [get_ports $::env(SCAN_EN_PORT)]]
set enable_buffer [$db findMaster $::env(SCAN_EN_BUFFER)]
set fanout $::env(SCAN_EN_FANOUT)
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[[$iterm getMTerm] getName] ne "SE"} {
    error "$::env(SCAN_EN_PORT) reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a scan enable pin"
  }
  lappend loads $iterm
}
foreach chain $chain_list {
  foreach flop [lindex $chain 1] {
    lappend loads [pin_of $flop SE]
  }
}
set level 0
set buffers 0
while {1} {
  set groups [expr {[llength $loads] > $fanout ? [split_loads $loads $fanout] : [list $loads]}]
  set next {}
  set number 0
  foreach group $groups {
    set name scan_en_buffer_${level}_$number
    set buffer [odb::dbInst_create $block $enable_buffer $name]
    set net [odb::dbNet_create $block scan_en_${level}_$number]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      if {[$load getNet] ne "NULL"} {
        $load disconnect
      }
      $load connect $net
      lassign [center [$load getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    [pin_of $buffer output] connect $net
    [pin_of $buffer input] connect $enable_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [pin_of $buffer input]
    incr number
    incr buffers
  }
  puts $report "scan_en level $level: $number buffers"
  if {$number == 1} {
    break
  }
  set loads $next
  incr level
}
close $report
puts [exec cat [report_file scan_chains.txt]]

global_connect
save_stage 6_stitch
