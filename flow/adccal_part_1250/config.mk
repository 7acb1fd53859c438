include $(LAYOUT_DIR)/adccal_part/config.mk
export DESIGN_NICKNAME = adccal_part_1250

# FLOORPLAN
# The release 1.0 outline and core, whatever the cell area.
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 43.308 81.000
export CORE_AREA = 1.080 1.080 42.228 79.920

# SPARE CELLS
# Ten groups of one flop on a 2 by 5 grid. A spare flop by the lanes takes the
# ck_adc leaf clock, one by the LMS banks ck_div4.
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/scripts/spares.tcl
export SPARE_COLUMNS = 2
export SPARE_ROWS = 5
export SPARE_FLOPS = 1
export SPARE_CLOCK_DOMAINS = u_divider.u_gate_leaf.u_icg=lane_gen* u_divider.u_gate_div4.u_icg=u_lms.*
