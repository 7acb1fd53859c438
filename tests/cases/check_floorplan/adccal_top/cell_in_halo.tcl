# Expect: inside the keep-out of u_part1
set block [ord::get_db_block]
set box [[$block findInst u_part1] getBBox]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" } {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { [$box xMax] + 100 }] [expr { [$box yMin] + 2700 }]
    break
  }
}
