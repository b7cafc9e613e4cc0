# Clock arrivals and the partition's own latency, for the top's clock scripts

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  return [get_pins [iterm_name $iterm]]
}

# Mean of the early and late rising arrival, as sign-off counts port budgets
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc update_timing {} {
  estimate_parasitics -placement
}

# The top's own registers of a clock: no macro, and no clock gate
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {$master in [list $::env(SRAM) $::env(PARTITION)] || [string match ICG* $master]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc latency_spread {clock} {
  set times [lmap pin [register_pins $clock] {arrival $pin}]
  set times [lsort -real $times]
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end] [llength $times]]
}

# Internal clk_core latency of the partition, midway between the
# min_clock_tree_path and max_clock_tree_path tables of its timing view, at
# the slew that the pin sees
proc table_value {axis values slew} {
  set axis [split $axis ,]
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $axis] - 1}]
  for {set index 0} {$index < $last - 1 && $slew > [lindex $axis $index+1]} {incr index} {}
  lassign [lrange $axis $index $index+1] x0 x1
  lassign [lrange $values $index $index+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc partition_tables {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set templates [dict create]
  foreach {-> name axis} [regexp -all -inline {lu_table_template\((\w+)\) \{\s*variable_1 : \w+;\s*index_1\("([^"]*)"\)} $text] {
    dict set templates $name $axis
  }
  set start [string first {pin("clk_core")} $text]
  if {$start < 0} {
    error "no clk_core pin in $lib_file"
  }
  set text [string range $text $start end]
  set tables {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $kind]
    if {![regexp $pattern $text -> template values]} {
      error "no $kind on clk_core in $lib_file"
    }
    lappend tables [expr {[dict exists $templates $template] ? [dict get $templates $template] : 0}] $values
  }
  return $tables
}

proc partition_latency {tables slew} {
  set total 0.0
  foreach {axis values} $tables {
    set total [expr {$total + [table_value $axis $values $slew]}]
  }
  return [expr {$total / 2.0}]
}
