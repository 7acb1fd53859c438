foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(FINAL_DIR)/adccal_top.def

# CROSSING SPANS
# M7 alone, signal wires and straps, over the whole die and over the west column
# from the south edge to the north edge.
set hidden {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] in { ROUTING CUT } && [$layer getName] ne "M7" } {
    lappend hidden -display_option [list Layers/[$layer getName] false]
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr { double([$die dy]) / $dbu }]
save_image -width 1600 {*}$hidden -display_option {Misc/Instances/Names false} $::env(FINAL_DIR)/adccal_top_m7.png
save_image -width 600 -area [list 28 0 72 $height] {*}$hidden -display_option {Misc/Instances/Names false} $::env(FINAL_DIR)/adccal_top_crossing.png
