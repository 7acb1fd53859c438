# Expect: FAIL crossing column 0: fewer than 400 free M7 tracks
# A 4 um VDD strap on M7 in the middle channel over column 0, between the two rows,
# where the column's sample and DSP wires pass side by side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south [[$block findInst u_part0] getBBox]
set north [[$block findInst u_part2] getBBox]
set x [expr { [$south xMin] + round(18.5 * $dbu) }]
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[[ord::get_db] getTech] findLayer M7] $x [$south yMax] [expr { $x + 4 * $dbu }] \
  [$north yMin] STRIPE
