export DESIGN_NAME = adccal_part
export DESIGN_NICKNAME = adccal_part
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# FLOORPLAN
export CORE_UTILIZATION_TARGET = 58
export CORE_HEIGHT_OVER_WIDTH = 1.92  # sets the top near 3:1 at its 52% target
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
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL  # as the flow's own port buffers

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, both with every
# threshold flavour in use.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# CLOCK TREE
# One tree below the three divider gates at the clock pin, on M4 to M6. The skew
# bound keeps the one-period crossings between the domains and the port registers
# within the top's budget. LVT buffers build it in six levels, about 60 ps sooner at
# the slow corner than RVT ones, which needed seven and the whole 270 ps budget.
export PRE_CTS_TCL = $(LAYOUT_DIR)/scripts/cts_setup.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 12 \
  -max_skew 25 -max_slew 45
export MIN_CLK_ROUTING_LAYER = M4

# REPAIR AFTER THE TREE
# Setup and hold are repaired in the tree's own step, once the port budgets have
# been read against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_DIR)/scripts/cts_repair.tcl
# The hold margin covers the 4 to 6 ps that hold inside a block loses in flat timing.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 10

# ROUTING
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 1
