# Floorplan of the top

source flow/common.tcl

read_views
read_verilog $build/1_synth.v
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Macros by role
set partition_master [$db findMaster $::env(PARTITION)]
set sram_master [$db findMaster $::env(SRAM)]
set partitions {}
set banks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $partition_master} {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
      error "partition [$inst getName] has no channel number"
    }
    lappend partitions [list $index $inst]
  } elseif {$master eq $sram_master} {
    if {![regexp {u_bank(\d)_ram(\d)} [$inst getName] -> bank slice]} {
      error "SRAM [$inst getName] is in no bank"
    }
    dict set banks $bank $slice $inst
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 4 || [dict size $banks] != 2 || [dict size [dict get $banks 0]] != 4 || [dict size [dict get $banks 1]] != 4} {
  error "expected four partitions and two banks of four SRAMs"
}

# Own cell area after the scan swap
#
# Every DFFHQN flop becomes its SDFH twin in the next stage, so the core is
# sized for the twin. PLACE_GROWTH_PCT adds the scan_en tree, repair and the
# clock tree. Flops are also counted by group, since their share sets how the
# free width is split between the datapath strip and the drain band.
set scan_map [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_map $plain $scan
}

set cell_area 0.0
set scan_growth 0.0
set cell_count 0
set west_flops 0
set east_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {^(\w+?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base vt] && [dict exists $scan_map $base]} {
    set twin [$db findMaster [dict get $scan_map $base]_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
    if {[string match $::env(WEST_GROUP) [$inst getName]]} {
      incr west_flops
    } elseif {[string match $::env(EAST_GROUP) [$inst getName]]} {
      incr east_flops
    }
  }
}
set own_needed [expr {($cell_area + $scan_growth) * (1.0 + $::env(PLACE_GROWTH_PCT) / 100.0)}]
set partition_area [expr {4 * [master_area $partition_master]}]
set sram_area [expr {8 * [master_area $sram_master]}]

# Die size
#
# The partition column sets the core height: four partitions, three gaps and a
# margin at each end. The core width then gives the utilization, with the taps
# of the first try counted in the second.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set gap $::env(PARTITION_GAP)
set column_height [expr {4 * $partition_height + 3 * $gap}]
set rows [expr {int(ceil(($column_height + 2 * $::env(COLUMN_MARGIN)) / $row_height))}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]

proc core_sites {content} {
  global rows row_height site_width utilization
  if {$::env(CORE_SITES) ne ""} {
    return $::env(CORE_SITES)
  }
  return [expr {round($content / $utilization / ($rows * $row_height) / $site_width)}]
}

proc tap_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

# Macro places
#
# The partitions stand PORT_COLUMN east of the core's west edge, chan0 at the
# north. The rows west of them hold the PCS and link reset ports' buffers,
# since the partition's pin counts as logic to the top's parent.
# chan2 and chan3 are mirrored about the x axis, so that their record pins,
# in the south half of the partition's east edge, come into the north half and
# face the die's centre like those of chan0 and chan1. Bank 0 is mirrored
# about the y axis so that its pins face east into the ring channel, and bank
# 1 faces it from the other side. Slice k of each bank is level with slice k
# of the other, slice 0 at the north, and the banks are centred on the core's
# height. The slices of a bank stand SRAM_GAP apart, because the M4 wire to
# the lowest pin of an abutting slice broke the spacing rule against the
# obstruction of the slice below. The free width east of the partitions is
# split between the datapath strip and the drain band by their share of the
# flops.
proc place_macros {} {
  global block partitions banks partition_width partition_height sram_width sram_height gap
  global west_flops east_flops strip_width drain_width
  set core [$block getCoreArea]
  set core_west [um [$core xMin]]
  set core_east [um [$core xMax]]
  set core_north [um [$core yMax]]
  set core_middle [expr {([um [$core yMin]] + $core_north) / 2.0}]

  # place_macro locks what it places, and a second try moves them again
  foreach entry [concat $partitions [dict values [dict get $banks 0]] [dict values [dict get $banks 1]]] {
    [lindex $entry end] setPlacementStatus UNPLACED
  }

  set top [expr {$core_north - $::env(COLUMN_MARGIN)}]
  foreach entry $partitions {
    lassign $entry index inst
    set orient [expr {$index < 2 ? "R0" : "MX"}]
    set y [expr {$top - ($index + 1) * $partition_height - $index * $gap}]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_west + $::env(PORT_COLUMN)}] $y] \
      -orientation $orient
  }

  set partition_east [expr {$core_west + $::env(PORT_COLUMN) + $partition_width}]
  set free [expr {$core_east - $partition_east - 2 * $sram_width - $::env(RING_CHANNEL)}]
  set share [expr {double($west_flops) / max(1, $west_flops + $east_flops)}]
  set strip_width [expr {max($::env(MIN_BAND), min($free - $::env(MIN_BAND), $share * $free))}]
  set drain_width [expr {$free - $strip_width}]
  set bank_x [list [expr {$partition_east + $strip_width}] \
    [expr {$partition_east + $strip_width + $sram_width + $::env(RING_CHANNEL)}]]
  set sram_gap $::env(SRAM_GAP)
  set bank_top [expr {$core_middle + 2 * $sram_height + 1.5 * $sram_gap}]
  foreach bank {0 1} orient {MY R0} {
    dict for {slice inst} [dict get $banks $bank] {
      set y [expr {$bank_top - ($slice + 1) * $sram_height - $slice * $sram_gap}]
      place_macro -macro_name [$inst getName] -location [list [lindex $bank_x $bank] $y] -orientation $orient
    }
  }
}

