# Expect: FAIL plain channel
set block [ord::get_db_block]
set partition [$block findInst u_part3]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr { $x - 8000 }] $y
set edge [[$partition getBBox] xMax]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [[$inst getBBox] xMin] >= $edge } {
    odb::dbInst_destroy $inst
  }
}
