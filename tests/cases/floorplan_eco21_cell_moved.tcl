# Expect: FAIL cell spare_17_nor2 moved from (217.134 78.840) to (217.188 78.840) um
set inst [[ord::get_db_block] findInst spare_17_nor2]
lassign [$inst getLocation] x y
$inst setLocation [expr { $x + 54 }] $y
