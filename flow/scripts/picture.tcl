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
# Cells and macros with their names off, supply grid and signal wires hidden,
# pins shown.
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -width 1600 $::env(PLACE_DIR)/$level.png
