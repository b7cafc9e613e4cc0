# Hand-off views read back, one session of one kind: link, full, model or layout

source scripts/check_common.tcl
set session $::env(HANDOFF_SESSION)
set design $::env(DESIGN)
set handoff $::env(HANDOFF)
set corner $::env(CHECK_CORNER)

proc view {name} {
  set path $::handoff/$name
  require_file $path
  return $path
}

proc partition_view {name} {
  set path $::env(HANDOFF_PARTITION)/$name
  require_file $path
  return $path
}

proc read_corner_libraries {} {
  foreach lib $::env(CHECK_LIBS) {
    require_file $lib
    read_liberty $lib
  }
}

# Instances whose cell no library read here defines. Fill and tap cells have
# no timing view and no connection, so they count only in the layout session.
proc unresolved_instances {} {
  set references [dict create]
  foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_hierarchical]} {
      dict lappend references [get_property $inst ref_name] $inst
    }
  }
  set missing 0
  set physical {}
  dict for {reference instances} $references {
    if {[llength [get_lib_cells -quiet */$reference]]} {
      continue
    }
    if {![llength [get_pins -quiet -of_objects $instances]]} {
      lappend physical $reference
      continue
    }
    incr missing [llength $instances]
    note "no library cell $reference for [llength $instances] instances, such as [get_full_name [lindex $instances 0]]"
  }
  note "physical cells without timing views: [join [lsort $physical] {, }]"
  return $missing
}

# Port budgets for the comparison of the Liberty with the netlist
#
# Both sessions read the level's functional constraints with the budgets
# counted from the clock edge at the port, as a parent times the block, and
# without the driving cells, which the views leave out. The bounds that end at
# pins inside the level name nothing in the Liberty model, so they go too.
proc read_compare_constraints {} {
  set source [open [view $::design.func.sdc]]
  set written $::env(CHECK_WORK)/compare.sdc
  set target [open $written w]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell} $line] || [regexp {^\s*set_max_delay .*-to \[get_pins} $line]} {
      continue
    }
    # A Liberty arc holds the clock's insertion inside the block and cannot
    # leave it out, so a bound that ignores clock latency is compared with it
    if {[regexp {^\s*set_max_delay .*-ignore_clock_latency} $line]} {
      regsub { -ignore_clock_latency} $line {} line
    }
    puts $target $line
  }
  close $source
  close $target
  set ::clock_tree_built 0
  read_sdc $written
  set_propagated_clock [all_clocks]
  note "constraints $written: the level's functional budgets from the clock at the port"
}

# Worst slack of the paths from an input port or to an output port, in ps, or
# "none" where the constraints time no path there (a false path, or a port
# without a budget in this mode), which the comparison requires of both views
proc port_slack {port side} {
  set ports [get_ports -quiet $port]
  if {[llength $ports] != 1} {
    fail "no port $port"
  }
  set key [expr {[get_property $ports direction] eq "input" ? "-from" : "-to"}]
  tee -variable text -quiet [list report_checks $key $ports -path_delay $side -format end \
    -group_path_count 100000 -digits 2]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    if {[regexp {VIOLATED|MET|slack} $text]} {
      fail "unparsed report at port $port ($side): [string range $text 0 200]"
    }
    return none
  }
  return $worst
}

proc port_slacks {} {
  set slacks [dict create]
  foreach port $::env(HANDOFF_PORTS) {
    foreach side {max min} check {setup hold} {
      dict set slacks [list $check $port] [port_slack $port $side]
    }
  }
  return $slacks
}

# Wrapper around the Liberty cell, with the level's ports under their own names
proc write_wrapper {netlist path} {
  set stream [open $netlist]
  set declarations {}
  set names {}
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[regexp "^module $::design\\M" $line]} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z_])} $line] && [llength $names]} {
      break
    }
  }
  close $stream
  if {![llength $names]} {
    fail "no port declarations of module $::design in $netlist"
  }
  set stream [open $path w]
  puts $stream "module handoff_wrapper ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $::design u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $stream "endmodule"
  close $stream
  return [llength $names]
}

