# Views of the routed level for its parent: LEF, or Liberty at one corner

source flow/corners.tcl

# The flow's views stay beside the final files, the hand-off's go to a folder of their own
set out [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build}]
file mkdir $out

# Estimate note for the Liberty header
#
# A macro that has a typical timing view only is read at every corner, so
# whatever rests on it is an estimate. Each port's paths are traced to their
# first or last sequential pins, and a port counts as resting on the macro
# when one of those is a pin of the macro.
proc estimate_note {macros limits corner} {
  set lines {}
  foreach macro $macros {
    set instances [lsearch -all -inline [lmap inst [get_cells -hierarchical *] {get_property $inst ref_name}] $macro]
    if {![llength $instances]} {
      continue
    }
    set stream [open $limits]
    set text [read $stream]
    close $stream
    if {![regexp "macro_mw\\.$macro\\s*=\\s*(\[0-9.\]+)" $text -> power]} {
      error "no assumed power of $macro in $limits"
    }

    set clocks {}
    set ports {}
    foreach port [get_ports *] {
      if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
      } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
      }
      foreach pin $pins {
        if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} {
          continue
        }
        if {[get_property $inst ref_name] eq $macro} {
          if {[get_full_name $port] in $::clock_ports} {
            lappend clocks [get_full_name $port]
          } else {
            lappend ports [get_full_name $port]
          }
          break
        }
      }
    }

    lappend lines "Estimates at corner $corner. $macro ([llength $instances] instances) has a typical"
    lappend lines "timing view only, which was read here in place of a view at $corner, with"
    lappend lines "the 10% early and late derate on its cells that the constraints give it."
    if {[llength $clocks]} {
      lappend lines "The minimum_period of pin [join $clocks {, }] is an estimate: it is the worst"
      lappend lines "register-to-register path of that clock, and the paths to and from the"
      lappend lines "$macro pins are among them. Its min_pulse_width and clock tree path"
      lappend lines "groups count the clock pins of registers only."
    }
    if {[llength $ports]} {
      lappend lines "These ports have a path that starts or ends at a $macro pin, so every"
      lappend lines "arc on them is an estimate: [join $ports {, }]."
    } else {
      lappend lines "No data port has a path that starts or ends at a $macro pin (every port"
      lappend lines "traced to its first or last registers), so no port arc rests on its view."
    }
    lappend lines "This file holds no power data. The block's power figures add an assumed"
    lappend lines "$power mW for each $macro, as the specification's limits give it, to what"
    lappend lines "its typical view states, so every power figure of the block is an estimate too."
  }
  return $lines
}

if {$::env(VIEW) eq "lef"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
} else {
  # One corner a session, so that no view takes another corner's delays. The
  # constraints have no set_driving_cell, which would be counted into every
  # arc of the view.
  set corner $::env(CORNER)
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_db $build/final.odb
  read_spef $build/final.spef
  set ::clock_tree_built 1
  read_sdc $build/views.sdc
  set_propagated_clock [all_clocks]
  set lib_file $out/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner $lib_file

  # Estimate note, after the tool's own first line
  set macros [expr {[info exists ::env(VIEW_TYPICAL_MACROS)] ? $::env(VIEW_TYPICAL_MACROS) : ""}]
  set note {}
  if {[string trim $macros] ne ""} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set note [estimate_note $macros $::env(VIEW_LIMITS) $corner]
  }
  if {[llength $note]} {
    set stream [open $lib_file]
    set first [gets $stream]
    set rest [read $stream]
    close $stream
    set stream [open $lib_file w]
    puts $stream $first
    puts $stream "/*"
    foreach line $note {
      puts $stream " * $line"
    }
    puts $stream " */"
    puts -nonewline $stream $rest
    close $stream
  }
}
