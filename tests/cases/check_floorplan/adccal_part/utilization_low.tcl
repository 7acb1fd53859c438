# Expect: FAIL utilization
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" && [incr index] % 4 == 0 } {
    odb::dbInst_destroy $inst
  }
}
