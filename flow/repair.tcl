# Timing repair behind the clock tree, in every mode at the slow and the fast corner

source flow/corners.tcl
open_modes 8_cts $::env(REPAIR_CORNERS) $::env(MODES)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_like_extraction $::env(RCX_RULES)

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && [get_property [lindex $cell 0] is_buffer]}]
}

# Input buffers
#
# Every input that switches gets a buffer of its own at its pin, where its
# net reaches anything but buffers, so that the parent sees one known load.
# Clock ports are left to the level's clock tree stage, and the scan enable
# port already drives the root of its tree. A port that placement repair
# already gave a buffer keeps that one. Setup repair would take a lone
# buffer out again or bypass it, so the buffer and the port's net are kept
# untouched. A net that the floorplan already keeps untouched takes no
# buffer, since inserting one there stops the resizer.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} ||
      [$bterm getName] in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  if {[$net isDoNotTouch]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![is_buffer [$iterm getInst]]} {
      set bare 1
    }
  }
  if {!$bare} {
    foreach iterm [$net getITerms] {
      lappend port_buffers [get_cells [[$iterm getInst] getName]]
    }
    $net setDoNotTouch 1
    continue
  }
  set box [$bterm getBBox]
  lappend port_buffers [insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name port_buffer -net_name port_net \
    -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]]
  [$bterm getNet] setDoNotTouch 1
}
set_dont_touch $port_buffers
puts "input port buffers kept: [llength $port_buffers]"

# The scan enable is held by case analysis in both modes, so repair sees no
# slew on its tree and would size the tree's buffers down for area. The tree
# is kept as the stitch stage built it.
set enable_tree {}
set nets [list [[$block findBTerm $::env(SCAN_EN_PORT)] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend enable_tree [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set_dont_touch [get_cells $enable_tree]
puts "scan enable tree: [llength $enable_tree] buffers kept"

# Slew and load, setup, then hold in every scene
estimate_parasitics -placement
if {[info exists ::env(FLOW_HOLD_TCL)] && $::env(FLOW_HOLD_TCL) ne ""} {
  source $::env(FLOW_HOLD_TCL)
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

detailed_placement
global_connect
check_placement -verbose -report_file_name [report_file repair_placement.rpt]

# Figures of the stage
estimate_parasitics -placement
report_scenes [scene_names] [report_file repair_timing.txt]
report_hold_cells [report_file repair_timing.txt]
puts [exec tail -2 [report_file repair_timing.txt]]

foreach scene [scene_names] {
  set paths [report_file repair_paths_$scene.txt]
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end > $paths
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $paths
  report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1 >> $paths
  report_checks -path_delay min -scenes $scene -fields {slew cap fanout} -digits 1 >> $paths
}

save_stage 9_repair
