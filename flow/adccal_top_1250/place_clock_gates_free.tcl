foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}
