# Channel partition, speed grade 2, functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 885.82 [get_ports clk_core]
create_clock -name clk_lnk -period 941.18 [get_ports clk_lnk]

set_clock_uncertainty -setup 26.58 [get_clocks clk_core]
set_clock_uncertainty -setup 28.24 [get_clocks clk_lnk]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_lnk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan held off
# scan_en and the chain inputs are held low in functional mode. The paths along the chains stay timed
# on the functional clocks, which lets hold repair see them, and the shift mode times the chain ports.
set_case_analysis 0 [get_ports {scan_en scan_in*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_lnk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Core budgets count from the mean clock arrival at the partition's own registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# PCS, clk_lnk
# The PCS budgets count from the clock at the partition's own clk_lnk pin, with no reference pin. The
# top routes clk_lnk and the PCS wires to this pin without a register of its own between, so its edge
# here is the one the PCS data are launched against. Hold repair here then delays the inputs by the
# link tree's latency.
set pcs_inputs [get_ports {pcs_rx_data* pcs_rx_check* pcs_rx_valid}]
set_input_delay -clock clk_lnk -max 424 $pcs_inputs
set_input_delay -clock clk_lnk -min 0 $pcs_inputs
set_output_delay -clock clk_lnk -max 424 [get_ports pcs_xoff]
set_output_delay -clock clk_lnk -min 0 [get_ports pcs_xoff]

# Records, events and status to the top, clk_core
# The period splits as at grade 1, scaled to 885.82 ps: 282.35 ps inside the partition, 508.2 ps at
# the top with its setup, 26.58 ps of uncertainty and 68.65 ps kept back for OCV and the difference
# between the two trees. The outside share is therefore 885.82 - 26.58 - 282.35 = 576.89 ps.
set top_outputs [get_ports {rec_valid rec_data* rec_len* ev_* sts_*}]
set_output_delay {*}$core -max 576.89 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# Configuration and core reset from the top, clk_core
# Both are launched by top registers and split the period like the outputs. rst_core_n is already
# synchronized by the top.
set top_inputs [get_ports {cfg_* rst_core_n}]
set_input_delay {*}$core -max 576.89 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs

# rec_ready drives the output register's enable directly. The partition keeps 470.58 ps for it with
# setup, which leaves 885.82 - 26.58 - 470.58 = 388.66 ps outside.
set_input_delay {*}$core -max 388.66 [get_ports rec_ready]
set_input_delay {*}$core -min 0 [get_ports rec_ready]

# Link reset
# rst_lnk_n is asynchronous and goes straight to the link reset synchronizer. Half a link period bounds
# the wire to its first stage, and the top takes the other half. No clock launches it, so there is no
# hold to check.
set_max_delay 470 -ignore_clock_latency -from [get_ports rst_lnk_n]
set_false_path -hold -from [get_ports rst_lnk_n]

# Crossings between clk_lnk and clk_core
# Every such path ends at the frame FIFO's read side or at a sync_2ff first stage (the meta flop).
# Synchronizer inputs get 282 ps, so the bits of a Gray pointer land within 282 ps plus 80 ps of clock
# skew on each side, under the 442 ps bus skew limit. A FIFO word is written a link cycle before its
# pointer moves and read two core cycles after the pointer crosses at the earliest, so one core period
# bounds the read paths with room to spare.
set_max_delay 885.82 -ignore_clock_latency -from [get_clocks clk_lnk] -to [get_clocks clk_core]
set_max_delay 282 -ignore_clock_latency -from [get_clocks clk_lnk] -to [get_pins *.meta*/D]
set_max_delay 282 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins *.meta*/D]

# The two clocks are asynchronous, so a hold check between them has no fixed edge to measure from.
set_false_path -hold -from [get_clocks clk_lnk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_lnk]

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
