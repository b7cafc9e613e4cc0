# Shared loading of the timing checks: one level, one corner, one mode

set figures [open $::env(CHECK_FIGURES) w]

proc figure {name value} {
  puts $::figures "figure $name $value"
}

proc note {text} {
  puts $::figures "note $text"
}

proc fail {text} {
  puts $::figures "error $text"
  close $::figures
  puts "error: $text"
  exit 1
}

proc require_file {path} {
  if {![file exists $path]} {
    fail "missing file $path"
  }
}

proc read_level {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    require_file $lef
    read_lef $lef
  }
  foreach lib $::env(CHECK_LIBS) {
    require_file $lib
    read_liberty $lib
  }
  require_file $::env(CHECK_DEF)
  read_def $::env(CHECK_DEF)
  note "layout $::env(CHECK_DEF)"
  note "corner $::env(CHECK_CORNER)"
}

# A clock port that drives registers straight from its own net has no tree
proc clock_tree_built {} {
  foreach port [get_ports $::env(CHECK_CLOCK_PORTS)] {
    set sinks [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $sinks] > 64} {
      return 0
    }
  }
  return 1
}

proc read_mode {mode} {
  set sdc $::env(CHECK_SDC_[string toupper $mode])
  require_file $sdc
  set ::clock_tree_built [clock_tree_built]
  read_sdc $sdc
  note "mode $mode, constraints $sdc"
  figure clock_tree_built_${mode}_$::env(CHECK_CORNER) $::clock_tree_built

  # Without a tree the port nets would give nanoseconds of skew, so the clocks stay ideal
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  } else {
    note "no clock tree: clock ports drive their registers directly, clocks kept ideal"
  }
  reread_parasitics
}

proc routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Parasitics: the given SPEF, else an extraction of the routed wires, else an estimate from placement.
# They are read ahead of the constraints, so that the mean clock arrival that the port budgets count
# from sees the wires, and again after them, because a load that the constraints set is timed wrongly
# until the parasitics are read anew.
set spef_files {}

proc read_parasitics {} {
  source $::env(RC_TCL)
  set spef [expr {[info exists ::env(CHECK_SPEF)] ? [string trim $::env(CHECK_SPEF)] : ""}]
  if {$spef ne ""} {
    require_file $spef
    set ::spef_files [list {} $spef]
    note "parasitics $spef"
  } elseif {[routed]} {
    set extracted $::env(CHECK_WORK)/extracted_$::env(CHECK_CORNER).spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $extracted
    set ::spef_files [list {} $extracted]
    note "parasitics extracted from the routed layout"
  } else {
    set ::estimated 1
    note "parasitics estimated from placement, no routing in the layout"
  }
  reread_parasitics
}

proc reread_parasitics {} {
  if {$::estimated} {
    estimate_parasitics -placement
    return
  }
  foreach {path file} $::spef_files {
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}

# Drivers of loaded nets that no parasitics reach. Unloaded outputs, such as a spare carry, need none.
# An estimate leaves out the nets under case analysis, such as the scan_en tree, so it is not counted.
set estimated 0

proc check_annotation {mode} {
  if {$::estimated} {
    figure unannotated_loaded_drivers_${mode}_$::env(CHECK_CORNER) 0
    return
  }
  tee -variable text -quiet {report_parasitic_annotation -report_unannotated}
  set missing 0
  foreach line [split $text \n] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr missing
      if {$missing <= 5} {
        note "no parasitics on the net of [get_full_name $pin]"
      }
    }
  }
  figure unannotated_loaded_drivers_${mode}_$::env(CHECK_CORNER) $missing
}

# Worst slack of one side (max or min) over every path group, in ps
proc worst_slack {side} {
  tee -variable text -quiet [list report_worst_slack -$side -digits 1]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    fail "no $side slack reported: [string trim $text]"
  }
  return $slack
}

