# Expect: face the same way
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [$inst getOrient] eq "MY" && [[$inst getMaster] getName] eq $::env(BUFFER_MACRO_CELL) } {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    break
  }
}
