# Clock trees of the top
#
# clk_core has its root buffer at the centre of the die. From there the tree
# builder's own tree feeds the top's registers, and a trunk of our own runs
# north and south to the four partitions' clk_core pins. The trunk is padded
# so that a partition's registers, behind its own tree, come at the mean
# latency of the top's registers, and the register tree is delayed instead
# where the partitions come late. The SRAM clock pins get a branch of their
# own beside the register tree, about 60 ps early, and clk_cfg is delayed to
# the latency of clk_core. Each clk_lnkN stays a plain net from its port to
# its partition.

source flow/corners.tcl
open_stage 7_dpl
set block [ord::get_db_block]

set trunk_buffer $::env(CTS_ROOT_BUF)
set pad_buffer   $::env(CTS_PAD_BUF)
set sram_buffer  $::env(CTS_SRAM_BUF)
set repeater_distance $::env(CTS_REPEATER_DISTANCE)
set tolerance $::env(CTS_TOLERANCE)
set sram_lead $::env(CTS_SRAM_LEAD)

set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

source flow/mogote_tag/clock_common.tcl

# The partition's SS view is the one of this session
set partition_tables [partition_tables [lsearch -inline $::env(MACRO_LIBS) *$::env(PARTITION)_SS.lib]]

# Macro clock pins off clk_core
set core_net [$block findNet clk_core]
set partition_pins {}
set sram_pins {}
foreach iterm [$core_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $::env(PARTITION)} {
    lappend partition_pins $iterm
  } elseif {[$master getName] eq $::env(SRAM)} {
    lappend sram_pins $iterm
  }
}
if {[llength $partition_pins] != 4 || [llength $sram_pins] != 8} {
  error "clk_core reaches [llength $partition_pins] partitions and [llength $sram_pins] SRAMs"
}
foreach iterm [concat $partition_pins $sram_pins] {
  $iterm disconnect
}

