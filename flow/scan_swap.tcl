# Scan swap: every plain flop becomes its scan twin

source flow/common.tcl

# No constraints are read here: they name flops that are rebuilt below
read_libraries
read_db $build/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# A master swap needs cells with the same pins, so each flop is rebuilt
# under its own name with the same connections. SE and SI stay
# open until the chains are stitched after global placement, which keeps a
# net of several thousand pins out of the placer.
proc swap_to_scan {inst twin} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [ord::get_db_block] $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
}

set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set twin ""
  foreach pair $::env(SCAN_CELL_MAP) {
    lassign [split $pair :] plain scan
    if {[regsub "^${plain}_" $name "${scan}_" twin_name]} {
      set twin [$db findMaster $twin_name]
      break
    }
  }
  if {$twin ne "" && $twin ne "NULL"} {
    swap_to_scan $inst $twin
    dict incr swapped "$name -> [$twin getName]"
  } elseif {[$master isSequential]} {
    dict incr kept $name
  }
}

set report [open [report_file scan_swap.txt] w]
dict for {pair count} $swapped {
  puts $report "swapped  $count  $pair"
}
dict for {name count} $kept {
  puts $report "kept     $count  $name"
}
close $report
puts [exec cat [report_file scan_swap.txt]]

# A sequential cell that is neither swapped nor exempt would leave a hole in the chains
dict for {name count} $kept {
  set exempt 0
  foreach pattern $::env(SCAN_EXEMPT) {
    if {[string match $pattern $name]} {
      set exempt 1
    }
  }
  if {!$exempt} {
    error "$count sequential cells of $name have no scan twin"
  }
}

write_db $build/3_scan.odb
