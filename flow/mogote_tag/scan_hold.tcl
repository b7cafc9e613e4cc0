# Scan inputs into the partitions, for the flow's repair only
#
# The partitions' timing views carry no scan arcs, so a path from a scan input
# port into a partition ends untimed at the partition's pin, and only flat
# timing sees its hold (grade 2 read -9.4 ps at FF from scan_in[3]). By its
# own budgets a partition meets hold when its scan input changes no earlier
# than the mean clock arrival at its registers. Each such path is held to that
# time, the early clock arrival at the partition's clk_core pin in the corners
# loaded plus the partition's own latency from its FF view, with 10 ps to
# spare, so that hold repair pads it. The stage scripts source this once
# their parasitics are in place, since the arrival must come from them.
set fast_view [lsearch -inline $::env(MACRO_LIBS_FF) *$::env(PARTITION)_FF.lib]
set stream [open $fast_view]
set view_text [read $stream]
close $stream
set view_text [string range $view_text [string first {pin("clk_core")} $view_text] end]
set fast_latency {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set pattern [format {timing_type : %s;\s*cell_rise\(\w+\) \{\s*values\("([0-9.eE+-]+)} $kind]
  if {![regexp $pattern $view_text -> value]} {
    error "no $kind on clk_core in $fast_view"
  }
  lappend fast_latency $value
}
set fast_latency [expr {([lindex $fast_latency 0] + [lindex $fast_latency 1]) / 2.0}]

set_mode shift
foreach partition [get_cells -filter "ref_name == $::env(PARTITION)" *] {
  set name [get_full_name $partition]
  set earliest [get_property [get_pins $name/clk_core] arrival_min_rise]
  set bound [expr {$earliest + $fast_latency + 10.0}]
  set_min_delay -from [get_ports scan_in*] -to [get_pins $name/scan_in*] $bound
  puts [format "scan inputs of %s held to %.1f ps (clock pin %.1f ps, partition %.1f ps)" \
    $name $bound $earliest $fast_latency]
}
set_mode [lindex $::env(MODES) 0]
