# Timing ECO on the routed database, on extracted parasitics, one corner a pass
#
# Each pass loads a single corner, as sign-off does, because the port budgets
# count from a reference register that is chosen for the corners loaded
# together. With several corners in one session the port paths were timed
# up to 4 ps off sign-off's figure.

source flow/corners.tcl
set corner $::env(ECO_CORNER)
open_modes $::env(ECO_FROM) [list $corner] $::env(MODES)

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [report_file eco.spef]
  read_spef [report_file eco.spef]
}

extract
report_scenes [scene_names] [report_file eco_timing_${corner}_before.txt]

# A round only where some scene is short of the margins
set short 0
foreach scene [scene_names] {
  if {[lindex [scene_slack $scene max] 0] < $::env(ECO_SETUP_MARGIN) ||
      [lindex [scene_slack $scene min] 0] < $::env(ECO_HOLD_MARGIN)} {
    set short 1
  }
}
if {$short} {
  repair_routed $::env(RCX_RULES) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_ROUNDS)
  extract
} else {
  puts "eco at $corner: every scene meets the margins, nothing to repair"
}
file delete [report_file eco.spef]

set summary [report_file eco_timing_$corner.txt]
report_scenes [scene_names] $summary
report_hold_cells $summary
set violations [route_violations]
set faults [wiring_faults]
set report [open $summary a]
puts $report "router violations $violations, wiring faults $faults"
close $report
puts [exec cat $summary]
if {$violations > 0 || $faults > 0} {
  error "the ECO at $corner left $violations router violations and $faults wiring faults"
}

save_stage 12_eco
