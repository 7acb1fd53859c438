# Expect: FAIL macro u_buffer.gen_group\[1\].gen_macro\[3\].u_sram.u_macro of group 1 off its column: 3.304 um from its partition
# Group 1's upper east macro moves 2.16 um west into its pin channel.
set block [ord::get_db_block]
set inst [$block findInst {u_buffer.gen_group\[1\].gen_macro\[3\].u_sram.u_macro}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr { $x - 2160 }] $y
