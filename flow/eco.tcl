# Timing ECO on the routed database, on extracted parasitics, one corner a pass
#
# A pass loads a single corner, as sign-off does, because the port budgets
# count from a reference register that is chosen for the corners loaded
# together. With several corners in one session the port paths were timed
# up to 4 ps off sign-off's figure. A pass named with commas (SS,FF) loads
# those corners together, so that hold repair at FF sees setup at SS.

source flow/corners.tcl
set pins_pass [string match */pins $::env(ECO_CORNER)]
set corners [split [string map {/pins {}} $::env(ECO_CORNER)] ,]
set corner [join $corners _][expr {$pins_pass ? "_pins" : ""}]
open_modes $::env(ECO_FROM) $corners $::env(MODES)

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [report_file eco.spef]
  read_spef [report_file eco.spef]
}

extract
if {[info exists ::env(FLOW_HOLD_TCL)] && $::env(FLOW_HOLD_TCL) ne ""} {
  source $::env(FLOW_HOLD_TCL)
}
report_scenes [scene_names] [report_file eco_timing_${corner}_before.txt]

# A round only where some scene is short of the margins
set short 0
foreach scene [scene_names] {
  if {[lindex [scene_slack $scene max] 0] < $::env(ECO_SETUP_MARGIN) ||
      [lindex [scene_slack $scene min] 0] < $::env(ECO_HOLD_MARGIN)} {
    set short 1
  }
}
# Hold is repaired only in a pass that holds a corner of ECO_HOLD_CORNERS, where
# a level names them. Elsewhere the repair would pad paths that meet hold with
# room to spare, at the cost of setup.
set hold 1
if {[info exists ::env(ECO_HOLD_CORNERS)] && $::env(ECO_HOLD_CORNERS) ne ""} {
  set hold 0
  foreach name $corners {
    if {$name in $::env(ECO_HOLD_CORNERS)} {
      set hold 1
    }
  }
}
# A pass named CORNER/pins mends the last hold misses one by one: a buffer
# goes at the input pin by which the miss's path enters the gate that drives
# the endpoint, so that the gate's other inputs, which may carry the late
# paths, keep their delay.
proc hold_pin_buffers {} {
  set block [ord::get_db_block]
  set inputs {}
  foreach scene [scene_names] {
    tee -variable text -quiet [list report_checks -path_delay min -scenes $scene \
      -group_path_count 100000 -format end -digits 3]
    foreach line [split $text \n] {
      if {![regexp {^(\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> end slack]} {
        continue
      }
      if {$slack >= $::env(ECO_HOLD_MARGIN)} {
        continue
      }
      tee -variable path -quiet [list report_checks -to [get_pins $end] -path_delay min \
        -scenes $scene -fields {input_pin} -digits 3]
      set arrival [string range $path 0 [string first "data arrival time" $path]]
      set pins [regexp -all -inline {[^ ]+/[A-Za-z0-9]+(?= \()} $arrival]
      if {[llength $pins] < 3} {
        error "eco: no gate input found on the hold path to $end"
      }
      set input [lindex $pins end-2]
      if {$input ni $inputs} {
        lappend inputs $input
        puts "hold miss at $end ($scene, $slack ps): buffer before $input"
      }
    }
  }
  if {![llength $inputs]} {
    puts "eco: no hold miss under the margin"
    return
  }

  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set touched {}
  foreach input $inputs {
    set pin [get_pins $input]
    lappend touched [get_full_name [get_nets -of_objects $pin]]
    set buffer [insert_buffer -load_pins $pin -buffer_cell $::env(ECO_HOLD_PIN_BUFFER) \
      -buffer_name hold_pin -net_name hold_pin_net]
    lappend touched [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(DRT_END_ITER) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(DRT_SEED)
}

if {$pins_pass} {
  hold_pin_buffers
  extract
} elseif {$short} {
  repair_routed $::env(RCX_RULES) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_ROUNDS) $hold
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
