# Final database, DEF, netlist and parasitics, and the routed timing
#
# The first pass writes the final files. Every pass then times one corner in
# every mode, as sign-off does, so that the port budgets count from the
# reference register of that corner.

source flow/corners.tcl
set corner $::env(FINAL_CORNER)
set summary [report_file final_timing.txt]

if {$::env(FINAL_WRITE)} {
  open_modes 13_fill [list $corner] $::env(MODES) 0

  # The router's patches live in the database only until extraction, so the
  # layout is written first.
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog $build/final.v
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/final.spef
  file delete $summary
} else {
  open_modes final [list $corner] $::env(MODES) 0
}
read_spef $build/final.spef
report_scenes [scene_names] $summary a

# Clock tree of the functional mode
set clocks [open [report_file final_clocks.txt] [expr {$::env(FINAL_WRITE) ? "w" : "a"}]]
tee -variable text -quiet [list report_clock_latency -scenes $corner -digits 1]
puts $clocks "== $corner\n$text"
tee -variable text -quiet [list report_clock_skew -scenes $corner -digits 1]
puts $clocks $text
close $clocks

foreach scene [scene_names] {
  set paths [report_file final_paths_$scene.txt]
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end > $paths
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $paths
  report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1 >> $paths
  report_checks -path_delay min -scenes $scene -fields {slew cap fanout} -digits 1 >> $paths
}

# Cells, once
if {$::env(FINAL_WRITE)} {
  set cells [report_file final_cells.txt]
  file delete $cells
  report_hold_cells $cells

  # Threshold voltage shares of the standard cells, taps and fill left out
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set report [open $cells a]
  foreach vt {L R SL} {
    puts $report [format "Vt %-2s %6d cells, %5.1f %%" $vt [dict get $counts $vt] \
      [expr {100.0 * [dict get $counts $vt] / $total}]]
  }
  close $report
  puts [exec cat $cells]
}
puts [exec cat $summary]
