# Global placement, timed against the functional constraints

source flow/common.tcl
open_stage 4_pdn

# The scan enable gets its own tree once the chains are stitched
set_dont_touch [get_nets -of_objects [get_ports $::env(SCAN_EN_PORT)]]

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_wns
report_tns
lassign [cell_utilization] cell_area core_area utilization
puts "utilization after global placement [format %.2f $utilization] %"

write_db $build/5_gpl.odb
write_def $build/5_gpl.def
