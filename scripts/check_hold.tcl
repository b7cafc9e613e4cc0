# Hold buffer share of cell area, and hold at one corner in one mode

source scripts/check_common.tcl
set mode $::env(CHECK_MODE)
read_level
read_parasitics
read_mode $mode
check_annotation $mode

figure hold_wns_ps_${mode}_$::env(CHECK_CORNER) [worst_slack min]
report_checks -path_delay min -group_path_count 5 -format end > $::env(CHECK_WORK)/hold_$mode.paths
report_checks -path_delay min -format full_clock_expanded >> $::env(CHECK_WORK)/hold_$mode.paths

# Hold cells: the repair's own list, the names that it gives them, and any delay cell
if {$mode eq "func"} {
  set listed [dict create]
  set list_file [string trim $::env(HOLD_CELL_LIST)]
  if {$list_file ne "" && [file exists $list_file]} {
    set stream [open $list_file]
    foreach line [split [read $stream] \n] {
      if {[llength $line] >= 1} {
        dict set listed [lindex $line 0] 1
      }
    }
    close $stream
    note "hold cells listed in $list_file: [dict size $listed]"
  } else {
    note "no list of hold cells, names alone count"
  }

  set total 0.0
  set hold 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![logic_cell $inst]} {
      continue
    }
    set area [cell_area $inst]
    set total [expr {$total + $area}]
    set name [$inst getName]
    if {[dict exists $listed $name] || [string match $::env(HOLD_PATTERN) $name] ||
        [string match $::env(HOLD_MASTERS) [[$inst getMaster] getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  if {$total <= 0} {
    fail "no logic cells in the layout"
  }
  figure hold_cells $count
  figure hold_area_um2 [format %.2f $hold]
  figure cell_area_um2 [format %.2f $total]
  figure hold_share_pct [format %.3f [expr {100.0 * $hold / $total}]]
}
finish
