# Top level, speed grade 2, functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 885.82 [get_ports clk_core]

# clk_cfg is clk_core divided by two outside the block and phase aligned with it. It is created as a
# clock of its own at exactly twice the period, with its rising edge on a clk_core rising edge, so
# paths between the two are timed as synchronous. A generated clock would need a divider inside the
# block to trace back to clk_core, and there is none.
create_clock -name clk_cfg -period 1771.64 -waveform {0 885.82} [get_ports clk_cfg]

foreach index {0 1 2 3} {
  create_clock -name clk_lnk$index -period 941.18 [get_ports clk_lnk$index]
}

set_clock_uncertainty -setup 26.58 [get_clocks clk_core]
set_clock_uncertainty -setup 53.15 [get_clocks clk_cfg]
set_clock_uncertainty -setup 28.24 [get_clocks clk_lnk*]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it gets 10% each way at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Scan held off
# scan_en and the chain inputs are held low in functional mode. The paths along the chains stay timed
# on the functional clocks, which lets hold repair see them, and the shift mode times the chain ports.
set_case_analysis 0 [get_ports {scan_en scan_in*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_cfg clk_lnk*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the top's own registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# Host AXI4 write master, clk_core
# The host bridge sits across the die, so 612 ps of each period is outside, as at grade 1, since a
# faster clock does not shorten it. Its inputs can change as
# early as 40 ps after the edge, which leaves little room for hold buffers before setup fails.
set host_inputs [get_ports -filter "direction == input" m_axi_*]
set host_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 612 $host_inputs
set_input_delay {*}$core -min 40 $host_inputs
set_output_delay {*}$core -max 612 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# Trigger inputs, clk_core
set_input_delay {*}$core -max 443 [get_ports trig_in*]
set_input_delay {*}$core -min 0 [get_ports trig_in*]

# AXI4-Lite slave and interrupt, clk_cfg
set register_inputs [get_ports -filter "direction == input" s_axil_*]
set register_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$cfg -max 706 $register_inputs
set_input_delay {*}$cfg -min 0 $register_inputs
set_output_delay {*}$cfg -max 706 $register_outputs
set_output_delay {*}$cfg -min 0 $register_outputs

# PCS links, one clock each
# The link logic is all inside the partitions, so each link clock has no register of the top's own and
# its budgets count from the clock's edge at the port.
foreach index {0 1 2 3} {
  set link [at_mean_arrival clk_lnk$index]
  set pcs_inputs [get_ports "pcs${index}_rx_data* pcs${index}_rx_check* pcs${index}_rx_valid"]
  set_input_delay {*}$link -max 424 $pcs_inputs
  set_input_delay {*}$link -min 0 $pcs_inputs
  set_output_delay {*}$link -max 424 [get_ports pcs${index}_xoff]
  set_output_delay {*}$link -min 0 [get_ports pcs${index}_xoff]
}

# Resets
# All resets are asynchronous at the pins. rst_core_n and rst_cfg_n enter the top's synchronizers, and
# each rst_lnkN_n goes to its partition, which synchronizes it within another 470 ps. Each bound is half
# a link period, rounded down. No clock launches them, so there is no hold to check.
set_max_delay 470 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_max_delay 470 -ignore_clock_latency -from [get_ports rst_lnk*_n] -to [get_pins */rst_lnk_n]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_lnk*_n}]

# rst_cfg_n also takes s_axil_bvalid and s_axil_rvalid low through a gate, ahead of its synchronizer,
# since the AXI4-Lite slave must drive them low while its reset is low. That path has no clock.
set_false_path -from [get_ports rst_cfg_n] -to [get_ports {s_axil_bvalid s_axil_rvalid}]

# Scan outputs
# The chain ends carry no data in functional mode, and the shift mode gives them their real budget.
# Here they get the same 7,000 ps that shift leaves inside the block (10,000 ps less 3,000 outside),
# so that no output is left untimed. One core period was too short for a chain end that crosses the
# die, and nothing samples these outputs at that rate. Until the chains
# are stitched the outputs are tied low and no register reaches them.
set chain_ends [get_pins -quiet [get_fanin -to [get_ports scan_out*] -flat -startpoints_only] -filter "is_register_clock"]
if {[llength $chain_ends]} {
  set_max_delay 7000 -ignore_clock_latency -to [get_ports scan_out*]
}
