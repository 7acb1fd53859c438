# Expect: overlap
set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(BUFFER_MACRO_CELL) } {
    lappend rams $inst
  }
}
set moved [lindex $rams 1]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $rams 0] getLocation]
