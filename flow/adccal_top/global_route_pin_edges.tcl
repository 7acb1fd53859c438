# MACRO PIN EDGES
# The buffer macros' pins sit on M4 along one edge, between M4 supply bars. Where
# the router dropped M5 vias onto them, the via landings broke the M4 end-of-line
# and spacing rules against the bars, so M5 is kept off a strip along that edge
# and the pins are reached on M4 from the pin channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer M5]
set inside [expr { round(0.3 * $dbu) }]
set outside [expr { round(0.1 * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(BUFFER_MACRO_CELL) } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MY" } {
    odb::dbObstruction_create $block $layer [expr { [$box xMax] - $inside }] [$box yMin] \
      [expr { [$box xMax] + $outside }] [$box yMax]
  } else {
    odb::dbObstruction_create $block $layer [expr { [$box xMin] - $outside }] [$box yMin] \
      [expr { [$box xMin] + $inside }] [$box yMax]
  }
}
