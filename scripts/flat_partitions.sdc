# Crossings inside the partitions, for flat timing of the top (ps)
#
# The top's constraints leave the partitions' own crossings to the partition's
# constraints, so flat timing repeats them on every instance. They follow the
# partition's functional and shift constraints.

set partitions [get_cells u_chan*]

if {$::flat_mode eq "func"} {
  foreach partition $partitions {
    set name [get_name $partition]
    set link [get_clocks clk_lnk[string range $name end end]]
    set meta_pins [get_pins $name/*.meta*/D]

    # Link to core through the frame FIFO and the synchronizers
    set_max_delay 941.18 -ignore_clock_latency -from $link -to [get_clocks clk_core]
    set_max_delay 300 -ignore_clock_latency -from $link -to $meta_pins
    set_max_delay 300 -ignore_clock_latency -from [get_clocks clk_core] -to $meta_pins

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
# bounded from its port to the synchronizer inside, with the top's and the partition's 500 ps each.
foreach index {0 1 2 3} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_lnk${index}_n]
}
