source $::env(LAYOUT_DIR)/scripts/scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Flops count at the size of the scan flops that replace them after the floorplan.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin_name [$master getName]]
  if { $twin_name ne "" } {
    set master [$db findMaster $twin_name]
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# CORE SIZE
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set core_area [expr { $cell_area * 100.0 / $::env(CORE_UTILIZATION_TARGET) }]
set core_width [expr { sqrt($core_area / $::env(CORE_HEIGHT_OVER_WIDTH)) }]
set core_width [expr { ceil($core_width / $site_width) * $site_width }]
set core_height [expr { ceil($core_area / $core_width / $row_height) * $row_height }]

set margin $::env(CORE_MARGIN_UM)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

utl::info FLW 910 [format "Cell area %.1f um2 with scan flops, core %.3f x %.3f um (%.1f%%)." \
  $cell_area $core_width $core_height [expr { 100.0 * $cell_area / ($core_width * $core_height) }]]
