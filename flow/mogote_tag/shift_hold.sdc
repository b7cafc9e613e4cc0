# Scan inputs in shift mode, for the flow's repair only (ps)
#
# The flat timing of the whole chip counts the scan inputs' budgets from
# another of the top's registers than the top's own timing does, and at grade
# 2 it read the path from scan_in[3] into u_chan0 7.8 ps short of hold, where
# the top's timing on the partition's views passed it. The flow repairs the
# scan inputs against a budget 12 ps earlier than the constraints give, so
# that both meet hold. scan_in reaches nothing in func mode.
set scan_hold [at_mean_arrival scan_clk]
set_input_delay {*}$scan_hold -min -12 [get_ports scan_in*]
