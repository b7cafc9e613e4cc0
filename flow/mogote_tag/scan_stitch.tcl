# Scan stitch of the top's own flops, and the scan_en tree
#
# The partitions' chains are wired in the RTL, so the top's own chains take
# the scan ports from SCAN_FIRST_CHAIN on, and the scan_en tree also reaches
# the partitions' scan_en pins.

source flow/common.tcl
open_stage 5_gpl

set db [ord::get_db]
set block [ord::get_db_block]

proc center {iterm_or_inst} {
  set box [$iterm_or_inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_named {inst name} {
  set iterm [$inst findITerm $name]
  return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

proc output_pin_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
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
    set next [clock_pin $driver]
    if {$next eq ""} {
      set inputs [lmap candidate [$driver getITerms] {if {[$candidate isInputSignal]} {set candidate} else continue}]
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
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [pin_named $inst SI] eq "" || [pin_named $inst SE] eq ""} {
    continue
  }
  set root [clock_root [clock_pin $inst]]
  if {$root ni $::env(CLOCKS)} {
    error "scan flop [$inst getName] is clocked from '$root', which is no clock of the level"
  }
  dict lappend trees $root $inst
}

# Chains per tree
#
# Every tree with flops gets one chain, and each spare chain goes to the tree
# whose chains are longest at that point.
set chains [expr {$::env(SCAN_CHAINS) - $::env(SCAN_FIRST_CHAIN)}]
if {[dict size $trees] > $chains} {
  error "[dict size $trees] clock trees with scan flops and only $chains chains"
}
set shares [dict map {clock flops} $trees {expr {1}}]
for {set spare [expr {$chains - [dict size $trees]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {clock flops} $trees {
    set length [expr {double([llength $flops]) / [dict get $shares $clock]}]
    if {$length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# Order by location
#
# Each tree's flops are cut into bands from south to north, one band a chain,
# and each band is walked in a serpentine of strips about as tall as the
# flops are apart.
proc by_x {a b} {
  return [expr {[lindex [center $a] 0] - [lindex [center $b] 0]}]
}
proc by_y {a b} {
  return [expr {[lindex [center $a] 1] - [lindex [center $b] 1]}]
}

proc serpentine {flops} {
  set xs {}
  set ys {}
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
  foreach flop $flops y $ys {
    dict lappend strips [expr {int(($y - $y0) / $strip)}] $flop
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
  if {![dict exists $trees $clock]} {
    continue
  }
  set flops [lsort -command by_y [dict get $trees $clock]]
  set share [dict get $shares $clock]
  set total [llength $flops]
  for {set band 0} {$band < $share} {incr band} {
    set order [serpentine [lrange $flops [expr {$band * $total / $share}] [expr {($band + 1) * $total / $share - 1}]]]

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
    lappend chain_list [list $clock [concat [lreplace $order $end $end] [list $tail]]]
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
set index $::env(SCAN_FIRST_CHAIN)
foreach chain $chain_list {
  lassign $chain clock order
  set in_net [port_net scan_in\[$index\]]
  set out_net [port_net scan_out\[$index\]]
  if {[llength [$in_net getITerms]] > 0} {
    error "scan_in\[$index\] already has loads"
  }
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $tie_master} {
      error "scan_out\[$index\] is driven by [$inst getName], not by a tie cell"
    }
    odb::dbInst_destroy $inst
  }

  set previous $in_net
  set length 0.0
  set last_xy [center [lindex $order 0]]
  foreach flop $order {
    [pin_named $flop SI] connect $previous
    set q [output_pin $flop]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_q_[incr ::unread_outputs]]
      $q connect $previous
    }
    set xy [center $flop]
    set length [expr {$length + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    set last_xy $xy
    puts $order_file "$index [$flop getName]"
  }

  set buffer [odb::dbInst_create $block $out_buffer scan_out_buffer_$index]
  [pin_named $buffer A] connect $previous
  [output_pin $buffer] connect $out_net
  $buffer setLocation {*}$last_xy
  $buffer setPlacementStatus PLACED

  puts $report [format "chain %d  %-9s  scan_in\[%d\] to scan_out\[%d\]  %5d flops  %.0f um" \
    $index $clock $index $index [llength $order] [um $length]]
  incr index
}
close $order_file

# Buffer tree of scan_en
#
# The enable reaches every scan flop, every clock gate, the partitions'
# scan_en pins and the gates that hold XOFF high in shift. The loads are split in halves along the longer side of their
# box until each group fits one buffer, and the buffers are grouped the same
# way, level by level, up to one root buffer at the port.
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [center $load] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lmap load $loads x $xs y $ys {list [expr {$wide ? $x : $y}] $load}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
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
  set pin [[$iterm getMTerm] getName]
  set master [[$iterm getInst] getMaster]
  set partition_pin [expr {[$master isBlock] && $pin eq $::env(SCAN_EN_PORT)}]
  if {$pin ne "SE" && !$partition_pin && ([$master isBlock] || [$master isSequential])} {
    error "$::env(SCAN_EN_PORT) reaches [[$iterm getInst] getName]/$pin, not a scan enable pin"
  }
  lappend loads $iterm
}
foreach chain $chain_list {
  foreach flop [lindex $chain 1] {
    lappend loads [pin_named $flop SE]
  }
}
set level 0
while {1} {
  set groups [split_loads $loads $fanout]
  set next {}
  set number 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $enable_buffer scan_en_buffer_${level}_$number]
    set net [odb::dbNet_create $block scan_en_${level}_$number]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      if {[$load getNet] ne "NULL"} {
        $load disconnect
      }
      $load connect $net
      lassign [center $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    [output_pin $buffer] connect $net
    [pin_named $buffer A] connect $enable_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [pin_named $buffer A]
    incr number
  }
  puts $report "scan_en level $level: $number buffers"
  if {$number == 1} {
    break
  }
  set loads $next
  incr level
}

# Port buffer at the scan_en pin, driving the wire to the root
set root [[lindex $next 0] getInst]
set port_buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_EN_PORT_BUFFER)] scan_en_port_buffer]
set root_net [odb::dbNet_create $block scan_en_root]
[pin_named $root A] disconnect
[pin_named $root A] connect $root_net
[output_pin $port_buffer] connect $root_net
[pin_named $port_buffer A] connect $enable_net
set pin_box [[lindex [[$block findBTerm $::env(SCAN_EN_PORT)] getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$port_buffer getMaster] getWidth])}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$port_buffer getMaster] getHeight])}]
$port_buffer setLocation $x $y
$port_buffer setPlacementStatus PLACED
puts $report "scan_en port buffer: $::env(SCAN_EN_PORT_BUFFER) at ($x, $y), driving [$root getName]"

