# Expect: FAIL pin adc_data[0] on the north edge, not south
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {adc_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box dx]
set height [$box dy]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr { $top - $height }] [expr { $x + $width }] $top