# Gaps between partitions
#
# A gap is a dead end below M7, so every wire of a cell placed in it leaves
# through the gap's east mouth, beside the record and configuration pins at
# the partitions' corners. Where PARTITION_GAP_BLOCKED is set, the gaps east
# of the port column take no cells: a blockage covers each, ahead of the taps,
# and the rows under it are cut.
set gap_blockages 0
proc block_gaps {} {
  global partitions block gap_blockages
  if {$::env(PARTITION_GAP_BLOCKED) eq ""} {
    return
  }
  set first [expr {[llength [$block getBlockages]] == 0}]
  set by_height [lsort -integer -index 1 [lmap entry $partitions {
    set box [[lindex $entry 1] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  for {set index 1} {$index < [llength $by_height]} {incr index} {
    lassign [lindex $by_height [expr {$index - 1}]] west - east below_top
    lassign [lindex $by_height $index] - above_bottom
    if {$first} {
      odb::dbBlockage_create $block $west $below_top $east $above_bottom
      incr gap_blockages
    }

    # Rows that cross the gap keep their parts west and east of it
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $below_top || [$box yMax] > $above_bottom} {
        continue
      }
      set site [$row getSite]
      set width [$site getWidth]
      set name [$row getName]
      set origin_x [$box xMin]
      set origin_y [$box yMin]
      set orient [$row getOrient]
      set last [$box xMax]
      odb::dbRow_destroy $row
      set west_sites [expr {($west - $origin_x) / $width}]
      if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $width
      }
      set east_start [expr {$origin_x + (($east - $origin_x + $width - 1) / $width) * $width}]
      set east_sites [expr {($last - $east_start) / $width}]
      if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $width
      }
    }
  }
}

proc make_floorplan {sites} {
  global rows
  initialize_floorplan -site $::env(PLACE_SITE) -rows $rows -sites $sites -core_space $::env(CORE_MARGIN)
  source $::env(TRACKS_TCL)
  set_layers
  place_macros
  block_gaps
  tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
}

