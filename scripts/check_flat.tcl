# Flat timing of the top with its partitions: setup at the slow corner, hold at the others

source scripts/check_common.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
read_flat
read_flat_parasitics
read_flat_mode $mode
check_annotation $mode

if {$corner eq "SS"} {
  figure setup_wns_ps_${mode}_$corner [worst_slack max]
  report_checks -path_delay max -group_path_count 5 -format end > $::env(CHECK_WORK)/flat_${mode}_$corner.paths
} else {
  figure hold_wns_ps_${mode}_$corner [worst_slack min]
  report_checks -path_delay min -group_path_count 5 -format end > $::env(CHECK_WORK)/flat_${mode}_$corner.paths
}
report_checks -path_delay [expr {$corner eq "SS" ? "max" : "min"}] -fields {slew cap} \
  >> $::env(CHECK_WORK)/flat_${mode}_$corner.paths
finish