# Logic cells: no macro, tap, fill or decap
proc logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![string match -nocase *DECAP* [$master getName]] && ![string match FILLER* [$master getName]]}]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc finish {} {
  close $::figures
}

# Flat netlist across the hierarchy: the top linked with every partition instance
proc read_flat {} {
  foreach lib $::env(CHECK_LIBS) {
    require_file $lib
    read_liberty $lib
  }
  foreach netlist [list $::env(FLAT_PARTITION_V) $::env(FLAT_TOP_V)] {
    require_file $netlist
    read_verilog $netlist
  }
  link_design $::env(DESIGN)
  note "netlists $::env(FLAT_TOP_V) with $::env(FLAT_PARTITION_V)"
  note "corner $::env(CHECK_CORNER)"
}

proc read_flat_mode {mode} {
  set sdc $::env(CHECK_SDC_[string toupper $mode])
  require_file $sdc
  set ::clock_tree_built [clock_tree_built]
  read_sdc $sdc
  set ::flat_mode $mode
  source scripts/flat_partitions.sdc
  note "mode $mode, constraints $sdc and scripts/flat_partitions.sdc"
  figure clock_tree_built_${mode}_$::env(CHECK_CORNER) $::clock_tree_built
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  } else {
    note "no clock tree at the top: clocks kept ideal"
  }
  reread_parasitics
  own_port_references $mode
}

# The top's port budgets count from the mean clock arrival at the top's own registers. In a flat
# netlist the partitions' registers outnumber the top's and pull that mean early, so every budget
# with a reference pin is set again from the top's own register nearest their mean, or from the
# clock at the port where the top has no register of that clock.
proc own_port_references {mode} {
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
    set name [get_full_name $pin]
    if {[string match u_chan* $name]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    dict lappend arrivals [get_name $clocks] [list $name $arrival]
  }

  set references [dict create]
  dict for {clock entries} $arrivals {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $entries]}]
    set nearest [lindex [lsort -real -index 0 [lmap entry $entries {
      list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0]
    }]] 0 1]
    dict set references $clock $nearest
    note "flat $mode: $clock budgets from $nearest, mean [format %.1f $mean] ps over [llength $entries] own registers"
  }

  # The session's constraints as written back, with the reference pins replaced
  set written $::env(CHECK_WORK)/flat_${mode}_$::env(CHECK_CORNER).sdc
  write_sdc $written
  set file [open $written]
  set lines [split [read $file] "\n"]
  close $file
  set pattern {^(set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*) -reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports \{[^\}]+\}\])$}
  set changed {}
  foreach line $lines {
    if {![string match "set_*put_delay *-reference_pin *" $line]} {
      continue
    }
    if {![regexp $pattern $line -> command direction clock ports]} {
      fail "unparsed line in the written constraints: $line"
    }
    lappend changed [list $direction $clock $ports $command]
  }
  foreach entry $changed {
    lassign $entry direction clock ports
    unset_${direction}_delay -clock [get_clocks $clock] [eval list $ports]
  }
  foreach entry $changed {
    lassign $entry direction clock ports command
    if {[dict exists $references $clock]} {
      eval "$command -reference_pin \[get_pins \{[dict get $references $clock]\}\] $ports"
    } else {
      eval "$command $ports"
    }
  }
  note "flat $mode: [llength $changed] port budgets set again"
}

proc read_flat_parasitics {} {
  require_file $::env(FLAT_TOP_SPEF)
  require_file $::env(FLAT_PARTITION_SPEF)
  set ::spef_files [list {} $::env(FLAT_TOP_SPEF)]
  foreach instance $::env(FLAT_PARTITIONS) {
    lappend ::spef_files $instance $::env(FLAT_PARTITION_SPEF)
  }
  reread_parasitics
  note "parasitics $::env(FLAT_TOP_SPEF), and $::env(FLAT_PARTITION_SPEF) in each of $::env(FLAT_PARTITIONS)"
}
