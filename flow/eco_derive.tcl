# Functional patch between the 1.0 netlist and the patched RTL's
#
# Both netlists come straight from synthesis, without scan, tree or repair,
# so the difference between them is the function alone. The 1.0 netlist is
# taken to the new one in a scratch session, and both sides are written by
# the same writer for the patch script to compare.

source flow/common.tcl
source $::env(ECO_HOOKS)
read_views
read_verilog $::env(ECO_BASE_NETLIST)
link_design $design

set work $::env(ECO_WORK)
file mkdir $work
write_verilog $work/before.v

set nets [take_netlist $build/1_synth.v]
puts "eco: $nets nets of the 1.0 netlist take other pins"
write_verilog $work/after.v
