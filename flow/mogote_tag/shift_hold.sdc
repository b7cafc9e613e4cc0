# Scan inputs in shift mode, for the flow's repair only (ps)
#
# Flat timing of the whole chip counts the scan inputs' budgets from another
# of the top's registers than the top's own timing does, up to 20 ps earlier
# at grade 2. The flow repairs the scan inputs into the top's registers
# against a budget 12 ps earlier than the constraints give, so that both
# meet hold. Their paths into the partitions are held by scan_hold.tcl.
# scan_in reaches nothing in func mode.
set scan_hold [at_mean_arrival scan_clk]
set_input_delay {*}$scan_hold -min -12 [get_ports scan_in*]
