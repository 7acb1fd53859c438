# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists only now,
# so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(LAYOUT_DIR)/scripts/clock_report.tcl

# REPAIR
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
source $::env(LAYOUT_DIR)/scripts/clock_report.tcl
