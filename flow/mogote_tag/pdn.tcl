# Power grid of the top

source flow/common.tcl
open_stage 3_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc stripe {grid layer width pitch offset args} {
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset $offset {*}$args
}

# pdngen's own vias between M6 and M7 stand closer than the V6 spacing rule,
# so every M6 to M7 connection gets an explicit cut pitch.
set cut_pitch $::env(PDN_M7_CUT_PITCH)

# Core grid
# The M7 straps run north to south over the whole die, partitions and SRAMs
# included, and are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
stripe core M5 $::env(PDN_M5_WIDTH) $::env(PDN_M5_PITCH) $::env(PDN_M5_OFFSET)
stripe core M6 $::env(PDN_M6_WIDTH) $::env(PDN_M6_PITCH) $::env(PDN_M6_OFFSET)
stripe core M7 $::env(PDN_M7_WIDTH) $::env(PDN_M7_PITCH) $::env(PDN_M7_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch

# SRAMs
# Their supply pins are horizontal M4 bars. M5 straps cross the bars and M6
# straps cross the M5 straps, since M7 runs the same way as M5 and cannot meet it.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE -halo $::env(MACRO_HALO)
stripe sram M5 $::env(PDN_M5_WIDTH) $::env(PDN_M5_PITCH) $::env(PDN_M5_OFFSET)
stripe sram M6 $::env(PDN_M6_WIDTH) $::env(PDN_M6_PITCH) $::env(PDN_M6_OFFSET)
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $cut_pitch

# Partitions
# Their supply pins are the M6 straps of their own grid, which the top's M7
# straps cross.
define_pdn_grid -name partition -macro -cells $::env(PARTITION) -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $cut_pitch

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [report_file pdn_$net.rpt]
}

write_db $build/4_pdn.odb
