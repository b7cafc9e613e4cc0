# Clock tree

source flow/corners.tcl
open_stage 7_dpl

# Clock wires are estimated on the layer that the router gives the trunks,
# since the default estimate is nearly three times M5's resistance.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}[clock_tree_options]

detailed_placement
global_connect
check_placement -verbose -report_file_name [report_file cts_placement.rpt]

# Tree figures at the slow corner, against the ideal-clock constraints
estimate_parasitics -placement
report_clock_latency -digits 1 > [report_file cts_latency.txt]
report_clock_skew -digits 1 >> [report_file cts_latency.txt]

# Clock buffers by the tree builder's names
set tree_cells 0
set tree_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_cells
    set master [$inst getMaster]
    set tree_area [expr {$tree_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set report [open [report_file cts_latency.txt] a]
puts $report [format "clock tree %d buffers, %.1f um2" $tree_cells $tree_area]
close $report
puts [exec cat [report_file cts_latency.txt]]

save_stage 8_cts
