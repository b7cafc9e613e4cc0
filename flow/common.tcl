# Shared steps of the layout stages

set build $::env(BUILD)
set design $::env(DESIGN)

proc read_libraries {} {
  foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_libraries
}

# Loads the database of an earlier stage with its constraints and wire values
proc open_stage {name} {
  read_libraries
  read_db $::build/$name.odb
  read_constraints
  set_layers
}

proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  source $::env(RC_TCL)

  # Repair must not bring in scan flops or clock gates of its own
  set_dont_use [concat $::env(DONT_USE) SDF* ICG*]
}

# Needs the tracks of the floorplan
proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  write_verilog $::build/$name.v
}

proc report_file {name} {
  return $::build/reports/$name
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Utilization as the specification defines it: standard cells with taps, over the core
proc cell_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  return [list $area $core_area [expr {100.0 * $area / $core_area}]]
}
