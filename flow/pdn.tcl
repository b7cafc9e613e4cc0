# Power grid: M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps

source flow/common.tcl
open_stage 3_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps run east to west across the whole partition and are its
# supply pins, so the vertical M7 straps of the parent land on any of them.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) \
  -spacing [expr {$::env(PDN_M5_PITCH) / 2 - $::env(PDN_M5_WIDTH)}] \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) \
  -spacing [expr {$::env(PDN_M6_PITCH) / 2 - $::env(PDN_M6_WIDTH)}] \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [report_file pdn_$net.rpt]
}

write_db $build/4_pdn.odb
