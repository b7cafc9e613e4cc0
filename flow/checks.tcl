# Landing checks of a placed level in one mode: constraints, placement, supplies

source flow/common.tcl

set mode $::env(MODE)
set sdc [dict get [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set failures {}

read_libraries
read_db $build/7_dpl.odb
source $::env(RC_TCL)
set_layers

# Constraints that match nothing
tee -variable sdc_log [list read_sdc $sdc]
foreach line [split $sdc_log \n] {
  if {[regexp {not found|does nothing|is dropped|names nothing} $line]} {
    lappend failures "$sdc: $line"
  }
}

# Clocks and loops
foreach check {-no_clock -multiple_clock -loops -generated_clocks} {
  tee -variable text -quiet [list check_setup -verbose $check]
  if {[string match *Warning* $text]} {
    lappend failures "check_setup $check in $mode: [string trim $text]"
  }
}

# Unconstrained endpoints of this mode
#
# check_setup also lists pins that only a path delay exception times, such as
# the first stage of the link reset synchronizer, so each one is asked for a
# timed path. An endpoint fails only if no mode times it, which the make
# target finds from the lists of both modes.
estimate_parasitics -placement
tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints}
set untimed [open [report_file unconstrained_$mode.txt] w]
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  tee -variable path -quiet [list report_checks -to $object -format end]
  if {![regexp {\((MET|VIOLATED)\)} $path]} {
    puts $untimed $name
  }
}
close $untimed

# Placement, macros and supplies, once
if {$mode eq "func"} {
  if {[catch {check_placement -verbose -report_file_name [report_file ci_placement.rpt]} message]} {
    lappend failures "check_placement: $message"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file [report_file ci_grid_$net.rpt]} message]} {
      lappend failures "check_power_grid $net: $message"
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] lies outside the core"
    }
  }
}

set report [open [report_file ci_checks_$mode.txt] w]
foreach failure $failures {
  puts $report $failure
}
close $report

if {[llength $failures] > 0} {
  puts [join $failures \n]
  error "[llength $failures] landing checks failed in $mode"
}
puts "landing checks in $mode: clean"
