include $(LAYOUT_DIR)/adccal_top_1250/config.mk
export DESIGN_NICKNAME = adccal_top_narrow

# FLOORPLAN
# Two rows of two tiles. The outline follows from the tiles, the channels and the
# utilization target, as in release 1.0.
export DIE_AREA =
export CORE_AREA =
export MIDDLE_CHANNEL_UM = 12  # the aligner between the crossing spans; at 10 um global route overflowed at its edge
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/adccal_top_narrow/floorplan.tcl
export PRE_MACRO_PLACE_TCL = $(LAYOUT_DIR)/adccal_top_narrow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/adccal_top_narrow/pins.tcl

# POWER GRID
export PDN_TCL = $(LAYOUT_DIR)/adccal_top_narrow/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/adccal_top_narrow/pdn_straps.tcl
# Over each column's crossing span the M7 straps stand in pairs about every 7 um,
# so that the crossing buses keep at least 400 free tracks; elsewhere every 2.7 um.
export CROSSING_PAIRS = 5
export CROSSING_MARGIN_UM = 0.5

# PLACEMENT
# The crossing nets stay unbuffered through placement and repair, and the aligner
# keeps to its region.
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/adccal_top_narrow/place_gates_and_crossings.tcl
export PRE_RESIZE_TCL = $(LAYOUT_DIR)/adccal_top_narrow/place_crossing_nets.tcl

# SPARE CELLS
export SPARE_COLUMNS = 4
export SPARE_ROWS = 4

# CLOCK TREE
export CLOCK_TRUNK_TCL = $(LAYOUT_DIR)/adccal_top_narrow/cts_trunk_rows.tcl

# ROUTING
# After the detailed route, the aligner's branch is set again from extraction.
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/adccal_top_narrow/detail_route_clock_branches.tcl
export CLOCK_BRANCH_GATES = u_aligner.u_align_gate.u_icg=ck_div4
