# Expect: FAIL pin ref_valid at 0.60 of the west edge, outside 0 to 0.25
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm ref_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set y [expr { [$die yMin] + round(0.6 * [$die dy]) }]
set x0 [$box xMin]
set x1 [$box xMax]
set height [$box dy]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 $y $x1 [expr { $y + $height }]
