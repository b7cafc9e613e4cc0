# Host outputs in func mode, for the flow's repair only (ps)
#
# The flat timing of the whole chip counts the port budgets from another of
# the top's registers than the top's own timing does. At grade 2 that
# register's clock came 20 ps earlier at SS, and the flat timing read the
# m_axi_wdata outputs 5.7 ps short of setup where the top's own timing passed
# them. The flow repairs the host outputs against a budget 25 ps tighter
# than the constraints give, so that both meet setup.
set host_flow [at_mean_arrival clk_core]
set_output_delay {*}$host_flow -max 637 [get_ports -filter "direction == output" m_axi_*]
