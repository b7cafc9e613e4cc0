# Repair, legalization and the placed timing at the slow corner

source flow/common.tcl
open_stage 6_stitch

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
global_connect
check_placement -verbose -report_file_name [report_file placement.rpt]

# Placed timing with ideal clocks, and the SDC's derates and uncertainty
estimate_parasitics -placement

proc clock_slack {clock} {
  tee -variable text -quiet [list report_checks -path_delay max -path_group $clock \
    -group_path_count 100000 -format end -digits 2]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  return [list $worst $total $failing]
}

set report [open [report_file placed_timing.txt] w]
foreach clock $::env(CLOCKS) {
  lassign [clock_slack $clock] worst total failing
  puts $report [format "%-10s  wns %8s ps  tns %10.1f ps  failing endpoints %d" $clock $worst $total $failing]
}
tee -variable hold -quiet {report_worst_slack -min -digits 2}
puts $report "hold, [string trim $hold]"
lassign [cell_utilization] cell_area core_area utilization
puts $report [format "cell area %.1f um2, core %.1f um2, utilization %.2f %%" $cell_area $core_area $utilization]
puts $report "cells [llength [[ord::get_db_block] getInsts]]"
close $report
puts [exec cat [report_file placed_timing.txt]]

foreach clock $::env(CLOCKS) {
  report_checks -path_delay max -path_group $clock -group_path_count 10 -format end \
    > [report_file placed_paths_$clock.txt]
  report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {slew cap fanout} \
    -digits 1 >> [report_file placed_paths_$clock.txt]
}
# Where each unit landed: count, centre and spread of its cells
set units [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit eq [$inst getName]} {
    set unit (unnamed)
  }
  lassign [$inst getLocation] x y
  dict lappend units $unit [list [um $x] [um $y]]
}
set report [open [report_file placed_units.txt] w]
puts $report [format "%-16s %7s %8s %8s %13s %13s" unit cells x_um y_um x_range y_range]
foreach unit [lsort [dict keys $units]] {
  set xs {}
  set ys {}
  foreach point [dict get $units $unit] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set count [llength $xs]
  set sorted_x [lsort -real $xs]
  set sorted_y [lsort -real $ys]
  set low [expr {$count / 10}]
  set high [expr {$count - 1 - $count / 10}]
  puts $report [format "%-16s %7d %8.1f %8.1f %6.1f-%-6.1f %6.1f-%-6.1f" $unit $count \
    [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [lindex $sorted_x $low] [lindex $sorted_x $high] [lindex $sorted_y $low] [lindex $sorted_y $high]]
}
close $report
puts [exec cat [report_file placed_units.txt]]

report_wns
report_tns
report_worst_slack -min

save_stage 7_dpl
