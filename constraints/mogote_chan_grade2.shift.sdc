# Channel partition, speed grade 2, scan shift mode (ps, fF)

# Clock
# The tester drives one clock on both clock ports.
create_clock -name scan_clk -period 10000 [get_ports {clk_lnk clk_core}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift
# scan_en stays high for the whole shift, which the scan shift simulation asserts.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_lnk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the partition's own registers
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Every data port gets 30% of the scan period outside the partition
set data_inputs [get_ports [all_inputs -no_clocks] -filter "name != rst_lnk_n && name != scan_en"]
set_input_delay {*}$scan -max 3000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 3000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# Link reset
# rst_lnk_n is asynchronous in shift too, and is bounded as in functional mode. No clock launches it,
# so there is no hold to check.
set_max_delay 470 -ignore_clock_latency -from [get_ports rst_lnk_n]
set_false_path -hold -from [get_ports rst_lnk_n]

# Paths between the trees
# scan_clk reaches the link and core registers through trees of different depth, so the functional
# paths between them (FIFO words, pointer, toggle and reset synchronizers) become hold checks of one
# clock with up to 245 ps of capture skew. Chains stay within one tree, and scan_en selects the scan
# input at every flop while it shifts, so we remove the hold check at the functional D pin of those
# paths. The timer keeps the D pin checks of a scan flop whatever scan_en holds, so every register of
# the other tree is named.
set link_tree [get_fanout -from [get_ports clk_lnk] -flat -only_cells]
set core_tree [get_fanout -from [get_ports clk_core] -flat -only_cells]
set link_clock_pins [get_pins -of_objects $link_tree -filter "is_register_clock"]
set core_clock_pins [get_pins -of_objects $core_tree -filter "is_register_clock"]
set link_data_pins [get_pins -of_objects $link_tree -filter "lib_pin_name == D"]
set core_data_pins [get_pins -of_objects $core_tree -filter "lib_pin_name == D"]
set_false_path -hold -from $link_clock_pins -to $core_data_pins
set_false_path -hold -from $core_clock_pins -to $link_data_pins
