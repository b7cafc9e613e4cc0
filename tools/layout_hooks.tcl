# The router's own commands, behind the names that the stage scripts call

# Options of the tree builder beyond OpenROAD's: the skew limit bounds the
# skew that the builder would otherwise spend on timing.
proc clock_tree_options {} {
  return [list -max_skew $::env(CTS_MAX_SKEW)]
}

# Markers of the router's checker on the routed database
proc route_violations {} {
  tee -variable text -quiet {detailed_route -check_only}
  if {![regexp {Number of violations = ([0-9]+)} $text -> count]} {
    error "the route check gave no violation count"
  }
  return $count
}

# Opens, dead ends and loops in the routed metal
proc wiring_faults {} {
  return [check_wiring]
}

# Rounds of repair on extracted parasitics, each routed and extracted again,
# with a round that loses slack taken back. ECO_AREA_PER_PERIOD, where a
# level sets it, is the cell area in percent that the repair may spend for 1%
# of the period; the router's own default stops early where cells are a small
# share of the die.
proc repair_routed {rules setup_margin hold_margin rounds {hold 1}} {
  if {[info exists ::env(ECO_AREA_PER_PERIOD)] && $::env(ECO_AREA_PER_PERIOD) ne ""} {
    set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
  }
  set options {}
  if {!$hold} {
    lappend options -skip_hold
  }
  repair_routed_timing {*}$options -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER)]
}

# Estimates of wires from the extraction rules, so that repair before
# routing sees about what extraction will give
proc estimate_like_extraction {rules} {
  set_extraction_rules_file $rules
}
