# Parasitics of one level for flat timing, from its layout

source scripts/check_common.tcl
read_level
read_parasitics
if {[routed]} {
  file copy -force $::env(CHECK_WORK)/extracted_$::env(CHECK_CORNER).spef $::env(PARASITICS_OUT)
} else {
  estimate_parasitics -placement -spef_file $::env(PARASITICS_OUT)
}
figure parasitics_written 1
finish
