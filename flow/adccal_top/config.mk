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
PARTITION_VIEWS = $(BUILD_DIR)/adccal_part/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_VIEWS)/adccal_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_VIEWS)/adccal_part_slow.lib
export ADDITIONAL_GDS = $(BUILD_DIR)/adccal_part/final/adccal_part.gds
# The buffer macros have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export CORE_UTILIZATION_TARGET = 52
export PLACED_CELL_GROWTH = 1.59  # own cells from netlist to placement, 766 to 1,217 um2 on the first run
export CORE_MARGIN_UM = 1.08
export SOUTH_CHANNEL_UM = 6.27  # one row above 6 um, for the wires that leave the west group eastward
export NORTH_CHANNEL_UM = 4  # 15 rows; every horizontal route between the groups passes here or in the south channel
export MACRO_PIN_CHANNEL_UM = 6.264  # two M5 columns over 5.4 um, from the east strip, for the repair buffers at the macro pins
export MACRO_PARTITION_GAP_UM = 1.08  # buf_data crosses it straight to the macro column
export GROUP_GAP_UM = 0  # the partition's east edge has no pins and the next macro column backs onto it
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
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL  # as the flow's own port buffers

# CORNERS
# Each corner reads the partition's own view of that corner. The buffer macros have
# a typical view only, which the constraints derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PARTITION_VIEWS)/adccal_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PARTITION_VIEWS)/adccal_part_fast.lib

# CLOCK TREE
# A trunk of fixed buffers along the south channel to the partitions' clock pins,
# and trees below it only for the top's own registers and the buffer macros.
export CLOCK_MUX_INST = u_clock_mux.u_mux
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export PRE_CTS_TCL = $(LAYOUT_DIR)/adccal_top/cts_trunk.tcl
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 32 -sink_clustering_max_diameter 40 \
  -max_skew 25 -max_slew 45 -apply_ndr none -no_insertion_delay
export MIN_CLK_ROUTING_LAYER = M4
export CLOCK_DIV4_GATE = u_divider.u_gate_div4.u_icg
export CLOCK_ALIGNER_GATE = u_aligner.u_align_gate.u_icg
export CLOCK_FORWARD_PORTS = trim_clk cfg_clk
export CLOCK_MACRO_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
export CLOCK_DELAY_STEP_PS = 25  # one delay cell in a chain at the slow corner
export POST_CTS_TCL = $(LAYOUT_DIR)/adccal_top/cts_balance.tcl

# REPAIR AFTER THE TREE
# The hold margin covers what flat timing finds at the partition boundary beyond
# the views, and the write into the macros, whose hold time is timed from a
# typical view.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/adccal_top/global_route_pin_edges.tcl
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/adccal_top/detail_route_forwarded_clocks.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 1
