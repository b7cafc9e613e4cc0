# Abstract of a placed level for its parent: LEF, or Liberty at one corner

source flow/common.tcl

# One corner a session, so that no view takes another corner's delays
set corner_libs [dict create SS $::env(LIBS_SS) TT $::env(LIBS_TT) FF $::env(LIBS_FF)]

if {$::env(VIEW) eq "lef"} {
  read_db $build/7_dpl.odb
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
} else {
  set corner $::env(CORNER)
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_db $build/7_dpl.odb
  read_sdc $build/abstract.sdc
  source $::env(RC_TCL)
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
}
