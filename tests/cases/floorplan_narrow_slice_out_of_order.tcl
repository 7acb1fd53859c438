# Expect: FAIL dsp_data[301] is out of bit order in the slice of group 1
# Two neighbouring bits of group 1's crossing slice change tracks.
set block [ord::get_db_block]
set boxes {}
foreach name {dsp_data[300] dsp_data[301]} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lappend boxes [list $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBox_destroy $box
}
lassign $boxes first second
odb::dbBox_create [lindex $first 0] [lindex $second 1] {*}[lrange $second 2 end]
odb::dbBox_create [lindex $second 0] [lindex $first 1] {*}[lrange $first 2 end]
