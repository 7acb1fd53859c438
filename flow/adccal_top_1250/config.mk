include $(LAYOUT_DIR)/adccal_top/config.mk
export DESIGN_NICKNAME = adccal_top_1250

# MACROS
PARTITION_VIEWS = $(BUILD_DIR)/adccal_part_1250/abstract
export ADDITIONAL_GDS = $(BUILD_DIR)/adccal_part_1250/final/adccal_part.gds

# FLOORPLAN
# The release 1.0 outline and core. The macro and partition places follow from the
# same geometry as in 1.0.
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 276.048 93.690
export CORE_AREA = 1.080 1.080 274.968 92.610

# SPARE CELLS
# Sixteen groups of two flops on an 8 by 2 grid, and five more on the cells of
# each of the decoder, the trim writer and the aligner. A spare flop by the
# capture logic takes the ck_adc leaf clock, one by the other blocks ck_div4.
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/scripts/spares.tcl
export SPARE_COLUMNS = 8
export SPARE_ROWS = 2
export SPARE_FLOPS = 2
export SPARE_DENSE_CELLS = u_decoder.* u_trim_writer.* u_aligner.*
export SPARE_DENSE_GROUPS = 5
export SPARE_CLOCK_DOMAINS = u_divider.u_gate_leaf.u_icg=u_aligner.u_capture.* \
  u_divider.u_gate_div4.u_icg=u_decoder.*,u_trim_writer.*,u_aligner.*

# CLOCK GATES
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/adccal_top_1250/place_clock_gates.tcl
export PRE_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/adccal_top_1250/place_clock_gates_free.tcl
export CLOCK_GATE_ROW_OFFSET_UM = 2.7
export CLOCK_GATE_PITCH_UM = 2.16
