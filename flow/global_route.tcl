# Global route, and repair on the routed estimates

source flow/corners.tcl
open_modes 9_repair $::env(REPAIR_CORNERS) $::env(MODES)
estimate_like_extraction $::env(RCX_RULES)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_ADJUSTMENT)
global_route -congestion_report_file [report_file congestion.rpt] -verbose

estimate_parasitics -global_routing
report_scenes [scene_names] [report_file grt_timing_before.txt]

# Repair only where the routes took slack away. The routes of the touched
# nets are redone at the end of the incremental session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_incremental.rpt]
global_connect

estimate_parasitics -global_routing
report_scenes [scene_names] [report_file grt_timing.txt]
foreach scene [scene_names] {
  set paths [report_file grt_paths_$scene.txt]
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end > $paths
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $paths
  report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1 >> $paths
}
report_hold_cells [report_file grt_timing.txt]
puts [exec tail -2 [report_file grt_timing.txt]]
report_clock_latency -digits 1 > [report_file grt_clocks.txt]

save_stage 10_grt
