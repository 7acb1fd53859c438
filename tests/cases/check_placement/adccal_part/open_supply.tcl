# Expect: is not on a POWER net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set supply [$inst findITerm VDD]
  if { $supply ne "NULL" && [[$inst getMaster] getType] eq "CORE" } {
    $supply disconnect
    break
  }
}
