# Expect: FAIL placed cells
set block [ord::get_db_block]
set larger [[ord::get_db] findMaster SDFHx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_R" } {
    $inst swapMaster $larger
  }
}
