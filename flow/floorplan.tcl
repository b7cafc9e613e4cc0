# Floorplan: core size, rows, tracks, pins, taps and keep-outs

source flow/common.tcl

read_views
read_verilog $build/1_synth.v
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# Cell area after the scan swap
#
# Every DFFHQN flop becomes its SDFH twin in the next stage, so the core is
# sized for the twin. PLACE_GROWTH_PCT adds what stitching and repair insert
# before the placed check.
set scan_map [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_map $plain $scan
}

set cell_area 0.0
set scan_growth 0.0
set vt_count [dict create L 0 R 0 SL 0]
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {^(\w+?)_ASAP7_75t_(SL|L|R)$} $name -> base vt]} {
    dict incr vt_count $vt
    if {[dict exists $scan_map $base]} {
      set twin [$db findMaster [dict get $scan_map $base]_ASAP7_75t_$vt]
      set twin_area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set needed [expr {($cell_area + $scan_growth) * (1.0 + $::env(PLACE_GROWTH_PCT) / 100.0)}]

# Rows and sites for a core of the given area and aspect ratio
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
proc core_shape {area} {
  global site_width row_height
  set width [expr {sqrt($area / $::env(ASPECT_RATIO))}]
  set rows [expr {round($width * $::env(ASPECT_RATIO) / $row_height)}]
  set sites [expr {round($width / $site_width)}]
  return [list $rows $sites]
}

proc make_floorplan {rows sites} {
  initialize_floorplan -site $::env(PLACE_SITE) -rows $rows -sites $sites \
    -core_space $::env(CORE_MARGIN)
  source $::env(TRACKS_TCL)
  align_tracks
  set_layers
  tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL)
}

proc tap_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# Taps take a share of the core that depends on its shape, so the first
# floorplan only measures them and the second is sized with them.
lassign [core_shape [expr {$needed / $utilization}]] rows sites
make_floorplan $rows $sites
set taps [tap_area]
lassign [core_shape [expr {($needed + $taps) / $utilization}]] final_rows final_sites
if {$final_rows != $rows || $final_sites != $sites} {
  tapcell_ripup
  make_floorplan $final_rows $final_sites
  set taps [tap_area]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Pins by edge
#
# Each region names an edge, a stretch of it as shares from its low end
# (south for west and east edges, west for north and south), and port
# patterns. A signal port that no region takes is an error.
set placed_ports [dict create]
foreach region $::env(PIN_REGIONS) {
  lassign [split $region :] edge stretch patterns
  lassign [split $stretch -] low high
  if {$edge in {left right}} {
    set origin [um [$die yMin]]
    set length $die_height
  } else {
    set origin [um [$die xMin]]
    set length $die_width
  }
  set names {}
  foreach pattern [split $patterns ,] {
    set matched 0
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        dict set placed_ports [$bterm getName] $edge
        incr matched
      }
    }
    if {$matched == 0} {
      error "pin pattern $pattern matches no port"
    }
  }
  set from [format %.3f [expr {$origin + $low * $length}]]
  set to [format %.3f [expr {$origin + $high * $length}]]
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
  puts "pins: [llength $names] on $edge from $from to $to um"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed_ports [$bterm getName]]} {
    error "port [$bterm getName] is in no pin region"
  }
}

place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) \
  -min_distance 2 -min_distance_in_tracks

# Placement keep-outs inside the core along busy pin edges
#
# They keep cells back where hundreds of pins come in on one layer, so that
# the pin wires find free tracks. A density under 100 makes the blockage partial.
foreach keepout $::env(KEEPOUTS) {
  lassign [split $keepout :] edge stretch depth density
  lassign [split $stretch -] low high
  set depth [dbu $depth]

  # Row ends hold the end caps, which must stay out of any blockage
  set cap [[$db findMaster $::env(TAP_CELL)] getWidth]
  switch $edge {
    left {
      set box [list [expr {[$core xMin] + $cap}] [expr {[$die yMin] + round($low * [$die dy])}] \
        [expr {[$core xMin] + $cap + $depth}] [expr {[$die yMin] + round($high * [$die dy])}]]
    }
    right {
      set box [list [expr {[$core xMax] - $cap - $depth}] [expr {[$die yMin] + round($low * [$die dy])}] \
        [expr {[$core xMax] - $cap}] [expr {[$die yMin] + round($high * [$die dy])}]]
    }
    bottom {
      set box [list [expr {[$die xMin] + round($low * [$die dx])}] [$core yMin] \
        [expr {[$die xMin] + round($high * [$die dx])}] [expr {[$core yMin] + $depth}]]
    }
    top {
      set box [list [expr {[$die xMin] + round($low * [$die dx])}] [expr {[$core yMax] - $depth}] \
        [expr {[$die xMin] + round($high * [$die dx])}] [$core yMax]]
    }
  }
  set blockage [odb::dbBlockage_create $block {*}$box]
  if {$density < 100} {
    $blockage setMaxDensity $density
  }
  puts "keep-out: $edge [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] at $density%"
}

# Sizes and shares
lassign [cell_utilization] placed_area core_area
set report [open [report_file floorplan.txt] w]
puts $report "cells                 $cell_count"
puts $report "cell area             [format %.1f $cell_area] um2"
puts $report "scan growth           [format %.1f $scan_growth] um2"
puts $report "tap area              [format %.1f $taps] um2"
puts $report "die                   [format %.3f $die_width] x [format %.3f $die_height] um"
puts $report "core                  [format %.3f [um [$core dx]]] x [format %.3f [um [$core dy]]] um"
puts $report "rows x sites          $final_rows x $final_sites"
puts $report "utilization now       [format %.2f [expr {100.0 * $placed_area / $core_area}]] %"
puts $report "utilization expected  [format %.2f [expr {100.0 * ($needed + $taps) / $core_area}]] %"
foreach vt {L R SL} {
  puts $report "Vt $vt share           [format %.1f [expr {100.0 * [dict get $vt_count $vt] / max(1, $cell_count)}]] %"
}
close $report
puts [exec cat [report_file floorplan.txt]]

write_db $build/2_floorplan.odb