set fixed_area [expr {$partition_area + $sram_area}]
set sites [core_sites [expr {$own_needed + $fixed_area}]]
make_floorplan $sites
set taps [tap_area]
set final_sites [core_sites [expr {$own_needed + $taps + $fixed_area}]]
if {$final_sites != $sites} {
  tapcell_ripup
  make_floorplan $final_sites
  set taps [tap_area]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set partition_box [[lindex $partitions 0 1] getBBox]


# Routing blockages over the partitions
#
# The top crosses a partition on M7 alone. Where the abstract leaves one of
# the partition's layers open over part of its area, the top blocks that
# layer over the whole partition.
set partition_layers {M1 M2 M3 M4 M5 M6}
set open_layers {}
foreach layer_name $partition_layers {
  set covered 0
  foreach box [$partition_master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name && [$box xMin] <= 0 && [$box yMin] <= 0 \
        && [$box xMax] >= [$partition_master getWidth] && [$box yMax] >= [$partition_master getHeight]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_layers $layer_name
  }
}
foreach entry $partitions {
  set box [[lindex $entry 1] getBBox]
  foreach layer_name $open_layers {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Registers shared by the partitions
#
# A register whose output reaches several partitions (KEY_INTERVAL is one) is
# held in a box beside the partition column at the middle of its height.
# Elsewhere its wire to the farthest partition uses the whole budget of the
# cfg_ inputs. The search walks back from each partition input through
# inverters and buffers to the register behind it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set reached [dict create]
set path_cells [dict create]
foreach entry $partitions {
  lassign $entry index partition
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set cells {}
    set inst [driver_of $net]
    while {$inst ne "" && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      set inputs [lmap input [$inst getITerms] {if {[$input isInputSignal]} {set input} else continue}]
      if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
        set inst ""
        break
      }
      lappend cells $inst
      set inst [driver_of [[lindex $inputs 0] getNet]]
    }
    if {$inst ne "" && [[$inst getMaster] isSequential]} {
      dict lappend reached [$inst getName] $index
      dict lappend path_cells [$inst getName] {*}$cells
    }
  }
}

set shared_x [expr {[um [$partition_box xMax]] + $::env(MACRO_HALO)}]
set shared_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
set shared_box [list $shared_x [expr {$shared_y - $::env(SHARED_BOX) / 2.0}] \
  [expr {$shared_x + $::env(SHARED_BOX)}] [expr {$shared_y + $::env(SHARED_BOX) / 2.0}]]
set shared_region [odb::dbRegion_create $block shared_registers]
odb::dbBox_create $shared_region {*}[lmap value $shared_box {dbu $value}]
set shared_count 0
dict for {name indices} $reached {
  if {[llength [lsort -unique $indices]] < 2} {
    continue
  }
  foreach inst [concat [list [$block findInst $name]] [dict get $path_cells $name]] {
    if {[$inst getRegion] eq "NULL"} {
      $shared_region addInst $inst
    }
  }
  incr shared_count
}

# Pins
#
# A PCS port stands on the west edge level with the partition pin that it
# meets, on that pin's layer, so that the route through its buffer in the port
# column is straight. The other
# ports are spread over the stretch of their edge that their logic faces:
# ring is the stretch over the SRAM columns and the drain band (east edge) or
# from bank 0 to the core's east edge (north edge), strip is the north edge
# over the datapath strip, and middle is the exact middle of the east edge,
# where the clk_core trunk starts toward the centre.
set bank0_box [[dict get $banks 0 0] getBBox]
set bank1_box [[dict get $banks 1 3] getBBox]
set ring_south [um [$bank1_box yMin]]
set ring_north [um [[[dict get $banks 1 0] getBBox] yMax]]
set spans [dict create \
  right:ring [list $ring_south $ring_north] \
  top:ring [list [expr {[um [$bank0_box xMin]] - 5}] [um [$core xMax]]] \
  top:strip [list [expr {[um [$partition_box xMax]] + 2}] [expr {[um [$bank0_box xMin]] - 5}]]]
set middle [expr {([um [$die yMin]] + [um [$die yMax]]) / 2.0}]

proc ports_matching {patterns taken} {
  set names {}
  foreach pattern [split $patterns ,] {
    set matched 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        incr matched
        if {![dict exists $taken [$bterm getName]] && [$bterm getName] ni $names} {
          lappend names [$bterm getName]
        }
      }
    }
    if {$matched == 0} {
      error "pin pattern $pattern matches no port"
    }
  }
  return $names
}

# The partition pin that a port meets, directly or as the output behind the
# one gate that drives it (the XOFF outputs)
proc partition_pin_of {bterm} {
  global partition_master
  set gates {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $partition_master} {
      return $iterm
    }
    lappend gates [$iterm getInst]
  }
  foreach gate $gates {
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$input getNet] getITerms] {
        if {[[$iterm getInst] getMaster] eq $partition_master && [$iterm isOutputSignal]} {
          return $iterm
        }
      }
    }
  }
  return ""
}

