# Functional ECO on the routed 1.0 top
#
# The patch from the netlists is replayed on the final 1.0 database by name.
# Gates left without loads are swept, the new cells go into free sites next to
# the cells that they connect, every 1.0 cell stays where it is, and only the
# nets whose pins changed are routed again.

source flow/corners.tcl
read_libraries
read_db $::env(ECO_START)
read_constraints
set_layers

set block [ord::get_db_block]
set db [ord::get_db]
set summary [report_file eco_summary.txt]
set report [open $summary w]

# Places of the 1.0 cells, fill aside
set start_places [dict create]
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
    continue
  }
  dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
puts $report "1.0 cells [dict size $start_places], fill cells $fillers"

# Fill comes out, so that the new cells find free sites. It is placed again
# after routing, where the rows have not changed exactly as before.
remove_fillers
global_route -start_incremental

# Replay of the patch
set touched_nets [dict create]
set new_cells {}
set removed_cells {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of the patch is not in the database"
  }
  return $net
}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: new net $name is already in the database"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master_name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "eco: new cell $name is already in the database"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net_name} $connections {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    dict set ::touched_nets $net_name 1
  }
  lappend ::new_cells $inst
}

proc eco_pin {name pin from to} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name of the patch is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    if {[$net getName] ne $from} {
      puts $::report "pin $name/$pin was on [$net getName] in the 1.0 layout, on $from in its netlist"
    }
    dict set ::touched_nets [$net getName] 1
    $iterm disconnect
  }
  if {$to ne ""} {
    $iterm connect [find_net $to]
    dict set ::touched_nets $to 1
  }
}

proc eco_remove {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name of the patch is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set ::touched_nets [$net getName] 1
    }
  }
  lappend ::removed_cells "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

source $::env(ECO_PATCH)

# Sweep: a gate that drives only nets without loads is dead, and so may be the
# gates before it. Registers, macros and tie cells of the patch stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set candidates [dict keys $touched_nets]
while {[llength $candidates] > 0} {
  set next {}
  foreach net_name $candidates {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [loads $net] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [lsearch -exact $new_cells $inst] >= 0} {
        continue
      }
      set live 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [loads [$output getNet]] > 0} {
          set live 1
        }
      }
      if {$live} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [[$input getNet] getName]
          dict set touched_nets [[$input getNet] getName] 1
        }
      }
      lappend removed_cells "[$inst getName] [$master getName] swept"
      odb::dbInst_destroy $inst
    }
  }
  set candidates [lsort -unique $next]
}

# Nets left without a driver or without loads, other than those swept
foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers [llength [$net getBTerms]]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$drivers == 0 && $sinks == 0} {
    dict unset touched_nets $net_name
    odb::dbNet_destroy $net
  } elseif {$drivers == 0} {
    error "eco: net $net_name has loads and no driver after the patch"
  }
}

# Each new cell starts at the centre of the cells that it connects. A cell
# that connects only new cells waits for a later pass, when they have a place.
set placed [dict create]
set waiting $new_cells
while {[llength $waiting] > 0} {
  set next {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour ne $inst && ([dict exists $start_places $name] || [dict exists $placed $name])} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend next $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $next] == [llength $waiting]} {
    error "eco: new cells [lmap inst $next {$inst getName}] connect no placed cell"
  }
  set waiting $next
}

# Legalization moves the new cells alone: every 1.0 cell is held in place
# around it and given its own status back afterwards.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] &&
      [dict get $start_places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
    puts $report "moved $name"
    incr moved
  }
}
if {$moved > 0} {
  close $report
  error "eco: legalization moved $moved cells of the 1.0 layout"
}

# Route again only the nets whose pins changed
foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

detailed_route -output_drc [report_file eco_drt_violations.rpt] -droute_end_iter $::env(DRT_END_ITER) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(DRT_SEED) -verbose 1
set violations [route_violations]
set faults [wiring_faults]

puts $report "cells added [llength $new_cells]"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
puts $report "cells removed [llength $removed_cells]"
foreach cell $removed_cells {
  puts $report "removed $cell"
}
puts $report "nets rerouted [dict size $touched_nets]"
foreach net_name [lsort [dict keys $touched_nets]] {
  puts $report "rerouted $net_name"
}
puts $report "1.0 cells moved $moved"
puts $report "router violations $violations, wiring faults $faults"
close $report
puts [exec head -3 $summary]
puts [exec tail -2 $summary]
if {$violations > 0 || $faults > 0} {
  error "the functional ECO left $violations router violations and $faults wiring faults"
}

save_stage 12_eco