# Buffers at gate-driven outputs
#
# The PCS outputs (pcsN_xoff) come from the partitions through a gate each,
# and get a buffer of their own in the port column, at the height of their
# pin, as the inputs beside them do in the repair stage. Where placement
# repair already put a buffer there, that one serves. Any other output that a
# gate drives, rather than a register (the AXI4-Lite valids, which the
# register reset pin gates), gets a buffer inside the core next to its pin.
# An inverter or a buffer at such an output serves as it is.
# The buffer and its wire to the port are kept untouched, and the port keeps
# its own net, so that the netlist needs no assignment between two names.
set output_buffers 0
set kept_buffers 0
set die_west [[$block getDieArea] xMin]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [output_pin_of $net]
  if {$driver eq ""} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set west [expr {[$pin_box xMin] == $die_west}]
  set buffered [string match BUF* [$master getName]]
  if {!$west && ($buffered || [string match INV* [$master getName]] || [$master isSequential] || [$master isBlock])} {
    continue
  }
  if {$buffered} {
    [$driver getInst] setDoNotTouch 1
    $net setDoNotTouch 1
    incr kept_buffers
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(PORT_BUFFER)] port_buffer_$name]
  set inner_net [odb::dbNet_create $block ${name}_unbuffered]
  $driver disconnect
  $driver connect $inner_net
  [pin_named $buffer A] connect $inner_net
  [output_pin $buffer] connect $net
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {$west ? [$core xMin] : min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  puts $report "output buffer: [$buffer getName] for [$bterm getName], driven by [$master getName]"
  incr output_buffers
}
puts $report "output buffers: $output_buffers added, $kept_buffers from placement kept"
close $report
puts [exec cat [report_file scan_chains.txt]]

global_connect
save_stage 6_stitch
