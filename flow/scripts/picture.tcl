read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [split [string trim $::env(ADDITIONAL_LEFS)]] {
  if { $lef ne "" } {
    read_lef $lef
  }
}
set level $::env(DESIGN_NAME)
read_def $::env(PLACE_DIR)/$level.def

# PICTURES
# Cells, macros and pins, without the supply grid, and a small copy for the
# documents.
foreach { width suffix } { 1600 "" 800 _small } {
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PLACE_DIR)/$level$suffix.png
}
