# PROJECT CHECKS RUN IN POPPY

POPPY ?= poppy
KIT_MODELS := $(PLATFORM)/verilog/stdcell
SIM_CELL_MODELS := $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v
CHECKS_DIR := $(BUILD_DIR)/checks

.PHONY: check-reset-phase check-reset-phase-fault

# RESET AND DIVIDER PHASE
# Four-state run from an unknown start: all five dividers in phase within two ck_div4
# cycles of release and no control output unknown, after power-up and after a 2-cycle
# rst_n pulse. Passes only on its own closing line.
check-reset-phase:
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' $(RTL_FILES) models/fakeregfile_128x64.sv $(SIM_CELL_MODELS) \
	  tests/reset_phase_tb.sv > $(CHECKS_DIR)/reset_phase.f
	@$(POPPY) sim -f $(CHECKS_DIR)/reset_phase.f --top reset_phase_tb --seed 1 -nospecify \
	  --threads 4 > $(CHECKS_DIR)/reset_phase.log 2>&1 || true
	@tail -3 $(CHECKS_DIR)/reset_phase.log
	@tail -1 $(CHECKS_DIR)/reset_phase.log | grep -qx "RESET PHASE PASS"

# The same run with a divider that ignores sync_phase must fail.
check-reset-phase-fault:
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' $(filter-out rtl/clock_divider.sv,$(RTL_FILES)) \
	  tests/cases/clock_divider_no_sync.sv models/fakeregfile_128x64.sv $(SIM_CELL_MODELS) \
	  tests/reset_phase_tb.sv > $(CHECKS_DIR)/reset_phase_fault.f
	@$(POPPY) sim -f $(CHECKS_DIR)/reset_phase_fault.f --top reset_phase_tb --seed 1 \
	  -nospecify --threads 4 > $(CHECKS_DIR)/reset_phase_fault.log 2>&1 || true
	@tail -1 $(CHECKS_DIR)/reset_phase_fault.log
	@if tail -1 $(CHECKS_DIR)/reset_phase_fault.log | grep -q "RESET PHASE FAIL"; then \
	  echo "fault caught"; else echo "fault not caught"; exit 1; fi
