source $::env(LAYOUT_DIR)/adccal_top_narrow/place_regions.tcl
source $::env(LAYOUT_DIR)/adccal_top_narrow/place_crossing_nets.tcl
source $::env(LAYOUT_DIR)/adccal_top_1250/place_clock_gates.tcl