# Clock gate split
#
# With one gate for all 512 of its registers, the tree below the drain's
# output gate put the gate 150 ps ahead of them, and its enable, which comes
# from m_axi_wready, lost that much setup. A gate with a late enable is
# therefore copied, and each copy clocks a small group of nearby registers,
# so that its clock pin comes closer to theirs. Groups are halved along
# their longer side until they hold CTS_GATE_GROUP registers at most.
proc split_group {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [iterm_center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_center $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width > $height ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $iterms {list $iterm [lindex [iterm_center $iterm] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 $half-1] {lindex $entry 0}]
  set high [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [split_group $low $size] [split_group $high $size]]
}

set gate_copies 0
foreach name $::env(CTS_SPLIT_GATES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no clock gate $name"
  }
  set output_net [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$output_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  set groups [split_group $loads $::env(CTS_GATE_GROUP)]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_copy$index]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$output_net getName]_copy$index]
    [$copy findITerm GCLK] connect $net
    set xs {}
    set ys {}
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [iterm_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    $copy setLocation [dbu [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [dbu [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
  set xs [lmap iterm [lindex $groups 0] {lindex [iterm_center $iterm] 0}]
  set ys [lmap iterm [lindex $groups 0] {lindex [iterm_center $iterm] 1}]
  $gate setLocation [dbu [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [dbu [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
global_connect
detailed_placement

# Register trees
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
update_timing

# Root at the centre of the die
set die [$block getDieArea]
set center_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set center_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]
set root [insert_buffer -net clk_core -buffer_cell $trunk_buffer -location [list $center_x $center_y] \
  -buffer_name clk_core_root -net_name clk_core_root]
set root_net [[$root findITerm Y] getNet]
set tree_root [lindex [lmap iterm [$root_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0]

# Trunk
#
# A leaf buffer at each partition pin, one branch buffer beside the
# partition column for each half, level with the middle of its two pins,
# and repeaters back to the root.
set trunk_cells [list $root]
foreach iterm $partition_pins {
  $iterm connect $root_net
  lassign [iterm_center $iterm] x y
  lappend trunk_cells [insert_buffer -load_pins [iterm_name $iterm] -buffer_cell $trunk_buffer \
    -location [list [expr {$x + 3.0}] $y] -buffer_name clk_core_leaf -net_name clk_core_leaf]
}
set halves [dict create]
foreach iterm $partition_pins {
  lassign [iterm_center $iterm] x y
  dict lappend halves [expr {$y > $center_y ? "north" : "south"}] $iterm
}
foreach half [dict keys $halves] {
  set pins [dict get $halves $half]
  set names [lmap iterm $pins {iterm_name [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]}]
  set ys [lmap iterm $pins {lindex [iterm_center $iterm] 1}]
  set branch_x [expr {[lindex [iterm_center [lindex $pins 0]] 0] + 3.0}]
  set branch_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set branch [insert_buffer -load_pins $names -buffer_cell $trunk_buffer -location [list $branch_x $branch_y] \
    -buffer_name clk_core_${half} -net_name clk_core_${half}]
  lappend trunk_cells $branch
  set length [expr {abs($branch_x - $center_x) + abs($branch_y - $center_y)}]
  set repeaters [expr {int(ceil($length / $repeater_distance)) - 1}]
  set load [$branch findITerm A]
  for {set step $repeaters} {$step >= 1} {incr step -1} {
    set share [expr {double($step) / ($repeaters + 1)}]
    set x [expr {$center_x + ($branch_x - $center_x) * $share}]
    set y [expr {$center_y + ($branch_y - $center_y) * $share}]
    set repeater [insert_buffer -load_pins [iterm_name $load] -buffer_cell $trunk_buffer -location [list $x $y] \
      -buffer_name clk_core_${half}_trunk -net_name clk_core_${half}_trunk]
    lappend trunk_cells $repeater
    set load [$repeater findITerm A]
  }
}

# The trunk runs on the top three layers, where its wires are fastest
set trunk_nets [lmap cell $trunk_cells {[[$cell findITerm Y] getNet] getName}]
set_net_routing -layers M5-M7 [get_nets $trunk_nets]

# SRAM branch
#
# The SRAM clock pins get a branch of their own beside the tree builder's
# root buffer, with a buffer in the ring channel and one at each pin.
# Tapping the register tree instead loaded its nets and spread the
# registers from 18 to 67 ps.
set xs {}
set ys {}
foreach iterm $sram_pins {
  $iterm connect $root_net
  lassign [iterm_center $iterm] x y
  lappend xs $x
  lappend ys $y
}
set channel [list [expr {[tcl::mathop::+ {*}$xs] / 8.0}] [expr {[tcl::mathop::+ {*}$ys] / 8.0}]]
set sram_root [insert_buffer -load_pins [lmap iterm $sram_pins {iterm_name $iterm}] -buffer_cell $trunk_buffer \
  -location $channel -buffer_name clk_core_sram_root -net_name clk_core_sram_root]
set sram_cells [list $sram_root]
foreach iterm $sram_pins {
  lassign [iterm_center $iterm] x y
  lappend sram_cells [insert_buffer -load_pins [iterm_name $iterm] -buffer_cell $sram_buffer -location [list $x $y] \
    -buffer_name clk_core_sram -net_name clk_core_sram]
}

# Balance through the hierarchy
#
# A partition register sits at its pin's arrival plus the partition's own
# latency. Where even the unpadded trunk brings it later than the mean of
# the top's registers, the register tree and the SRAM branch are delayed
# together behind the root. Each partition pin is then padded up to that
# mean, and the SRAM branch up to sram_lead ahead of it, first as a whole
# and then pin by pin.
update_timing
proc core_mean {} {
  return [lindex [latency_spread clk_core] 0]
}
proc partition_delay {iterm} {
  global partition_tables
  return [partition_latency $partition_tables [get_property [sta_pin $iterm] slew_max_rise]]
}
proc partition_arrival {iterm} {
  return [expr {[arrival [sta_pin $iterm]] + [partition_delay $iterm]}]
}
proc sram_mean {} {
  global sram_pins
  set times [lmap iterm $sram_pins {arrival [sta_pin $iterm]}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Pads a chain ahead of the input pin 'load' while 'behind' holds
proc pad_while {behind load location name} {
  global pad_buffer
  set cells {}
  for {set round 0} {$round < 30 && [uplevel #0 [list expr $behind]]} {incr round} {
    set cell [insert_buffer -load_pins [iterm_name $load] -buffer_cell $pad_buffer -location $location \
      -buffer_name $name -net_name $name]
    lappend cells $cell
    set load [$cell findITerm A]
    update_timing
  }
  return $cells
}

# clk_cfg to the latency of clk_core, by pads ahead of its tree's root
set cfg_root [lindex [lmap iterm [[$block findNet clk_cfg] getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0]
set cfg_cells {}
proc balance_cfg {} {
  global cfg_root cfg_cells tolerance
  set cells [pad_while "\[core_mean\] - \[lindex \[latency_spread clk_cfg\] 0\] > $tolerance" $cfg_root \
    [iterm_center $cfg_root] clk_cfg_delay]
  if {[llength $cells]} {
    set cfg_root [[lindex $cells end] findITerm A]
  }
  lappend cfg_cells {*}$cells
}

# The balance runs twice, the second time after legalization has moved the
# new cells
proc balance {} {
  global partition_pins sram_pins tree_root sram_root tolerance sram_lead pad_buffer channel trunk_cells
  global register_delay_cells pad_cells sram_cells
  for {set round 0} {$round < 30} {incr round} {
    set latest [tcl::mathfunc::max {*}[lmap iterm $partition_pins {partition_arrival $iterm}]]
    if {$latest - [core_mean] <= $tolerance} {
      break
    }
    set trunk_names [lmap cell $trunk_cells {$cell getName}]
    set loads {}
    foreach iterm [[$tree_root getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $trunk_names} {
        lappend loads [iterm_name $iterm]
      }
    }
    set cell [insert_buffer -load_pins $loads -buffer_cell $pad_buffer -location [iterm_center $tree_root] \
      -buffer_name clk_core_delay -net_name clk_core_delay]
    lappend register_delay_cells $cell
    update_timing
  }

  foreach iterm $partition_pins {
    lassign [iterm_center $iterm] x y
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    lappend pad_cells {*}[pad_while "\[core_mean\] - \[partition_arrival $iterm\] > $tolerance" [$leaf findITerm A] \
      [list [expr {$x + 3.0}] $y] clk_core_pad]
  }

  lappend sram_cells {*}[pad_while "\[core_mean\] - $sram_lead - \[sram_mean\] > $tolerance" [$sram_root findITerm A] \
    $channel clk_core_sram_pad]
  foreach iterm $sram_pins {
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    lappend sram_cells {*}[pad_while "\[core_mean\] - $sram_lead - \[arrival \[sta_pin $iterm\]\] > $tolerance" \
      [$leaf findITerm A] [iterm_center $iterm] clk_core_sram_pad]
  }
}

set register_delay_cells {}
set pad_cells {}
detailed_placement
update_timing
balance
balance_cfg
detailed_placement
update_timing
balance
balance_cfg

# Repair and routing keep our own clock cells as they are
set own_cells [concat $trunk_cells $register_delay_cells $pad_cells $sram_cells $cfg_cells]
foreach cell $own_cells {
  set_dont_touch [get_cells [$cell getName]]
}
detailed_placement
global_connect
check_placement -verbose -report_file_name [report_file cts_placement.rpt]
update_timing

# Clock structure as built, at the slow corner on estimated wires
set report [open [report_file clock_tree.txt] w]
foreach clock {clk_core clk_cfg} {
  lassign [latency_spread $clock] mean low high count
  puts $report [format "%-10s registers %5d  latency mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" \
    $clock $count $mean $low $high [expr {$high - $low}]]
}
lassign [latency_spread clk_core] core_mean
foreach iterm $partition_pins {
  set pin_time [arrival [sta_pin $iterm]]
  set inside [partition_delay $iterm]
  puts $report [format "%-16s pin %6.1f  inside %6.1f  registers %6.1f  against the top's mean %+6.1f ps" \
    [iterm_name $iterm] $pin_time $inside [expr {$pin_time + $inside}] [expr {$pin_time + $inside - $core_mean}]]
}
foreach iterm $sram_pins {
  set pin_time [arrival [sta_pin $iterm]]
  puts $report [format "%-32s %6.1f  against the top's mean %+6.1f ps" [iterm_name $iterm] $pin_time [expr {$pin_time - $core_mean}]]
}
foreach index {0 1 2 3} {
  puts $report [format "u_chan$index/clk_lnk %6.1f ps" [arrival [get_pins u_chan$index/clk_lnk]]]
}
puts $report "clock gate copies: $gate_copies"
puts $report "own clock cells: trunk [llength $trunk_cells], register delay [llength $register_delay_cells],\
 partition pads [llength $pad_cells], SRAM branch [llength $sram_cells], clk_cfg delay [llength $cfg_cells]"
close $report
puts [exec cat [report_file clock_tree.txt]]

report_clock_skew -digits 1 > [report_file cts_latency.txt]

source flow/$::env(LEVEL)/scan_reorder.tcl

save_stage 8_cts
