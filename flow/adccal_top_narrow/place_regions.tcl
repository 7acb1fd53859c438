source $::env(LAYOUT_DIR)/adccal_top_narrow/geometry.tcl

# ALIGNER REGION
# The aligner stands in the middle channel between the two columns' crossing
# spans. Left to itself, placement drew it over the west column's span. Its clock
# gate goes with it: kept in the row of gates above the trunk, the gate drove its
# whole tree through a delay cell over the 85 um to the middle channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [narrow_geometry]
lassign [crossing_spans $geometry] west_span east_span
set groups [dict get $geometry groups]
set south_top [expr { [dict get [lindex $groups 0] part_y] + [dict get $geometry part_height] }]
set north_bottom [dict get [lindex $groups 2] part_y]

set region [odb::dbRegion_create $block aligner]
odb::dbBox_create $region [expr { round([lindex $west_span 1] * $dbu) }] [expr { round($south_top * $dbu) }] \
  [expr { round([lindex $east_span 0] * $dbu) }] [expr { round($north_bottom * $dbu) }]
set group [odb::dbGroup_create $region aligner]
set count 0
foreach inst [$block getInsts] {
  if { [string match u_aligner.* [$inst getName]] } {
    $group addInst $inst
    incr count
  }
}
utl::info FLW 971 [format "Aligner: %d cells in x %.3f to %.3f um, y %.3f to %.3f um." $count \
  [lindex $west_span 1] [lindex $east_span 0] $south_top $north_bottom]
