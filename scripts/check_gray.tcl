# Bus skew of the FIFO's Gray pointers at their first synchronizer stages

source scripts/check_common.tcl
set corner $::env(CHECK_CORNER)
read_level
read_parasitics
read_mode func
check_annotation func

set report [open $::env(CHECK_WORK)/gray_$corner.list w]
foreach bus {wr_ptr rd_ptr} {
  set pins [get_pins -quiet u_fifo.u_${bus}_sync.g_bit*.u_sync.meta*/D]
  if {[llength $pins] < 2} {
    fail "[llength $pins] first stages found for the $bus pointer"
  }

  # Each bit must come straight from one pointer register
  set earliest ""
  set latest ""
  foreach pin $pins {
    set sources [get_fanin -to $pin -flat -startpoints_only -only_cells]
    set registers [get_cells -quiet $sources -filter "is_sequential"]
    if {[llength $registers] != 1 || ![string match u_fifo.u_$bus.gray* [get_full_name $registers]]} {
      fail "[get_full_name $pin] is fed by [llength $registers] registers: [get_full_name $registers]"
    }
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    puts $report [format "%-8s %-56s from %-36s %8.1f to %8.1f ps" $bus [get_full_name $pin] \
      [get_full_name $registers] $early $late]
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
  }
  figure gray_bits_${bus}_$corner [llength $pins]
  figure gray_skew_ps_${bus}_$corner [format %.1f [expr {$latest - $earliest}]]
}
close $report
finish
