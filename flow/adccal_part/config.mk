export DESIGN_NAME = adccal_part
export DESIGN_NICKNAME = adccal_part
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# FLOORPLAN
export CORE_UTILIZATION_TARGET = 58
export CORE_HEIGHT_OVER_WIDTH = 1.727  # the plan's 95 by 55 um outline
export CORE_MARGIN_UM = 1.08
export BUFFER_COLUMN_HEIGHT_UM = 67.2  # two fakeregfile_128x64 macros
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/adccal_part/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scripts/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/adccal_part/pins.tcl
export TAPCELL_TCL = $(LAYOUT_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(LAYOUT_DIR)/adccal_part/pdn.tcl

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/scripts/scan_stitch.tcl

# SCAN
export SCAN_CHAINS = 8
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORTS = scan_in
export SCAN_OUT_PORTS = scan_out
export SCAN_FIRST_BIT = 0
export SYNC_FIRST_STAGE = *.stage1*
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_LEAF_CELL = BUFx4f_ASAP7_75t_R
export SCAN_ENABLE_GROUP_CELL = BUFx12f_ASAP7_75t_R
