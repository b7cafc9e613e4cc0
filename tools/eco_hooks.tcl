# The router's own commands for the functional ECO, behind the names that its
# scripts call

# The design takes on the function of another netlist: registers, blocks and
# ports get that netlist's signals, and the cells that still serve are kept
proc take_netlist {file} {
  return [update_netlist $file]
}
