# WELL TAPS
# Taps every 25 um keep each cell within the kit's 30 um of a tap, and the same
# cell closes both ends of each row.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# SHORT ROWS
# Rows cut short beside macros can be left without any tap. Each such row gets
# one at its west end.
set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps_by_row {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $tap } {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if { [dict exists $taps_by_row [$box yMin]] } {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set covered 1
        break
      }
    }
  }
  if { $covered || [$box dx] < [$tap getWidth] } {
    continue
  }
  set inst [odb::dbInst_create $block $tap "short_row_tap_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus FIRM
  incr added
}
utl::info FLW 970 "Taps added in $added short rows."
