# Expect: FAIL pin adc_data[300] of group 2 on M5, not M7
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {adc_data[300]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set m5 [[[ord::get_db] getTech] findLayer M5]
set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
set half [expr { [$m5 getWidth] / 2 }]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $m5 [expr { $x - $half }] $y0 [expr { $x + $half }] $y1
