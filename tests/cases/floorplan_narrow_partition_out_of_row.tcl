# Expect: FAIL partition u_part3 out of the north row
set inst [[ord::get_db_block] findInst u_part3]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr { $y - 2700 }]
