source $::env(SCRIPTS_DIR)/load.tcl
set level $::env(DESIGN_NAME)
set place_dir $::env(PLACE_DIR)

# VIEW CONSTRAINTS
# The inputs' driving cell is left out, because the timing view would count it
# into every arc from the clock port.
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set view_sdc $place_dir/$level.view.sdc
set sink [open $view_sdc w]
while { [gets $source line] >= 0 } {
  if { ![string match set_driving_cell* $line] } {
    puts $sink $line
  }
}
close $source
close $sink
file copy -force $view_sdc $::env(RESULTS_DIR)/3_9_view.sdc
load_design 3_place.odb 3_9_view.sdc

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $place_dir/$level.lef

# TIMING VIEW
# Slow corner at placement, ideal clocks.
estimate_parasitics -placement
write_timing_model -library_name $level -cell_name $level $place_dir/$level.lib
