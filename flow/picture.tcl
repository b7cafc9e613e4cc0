# Picture of a placed level, from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Rails, straps and taps would cover the cells at this size
set hidden {}
foreach layer {M2 M5 M6 V1 V4 V5} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 450 {*}$hidden -display_option {Instances/Physical/* false} $::env(IMAGE_FILE)
