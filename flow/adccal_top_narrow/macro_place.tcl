source $::env(LAYOUT_DIR)/adccal_top_narrow/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups [dict get [narrow_geometry] groups]

# PARTITIONS
# All four stand in R0, so that their pins and supply straps are as signed off.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(PARTITION_CELL) } {
    continue
  }
  if { ![regexp {(\d+)$} [$inst getName] -> group] } {
    utl::error FLW 952 "No group number in [$inst getName]."
  }
  set place [lindex $groups $group]
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [dict get $place part_x] [dict get $place part_y]]
}

# BUFFER MACROS
# As in the 2.x row: macros 0 and 1 below, 2 and 3 above, the west column mirrored.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(BUFFER_MACRO_CELL) } {
    continue
  }
  if { ![regexp $::env(BUFFER_MACRO_INDEX) [$inst getName] -> group index] } {
    utl::error FLW 953 "No group and macro number in [$inst getName]."
  }
  set place [lindex $groups $group]
  set height [expr { double([[$inst getMaster] getHeight]) / $dbu }]
  set y [expr { [dict get $place macro_y] + ($index / 2) * $height }]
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
