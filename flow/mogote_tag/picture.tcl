# Picture of the placed top, from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The top's rows are sparse, so its M1 rails and M7 straps would cover the
# cells: supply nets are left out, and the cells show by their M1 pins.
set shown {}
foreach option {Nets/Power Nets/Ground Instances/Physical/*} {
  lappend shown -display_option [list $option false]
}
save_image -width 800 {*}$shown $::env(IMAGE_FILE)
