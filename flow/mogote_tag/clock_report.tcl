# Clock arrivals of the routed top at one corner, through the hierarchy
#
# A partition's registers are counted at their pin's arrival plus the
# partition's own latency from its timing view of the same corner, so the
# skew through the hierarchy is seen here and not in the top's own reports.

source flow/corners.tcl
set corner $::env(CORNER)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

source flow/mogote_tag/clock_common.tcl

set partition_file [lsearch -inline [corner_libraries $corner] *$::env(PARTITION)_$corner.lib]
set tables [partition_tables $partition_file]

proc spread {times} {
  set times [lsort -real $times]
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end]]
}

set block [ord::get_db_block]
set report [open [report_file clock_structure_$corner.txt] w]
puts $report "corner $corner, mean of early and late rising arrival from the clock port (ps)"

set core_times [lmap pin [register_pins clk_core] {arrival $pin}]
lassign [spread $core_times] core_mean core_low core_high
puts $report [format "%-22s %5d  mean %6.1f  min %6.1f  max %6.1f  skew %5.1f" \
  "clk_core top registers" [llength $core_times] $core_mean $core_low $core_high [expr {$core_high - $core_low}]]
set cfg_times [lmap pin [register_pins clk_cfg] {arrival $pin}]
lassign [spread $cfg_times] cfg_mean cfg_low cfg_high
puts $report [format "%-22s %5d  mean %6.1f  min %6.1f  max %6.1f  skew %5.1f" \
  "clk_cfg registers" [llength $cfg_times] $cfg_mean $cfg_low $cfg_high [expr {$cfg_high - $cfg_low}]]

# Partition registers: the view's min and max tree paths bound them
set lows [list $core_low]
set highs [list $core_high]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION)} {
    continue
  }
  set pin [get_pins [$inst getName]/clk_core]
  set slew [get_property $pin slew_max_rise]
  lassign $tables min_axis min_values max_axis max_values
  set early [expr {[get_property $pin arrival_min_rise] + [table_value $min_axis $min_values $slew]}]
  set late [expr {[get_property $pin arrival_max_rise] + [table_value $max_axis $max_values $slew]}]
  set mean [expr {[arrival $pin] + [partition_latency $tables $slew]}]
  lappend lows $early
  lappend highs $late
  puts $report [format "%-22s pin %6.1f  registers mean %6.1f  early %6.1f  late %6.1f  against the top's mean %+6.1f" \
    [$inst getName] [arrival $pin] $mean $early $late [expr {$mean - $core_mean}]]
}
puts $report [format "clk_core through the hierarchy: earliest %6.1f  latest %6.1f  skew %5.1f" \
  [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
  [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    set time [arrival [get_pins [$inst getName]/clk]]
    puts $report [format "%-32s %6.1f  against the top's mean %+6.1f" [$inst getName] $time [expr {$time - $core_mean}]]
  }
}
puts $report [format "clk_cfg against clk_core, means: %+6.1f" [expr {$cfg_mean - $core_mean}]]
close $report
puts [exec cat [report_file clock_structure_$corner.txt]]
