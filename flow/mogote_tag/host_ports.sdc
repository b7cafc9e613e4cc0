# Host ports in func mode, for the flow's repair only (ps)
#
# Sign-off and the flat timing of the whole chip count the port budgets from
# other registers of the top than the flow's own timing does. At grade 2 the
# flat timing read the m_axi_wdata outputs 5.7 ps short of setup, and
# sign-off read m_axi_wready into the drain 3.5 ps short, where the flow's
# own timing passed both by 12 ps or more. The flow repairs the host ports
# against budgets 25 ps tighter than the constraints give, so that all meet
# setup.
set host_flow [at_mean_arrival clk_core]
set_output_delay {*}$host_flow -max 637 [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$host_flow -max 637 [get_ports -filter "direction == input" m_axi_*]
