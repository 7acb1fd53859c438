# Expect: FAIL partition u_part2 is MX, not R0
set inst [[ord::get_db_block] findInst u_part2]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation {*}$location
