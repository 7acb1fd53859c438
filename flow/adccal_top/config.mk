export DESIGN_NAME = adccal_top
export DESIGN_NICKNAME = adccal_top
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# MACROS
export PARTITION_CELL = adccal_part
export PARTITION_PREFIX = u_part
export BUFFER_MACRO_CELL = fakeregfile_128x64
export BUFFER_MACRO_INDEX = group[^0-9]*([0-9]+).*macro[^0-9]*([0-9]+)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(BUILD_DIR)/adccal_part/place/adccal_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(BUILD_DIR)/adccal_part/place/adccal_part.lib

# FLOORPLAN
export CORE_UTILIZATION_TARGET = 52
export PLACED_CELL_GROWTH = 1.59  # own cells from netlist to placement, 766 to 1,217 um2 on the first run
export CORE_MARGIN_UM = 1.08
export SOUTH_CHANNEL_UM = 6
export NORTH_CHANNEL_UM = 2.7  # ten rows, two of them for the dsp_data port buffers
export MACRO_PIN_CHANNEL_UM = 5.4
export MACRO_PARTITION_GAP_UM = 2.16
export GROUP_GAP_UM = 2.16
export EAST_STRIP_UM = 2.7  # least width; the utilization target sets it
export MACRO_HALO_UM = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/adccal_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scripts/scan_swap.tcl
export PRE_MACRO_PLACE_TCL = $(LAYOUT_DIR)/adccal_top/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/adccal_top/pins.tcl
export TAPCELL_TCL = $(LAYOUT_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(LAYOUT_DIR)/adccal_top/pdn.tcl

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/scripts/scan_stitch.tcl

# SCAN
export SCAN_CHAINS = 4
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORTS = scan_in
export SCAN_OUT_PORTS = scan_out
export SCAN_FIRST_BIT = 32
export SYNC_FIRST_STAGE = *.stage1*
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_LEAF_CELL = BUFx4f_ASAP7_75t_R
export SCAN_ENABLE_GROUP_CELL = BUFx12f_ASAP7_75t_R
