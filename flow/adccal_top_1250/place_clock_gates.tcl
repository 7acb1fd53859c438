set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRUNK MIDDLE
# The trunk splits halfway between the middles of the two pairs of partition clock
# pins, and its branch to the top's gates leaves there.
set pin_x {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PARTITION_CELL) } {
    set box [[$inst findITerm ck_adc] getBBox]
    lappend pin_x [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }]
  }
}
if { [llength $pin_x] != 4 } {
  utl::error FLW 964 "Found [llength $pin_x] partition clock pins, not 4."
}
set pin_x [lsort -real $pin_x]
set middle_x [expr { ([lindex $pin_x 0] + [lindex $pin_x 1] + [lindex $pin_x 2] + [lindex $pin_x 3]) / 4 }]

# CLOCK GATES
# Global placement drew some gates up to 140 um from the trunk, whose whole branch
# then waited for the latest of them. The gates stand in one row above the trunk,
# fixed through global placement and free again for legalization.
set site_width 0.054
set row_height 0.27
set margin $::env(CORE_MARGIN_UM)
set gate_row [expr { round(($::env(SOUTH_CHANNEL_UM) / 2 + $::env(CLOCK_GATE_ROW_OFFSET_UM)) / $row_height) }]
set gate_y [expr { $margin + $gate_row * $row_height }]
set orient [expr { $gate_row % 2 ? "MX" : "R0" }]
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set gates [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $gates]
set step $::env(CLOCK_GATE_PITCH_UM)
set x [expr { $middle_x - $step * ([llength $gates] - 1) / 2.0 }]
foreach inst $gates {
  set site_x [expr { $margin + round(($x - $margin) / $site_width) * $site_width }]
  $inst setOrient $orient
  $inst setLocation [expr { round($site_x * $dbu) }] [expr { round($gate_y * $dbu) }]
  $inst setPlacementStatus FIRM
  set x [expr { $x + $step }]
}
utl::info FLW 965 [format "%d clock gates in the row at %.3f um, around x %.3f um." \
  [llength $gates] $gate_y $middle_x]
