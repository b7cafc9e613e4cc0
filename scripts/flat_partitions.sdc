# Crossings inside the partitions, for flat timing of the top (ps)
#
# The top's constraints leave the partitions' own crossings to the partition's
# constraints, so flat timing repeats them on every instance. They follow the
# partition's functional and shift constraints, and each bound is read from
# them, so that a grade's top is timed with its grade's partition bounds.

set partitions [get_cells u_chan*]
set partition_sdc $::env(CHECK_PARTITION_SDC_[string toupper $::flat_mode])
set top_sdc $::env(CHECK_SDC_[string toupper $::flat_mode])

# The delay of the one bound in an SDC that matches the pattern
proc sdc_bound {path pattern} {
  require_file $path
  set stream [open $path]
  set text [read $stream]
  close $stream
  set found [regexp -all -inline -line "^\\s*set_max_delay (\[0-9.\]+) -ignore_clock_latency $pattern\\s*$" $text]
  if {[llength $found] != 2} {
    fail "[expr {[llength $found] / 2}] bounds -ignore_clock_latency $pattern in $path, one expected"
  }
  return [lindex $found 1]
}

if {$::flat_mode eq "func"} {
  set link_core [sdc_bound $partition_sdc {-from \[get_clocks clk_lnk\] -to \[get_clocks clk_core\]}]
  set link_meta [sdc_bound $partition_sdc {-from \[get_clocks clk_lnk\] -to \[get_pins \*\.meta\*/D\]}]
  set core_meta [sdc_bound $partition_sdc {-from \[get_clocks clk_core\] -to \[get_pins \*\.meta\*/D\]}]
  note "flat func: from $partition_sdc, link to core $link_core ps, to the first stages $link_meta and $core_meta ps"

  foreach partition $partitions {
    set name [get_name $partition]
    set link [get_clocks clk_lnk[string range $name end end]]
    set meta_pins [get_pins $name/*.meta*/D]

    # Link to core through the frame FIFO and the synchronizers
    set_max_delay $link_core -ignore_clock_latency -from $link -to [get_clocks clk_core]
    set_max_delay $link_meta -ignore_clock_latency -from $link -to $meta_pins
    set_max_delay $core_meta -ignore_clock_latency -from [get_clocks clk_core] -to $meta_pins

    # Asynchronous clocks have no hold relation
    set_false_path -hold -from $link -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to $link
  }
}

if {$::flat_mode eq "shift"} {
  # Between the link trees and the core tree scan_en selects the scan input, as in the partition's
  # shift constraints, so the hold check at the functional D pin goes
  set core_tree [get_fanout -from [get_ports clk_core] -flat -only_cells]
  set core_clock_pins [get_pins -of_objects $core_tree -filter "is_register_clock"]
  set core_data_pins [get_pins -of_objects $core_tree -filter "lib_pin_name == D"]
  foreach index {0 1 2 3} {
    set link_tree [get_fanout -from [get_ports clk_lnk$index] -flat -only_cells]
    set_false_path -hold -from [get_pins -of_objects $link_tree -filter "is_register_clock"] -to $core_data_pins
    set_false_path -hold -from $core_clock_pins -to [get_pins -of_objects $link_tree -filter "lib_pin_name == D"]
  }
}

# Link resets
# The top's bound ends at the partition pin, which a flat netlist does not hold, so each reset is
# bounded from its port to the synchronizer inside, with the top's and the partition's bounds added.
set top_reset [sdc_bound $top_sdc {-from \[get_ports rst_lnk\*_n\] -to \[get_pins \*/rst_lnk_n\]}]
set partition_reset [sdc_bound $partition_sdc {-from \[get_ports rst_lnk_n\]}]
set link_reset [expr {$top_reset + $partition_reset}]
note "flat $::flat_mode: link resets bounded at $top_reset + $partition_reset = $link_reset ps"
foreach index {0 1 2 3} {
  set_max_delay $link_reset -ignore_clock_latency -from [get_ports rst_lnk${index}_n]
}