switch $session {
  link {
    # The netlist with the Liberty views of the level's macros, its parasitics and one mode
    set mode $::env(CHECK_MODE)
    read_corner_libraries
    if {$::env(PARTITION) ne ""} {
      read_liberty [partition_view $::env(PARTITION)_$corner.lib]
    }
    read_verilog [view $design.v]
    if {![link_design $design]} {
      fail "the netlist does not link"
    }
    figure link_unresolved_${mode}_$corner [unresolved_instances]

    set ::spef_files [list {} [view $design.spef]]
    reread_parasitics
    set sdc [view $design.$mode.sdc]
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
      note "reading $sdc: $message"
      figure constraints_read_${mode}_$corner 0
    } else {
      figure constraints_read_${mode}_$corner 1
    }
    set_propagated_clock [all_clocks]
    reread_parasitics
    check_annotation $mode
    note "worst setup slack [worst_slack max] ps, hold [worst_slack min] ps ($mode, $corner, views of the macros)"

    # Crossings between the two related clocks, which bound their misalignment at the pins
    if {$mode eq "func" && [llength [get_clocks -quiet clk_cfg]]} {
      foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
        foreach side {max min} check {setup hold} {
          tee -variable text -quiet [list report_checks -from [get_clocks $from] -to [get_clocks $to] \
            -path_delay $side -format end -digits 1]
          if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
            set slack "none"
          }
          note "worst $check slack from $from to $to: $slack ps ($corner)"
        }
      }
    }

    # Paths that start or end at a macro with a typical view only
    foreach macro $::env(HANDOFF_TYPICAL_MACROS) {
      set pins [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name == $macro"]]
      if {![llength $pins]} {
        continue
      }
      foreach side {max min} check {setup hold} {
        set worst ""
        foreach key {-from -to} {
          tee -variable text -quiet [list report_checks $key $pins -path_delay $side -format end -digits 1]
          if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
          }
        }
        note "worst $check slack of paths to and from $macro: $worst ps ($mode, $corner, an estimate)"
      }
    }
  }

  full {
    # The whole netlist with parasitics: the top flat with its partitions, the partition alone
    read_corner_libraries
    read_verilog [view $design.v]
    set ::spef_files [list {} [view $design.spef]]
    if {$::env(PARTITION) ne ""} {
      read_verilog [partition_view $::env(PARTITION).v]
      foreach instance $::env(HANDOFF_INSTANCES) {
        lappend ::spef_files $instance [partition_view $::env(PARTITION).spef]
      }
    }
    if {![link_design $design]} {
      fail "the netlist does not link"
    }
    if {[set missing [unresolved_instances]]} {
      fail "$missing instances without a library cell"
    }
    reread_parasitics
    read_compare_constraints
    reread_parasitics
    check_annotation full
    set slacks [port_slacks]
    set stream [open $::env(HANDOFF_FULL_SLACKS) w]
    dict for {key slack} $slacks {
      puts $stream "$key $slack"
    }
    close $stream
    note "port slacks of the netlist written to $::env(HANDOFF_FULL_SLACKS)"
  }

  model {
    # The level's Liberty alone, in a wrapper, against the full netlist's slacks
    set wrapper $::env(CHECK_WORK)/wrapper.v
    read_corner_libraries
    read_liberty [view ${design}_$corner.lib]
    note "ports in the wrapper: [write_wrapper [view $design.v] $wrapper]"
    read_verilog $wrapper
    if {![link_design -no_black_boxes handoff_wrapper]} {
      fail "the wrapper does not link against the Liberty view"
    }
    read_compare_constraints

    # The derates stay. The model's checks carry them already, but its delay
    # arcs do not, so a parent must derate the block's cell as the level does.
    set slacks [port_slacks]

    require_file $::env(HANDOFF_FULL_SLACKS)
    set stream [open $::env(HANDOFF_FULL_SLACKS)]
    set full [dict create]
    foreach line [split [read $stream] \n] {
      if {[llength $line] == 3} {
        dict set full [lrange $line 0 1] [lindex $line 2]
      }
    }
    close $stream
    set compared 0
    set untimed {}
    dict for {key slack} $slacks {
      if {![dict exists $full $key]} {
        fail "no slack of the netlist for $key"
      }
      lassign $key check port
      set netlist [dict get $full $key]
      note "$check $port $corner: Liberty $slack ps, netlist $netlist ps"
      if {$slack eq "none" && $netlist eq "none"} {
        lappend untimed "$check $port"
      } elseif {$slack eq "none" || $netlist eq "none"} {
        figure port_path_mismatch_${check}_${port}_$corner 1
      } else {
        figure port_slack_diff_ps_${check}_${port}_$corner [format %.2f [expr {$slack - $netlist}]]
        incr compared
      }
    }
    note "untimed in both, by the constraints: [expr {[llength $untimed] ? [join $untimed {, }] : {none}}]"
    figure port_slacks_compared_$corner $compared
  }

  layout {
    # Technology, cells and macros, then the netlist linked against them, then the level's own LEF
    read_lef $::env(TECH_LEF)
    set lefs [concat $::env(CELL_LEFS) $::env(HANDOFF_MACRO_LEFS)]
    if {$::env(PARTITION) ne ""} {
      lappend lefs [partition_view $::env(PARTITION).lef]
    }
    foreach lef $lefs {
      require_file $lef
      read_lef $lef
    }
    read_verilog [view $design.v]
    if {[catch {link_design $design} message]} {
      note "link: $message"
      figure layout_unresolved 1
    } else {
      figure layout_unresolved 0
    }
    set block [ord::get_db_block]
    set ports [lsort [lmap term [$block getBTerms] {$term getName}]]
    note "netlist ports [llength $ports], instances [llength [$block getInsts]]"

    read_lef [view $design.lef]
    set master ""
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        if {[$candidate getName] eq $design} {
          set master $candidate
        }
      }
    }
    if {$master eq ""} {
      fail "no macro $design in [view $design.lef]"
    }
    figure lef_class_block [expr {[$master getType] eq "BLOCK"}]
    note [format "LEF size %.3f x %.3f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]

    set signal {}
    set supplies {}
    set bare 0
    set layers [dict create]
    foreach term [$master getMTerms] {
      set shapes 0
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          incr shapes
          dict incr layers "[$term getSigType] [[$box getTechLayer] getName]"
        }
      }
      if {!$shapes} {
        incr bare
      }
      if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies "[$term getName] [$term getSigType]"
      } else {
        lappend signal [$term getName]
      }
    }
    dict for {key count} $layers {
      note "pin shapes on $key: $count"
    }
    set signal [lsort $signal]
    set missing [lmap port $ports {expr {$port in $signal ? [continue] : $port}}]
    set extra [lmap pin $signal {expr {$pin in $ports ? [continue] : $pin}}]
    foreach name [lrange [concat $missing $extra] 0 4] {
      note "port $name is in only one of the netlist and the LEF"
    }
    figure lef_pins_missing [llength $missing]
    figure lef_pins_extra [llength $extra]
    figure lef_pins_without_shapes $bare
    note "supply pins: $supplies"
    figure lef_power_pins [llength [lsearch -all $supplies "* POWER"]]
    figure lef_ground_pins [llength [lsearch -all $supplies "* GROUND"]]

    set obstructed {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $obstructed} {
        lappend obstructed $layer
      }
    }
    note "obstructions on [join $obstructed {, }]"
    figure lef_obstruction_layers [llength $obstructed]
  }

  default {
    fail "unknown session $session"
  }
}
finish
