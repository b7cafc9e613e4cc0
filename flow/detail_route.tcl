# Detailed route on the global routes

source flow/corners.tcl
open_modes 10_grt $::env(REPAIR_CORNERS) $::env(MODES)

detailed_route -output_drc [report_file drt_violations.rpt] -droute_end_iter $::env(DRT_END_ITER) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(DRT_SEED) -verbose 1

set violations [route_violations]
set faults [wiring_faults]
set report [open [report_file drt_summary.txt] w]
puts $report "router violations $violations, wiring faults $faults"
close $report
puts [exec cat [report_file drt_summary.txt]]
if {$violations > 0 || $faults > 0} {
  error "detailed routing left $violations violations and $faults wiring faults"
}

save_stage 11_drt
