# PATCHED DATABASE
# The patched DEF holds every 2.0 cell in its place and the rewired nets. The spare
# gates keep the dont_touch of the start database; spare flops never had it, since
# it stops the tree builder.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_PATCHED)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![string match spare_*_flop* [$inst getName]] } {
    $inst setDoNotTouch true
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
