source $::env(LAYOUT_DIR)/adccal_top_narrow/geometry.tcl

set geometry [narrow_geometry]
dict with geometry {
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
  set outside [expr { $core_width * $core_height - $partitions * $part_area }]
  utl::info FLW 951 [format "Core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2), own cells %.1f um2 (%.1f um2 placed), macros %.1f um2, %.1f%% of %.1f um2 outside the partitions." \
    $core_width $core_height $die_width $die_height [expr { $die_width * $die_height }] $own_area $placed_area \
    $macro_area [expr { 100.0 * ($placed_area + $macro_area) / $outside }] $outside]
}
