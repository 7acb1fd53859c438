source $::env(LAYOUT_DIR)/adccal_top/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [top_geometry]
set groups [dict get $geometry groups]

# PARTITIONS
# Group g's partition is u_part<g>, in the row at the south, group 0 at the west.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(PARTITION_CELL) } {
    continue
  }
  if { ![regexp {(\d+)$} [$inst getName] -> group] } {
    utl::error FLW 952 "No group number in [$inst getName]."
  }
  set place [lindex $groups $group]
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [dict get $place part_x] [dict get $geometry part_y]]
}

# BUFFER MACROS
# Macro m of a group holds bits 64m to 64m+63 of its corrected stream. Macros 0
# and 1 form the lower row, 2 and 3 the upper, level with the partition's
# buf_data pins for those bits. The west column is mirrored, so that the pins of
# both columns face the channel between them.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(BUFFER_MACRO_CELL) } {
    continue
  }
  if { ![regexp $::env(BUFFER_MACRO_INDEX) [$inst getName] -> group index] } {
    utl::error FLW 953 "No group and macro number in [$inst getName]."
  }
  set place [lindex $groups $group]
  set y [expr { [dict get $geometry macro_y] + ($index / 2) * [dict get $geometry macro_height] }]
  if { $index % 2 == 0 } {
    place_macro -macro_name [$inst getName] -orientation MY -location [list [dict get $place west_x] $y]
  } else {
    place_macro -macro_name [$inst getName] -orientation R0 -location [list [dict get $place east_x] $y]
  }
}

# HALOS
set halo [expr { round($::env(MACRO_HALO_UM) * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
