# Libraries and constraints of the later stages, at several corners

source flow/common.tcl
source $::env(PNR_HOOKS)

# Each corner takes the kit's cells and the level's macro views of that
# corner. A level whose macros have one view for all corners leaves
# MACRO_LIBS_<corner> empty, and MACRO_LIBS serves.
proc corner_libraries {corner} {
  set macros [string trim [expr {[info exists ::env(MACRO_LIBS_$corner)] ? $::env(MACRO_LIBS_$corner) : ""}]]
  if {$macros eq ""} {
    set macros $::env(MACRO_LIBS)
  }
  return [concat $::env(LIBS_$corner) $macros]
}

proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Several modes in one session, behind the clock tree
#
# The port budgets count from the mean register arrival once a tree stands,
# which the constraints read from ::clock_tree_built. The first mode takes
# the scenes of define_corners, named by corner. Each later mode gets scenes
# named MODE_CORNER, made before its constraints are read, so that its port
# budgets find its own registers. Repair and routing also read a mode's own
# flow constraints (FLOW_SDC_MODE), which the final timing leaves out.
proc mode_sdc {mode} {
  return $::env(SDC_[string toupper $mode])
}

proc open_modes {name corners modes {flow_sdc 1}} {
  read_corners $corners
  read_db $::build/$name.odb
  set ::clock_tree_built 1
  source $::env(RC_TCL)
  set first 1
  foreach mode $modes {
    set_mode $mode
    if {!$first} {
      foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
      }
    }
    read_sdc [mode_sdc $mode]
    set extra FLOW_SDC_[string toupper $mode]
    if {$flow_sdc && [info exists ::env($extra)] && $::env($extra) ne ""} {
      read_sdc $::env($extra)
    }
    set_propagated_clock [all_clocks]
    set first 0
  }
  set_mode [lindex $modes 0]
  set_dont_use [concat $::env(DONT_USE) SDF* ICG*]
  set_layers
}

proc scene_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# Worst slack, total negative slack and failing endpoints of one scene and
# side (max for setup, min for hold), in ps
proc scene_slack {scene side} {
  tee -variable text -quiet [list report_checks -path_delay $side -scenes $scene \
    -group_path_count 100000 -format end -digits 1]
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
  return [list $worst [format %.1f $total] $failing]
}

proc report_scenes {scenes file {access w}} {
  set report [open $file $access]
  foreach scene $scenes {
    foreach side {max min} check {setup hold} {
      lassign [scene_slack $scene $side] worst total failing
      puts $report [format "%-9s %-5s  wns %8s ps  tns %10s ps  failing endpoints %d" \
        $scene $check $worst $total $failing]
    }
  }
  close $report
  puts [exec cat $file]
}

# Hold cells against the specification's budget
#
# Hold repair names every cell that it adds hold<N>, and nothing else takes
# that name, so the share can be counted at any later stage.
proc report_hold_cells {file} {
  set count 0
  set area 0.0
  set list [open [report_file hold_cells.txt] w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr count
      puts $list "[$inst getName] [$master getName]"
    }
  }
  close $list
  lassign [cell_utilization] cell_area core_area utilization
  set report [open $file a]
  puts $report [format "hold cells %d, %.1f um2, %.2f %% of cell area" $count $area \
    [expr {100.0 * $area / $cell_area}]]
  puts $report [format "cell area %.1f um2, utilization %.2f %%" $cell_area $utilization]
  close $report
}
