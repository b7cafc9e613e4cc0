# Top level, speed grade 2, scan shift mode (ps, fF)

# Clock
# The tester drives one clock on every clock port.
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_cfg clk_lnk0 clk_lnk1 clk_lnk2 clk_lnk3}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it gets 10% each way at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Shift
# scan_en stays high for the whole shift, which the scan shift simulation asserts.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_cfg clk_lnk*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the top's own registers
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Every data port gets 30% of the scan period outside the block
set data_inputs [get_ports [all_inputs -no_clocks] -filter "name !~ rst_* && name != scan_en && name !~ pcs*"]
set data_outputs [all_outputs]
set_input_delay {*}$scan -max 3000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 3000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs

# PCS inputs
# Their registers are the partitions' link registers, which clk_lnkN reaches
# by wire at the top, earlier than the mean of the top's own registers. So
# these budgets count from the clock at the port. An input's latest change
# also lies 3 ns after the latest mean of the loaded corners, rounded up to
# the picosecond, so its window is the wider of the two, from the edge at the
# port and from the mean. The PCS outputs are held high through the shift,
# and count from the mean with the other outputs.
set pcs_inputs [get_ports {pcs*_rx_data* pcs*_rx_check* pcs*_rx_valid}]
if {[catch {mean_clock_arrival scan_clk} scan_lead]} {
  # Several corners loaded: the latest of their means
  set scan_lead 0.0
  set scan_means 0
  foreach scene [sta::scenes] {
    if {![catch {mean_clock_arrival scan_clk [$scene name]} mean]} {
      set scan_lead [expr {max($scan_lead, $mean)}]
      incr scan_means
    }
  }
  if {$scan_means == 0} {
    error "no mean arrival of scan_clk in any loaded corner"
  }
}
set_input_delay -clock scan_clk -max [expr {3000 + ceil($scan_lead)}] $pcs_inputs
set_input_delay -clock scan_clk -min 0 $pcs_inputs

# Resets
# The resets stay asynchronous in shift and are bounded as in functional mode. No clock launches them,
# so there is no hold to check.
set_max_delay 470 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_max_delay 470 -ignore_clock_latency -from [get_ports rst_lnk*_n] -to [get_pins */rst_lnk_n]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_lnk*_n}]

# rst_cfg_n also takes s_axil_bvalid and s_axil_rvalid low through a gate, ahead of its synchronizer,
# since the AXI4-Lite slave must drive them low while its reset is low. That path has no clock.
set_false_path -from [get_ports rst_cfg_n] -to [get_ports {s_axil_bvalid s_axil_rvalid}]
