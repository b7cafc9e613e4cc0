# Synthesis of one level at the slow corner

set build $::env(BUILD)
set design $::env(DESIGN)

set_thread_count $::env(THREADS)

# Libraries, the first Vt first, then the macros
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Registers stay as written, so that equivalence and the RTL checks can pair
# them by name, and none holds its complement: the scan swap needs DFFHQN
# flops with their true value.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A constant output gets a tie cell of its own, which the scan stitch replaces
set_tie_cells -low $::env(TIE_LOW) -high $::env(TIE_HIGH) -per_port

# Sources
#
# The level is flattened. A partition is synthesized as its own top, and the
# top keeps the partition as a black box, since it is hardened apart.
foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(RTL_FILES)
link_design
# The constraints source the sign-off helper for their port budgets
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FUNC)

synthesize -stages $build/stages

# Reports
report_results > $build/reports/synth_results.txt
report_cell_usage > $build/reports/synth_cells.txt
report_estimate -path_count 10 > $build/reports/synth_estimate.txt
foreach clock $::env(CLOCKS) {
  report_checks -to [get_clocks $clock] -path_count 1 -format full >> $build/reports/synth_timing.txt
  report_checks -to [get_clocks $clock] -path_count 20 -format end >> $build/reports/synth_timing.txt
}
report_wns >> $build/reports/synth_timing.txt
report_tns >> $build/reports/synth_timing.txt
report_results

write_netlist $build/1_synth.v