set placed_ports [dict create]
set inline_ports {}
foreach entry $::env(PIN_SIDES) {
  lassign [split $entry :] edge span patterns
  set names [ports_matching $patterns $placed_ports]
  foreach name $names {
    dict set placed_ports $name $edge
  }
  switch $span {
    partitions {
      foreach name $names {
        lappend inline_ports $name
        set target [partition_pin_of [$block findBTerm $name]]
        if {$target eq ""} {
          error "port $name reaches no partition pin"
        }
        set pin_box [$target getBBox]
        if {[$pin_box xMin] != [$partition_box xMin]} {
          error "partition pin of $name is not on the partition's west edge"
        }
        set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
        set layer_name [[$shape getTechLayer] getName]
        set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        place_pin -pin_name $name -layer $layer_name -location [list [um [$die xMin]] $y] -force_to_die_boundary
      }
    }
    middle {
      set step 0
      foreach name $names {
        set y [expr {$middle + ($step - ([llength $names] - 1) / 2.0) * 1.0}]
        place_pin -pin_name $name -layer $::env(PIN_LAYER_HOR) -location [list [um [$die xMax]] $y] -force_to_die_boundary
        incr step
      }
    }
    default {
      lassign [dict get $spans $edge:$span] from to
      set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $from]-[format %.3f $to]
      puts "pins: [llength $names] on $edge from [format %.3f $from] to [format %.3f $to] um"
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed_ports [$bterm getName]]} {
    error "port [$bterm getName] is on no side"
  }
}

set exclude [format "right:%.3f-%.3f" [expr {$middle - 3}] [expr {$middle + 3}]]
place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) \
  -min_distance 2 -min_distance_in_tracks -exclude $exclude

# A PCS port and its partition pin must share a track, or the route bends.
set misaligned {}
foreach name $inline_ports {
  set bterm [$block findBTerm $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set target [[partition_pin_of $bterm] getBBox]
  if {[$pin_box yMin] + [$pin_box yMax] != [$target yMin] + [$target yMax]} {
    lappend misaligned $name
  }
}

# Sizes and shares
proc top_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
}

set report [open [report_file floorplan.txt] w]
puts $report "own cells             $cell_count"
puts $report "own cell area         [format %.1f $cell_area] um2"
puts $report "scan growth           [format %.1f $scan_growth] um2"
puts $report "tap area              [format %.1f $taps] um2"
puts $report "partitions            4 x [format %.2f $partition_width] x [format %.2f $partition_height] um = [format %.1f $partition_area] um2"
puts $report "SRAMs                 8 x [format %.2f $sram_width] x [format %.2f $sram_height] um = [format %.1f $sram_area] um2"
puts $report "partition column      [format %.2f $column_height] um"
puts $report "port column           [format %.3f $::env(PORT_COLUMN)] um"
puts $report "die                   [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um"
puts $report "core                  [format %.3f [um [$core dx]]] x [format %.3f [um [$core dy]]] um"
puts $report "datapath strip        [format %.3f $strip_width] um ($west_flops flops)"
puts $report "drain band            [format %.3f $drain_width] um ($east_flops flops)"
puts $report "shared registers      $shared_count in [lmap value $shared_box {format %.1f $value}]"
puts $report "gaps blocked          $gap_blockages"
puts $report "PCS pins in line      [expr {[llength $inline_ports] - [llength $misaligned]}] of [llength $inline_ports]"
puts $report "blocked over partitions  [expr {[llength $open_layers] ? $open_layers : "none, the abstract blocks M1 to M6"}]"
puts $report "utilization now       [format %.2f [top_utilization]] %"
puts $report "utilization expected  [format %.2f [expr {100.0 * ($own_needed + $taps + $fixed_area) / ([um [$core dx]] * [um [$core dy]])}]] %"
foreach inst [concat [lmap entry $partitions {lindex $entry 1}] [dict values [dict get $banks 0]] [dict values [dict get $banks 1]]] {
  set box [$inst getBBox]
  puts $report [format "%-30s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report
puts [exec cat [report_file floorplan.txt]]
if {[llength $misaligned]} {
  error "PCS pins off their partition pin's track: [lrange $misaligned 0 4]"
}

write_db $build/2_floorplan.odb
