# Views of the routed level for its parent: LEF, or Liberty at one corner

source flow/corners.tcl

if {$::env(VIEW) eq "lef"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
} else {
  # One corner a session, so that no view takes another corner's delays. The
  # constraints have no set_driving_cell, which would be counted into every
  # arc of the view.
  set corner $::env(CORNER)
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_db $build/final.odb
  read_spef $build/final.spef
  set ::clock_tree_built 1
  read_sdc $build/views.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
}
