read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [split [string trim $::env(ADDITIONAL_LEFS)]] {
  if { $lef ne "" } {
    read_lef $lef
  }
}
set level $::env(DESIGN_NAME)
read_def $::env(PLACE_DIR)/$level.def

# PICTURE
# Cells, macros and pins, without the supply grid.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PLACE_DIR)/$level.png
