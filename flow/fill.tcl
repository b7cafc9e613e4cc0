# Filler cells in every gap of the rows

source flow/common.tcl
read_libraries
read_db $build/12_eco.odb

# The placement keep-outs along busy pin edges served the placer alone. They
# are removed so that fill covers those rows too, since the kit's rules want
# every row filled.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Plain fillers only: decap cells, which carry M1, can break spacing to the
# wires that are already routed.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name [report_file fill_placement.rpt]

# Every site of the core must now hold a cell
set site_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_area [expr {$site_area + [$row getSiteCount] * [um [$site getWidth]] * [um [$site getHeight]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set gap [expr {$site_area - $cell_area}]
puts [format "rows %.2f um2, cells with fill %.2f um2, left open %.3f um2" $site_area $cell_area $gap]
if {$gap > 1e-3} {
  error "fill left [format %.3f $gap] um2 of the rows open"
}

save_stage 13_fill
