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

# SCAN SHIFT
# Every chain is flushed with a random pattern on the stitched netlists, in shift mode
# with ck_scan. The chains' lengths and polarities come from the netlists. The kit has
# models of its RVT cells only, so the LVT and SLVT cells get renamed copies of them.
SCAN_STAGE ?= $(if $(wildcard $(BUILD_DIR)/adccal_top/final/adccal_top.v),final,place)
SCAN_TOP_NETLIST ?= $(BUILD_DIR)/adccal_top/$(SCAN_STAGE)/adccal_top.v
SCAN_PART_NETLIST ?= $(BUILD_DIR)/adccal_part/$(SCAN_STAGE)/adccal_part.v
SCAN_CELL_MODELS := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_VT_MODELS := $(foreach vt,LVT SLVT,$(patsubst $(KIT_MODELS)/%,$(CHECKS_DIR)/cells/%, \
  $(subst _RVT_,_$(vt)_,$(SCAN_CELL_MODELS))))

.PHONY: check-scan-shift check-scan-shift-fault

$(CHECKS_DIR)/cells/%.v:
	@mkdir -p $(@D)
	@case $* in *_SLVT_*) vt=SLVT; suffix=SL;; *) vt=LVT; suffix=L;; esac; \
	sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$suffix/g" \
	  $(KIT_MODELS)/$$(echo $* | sed "s/_$${vt}_/_RVT_/").v > $@

# $(1): run name, $(2): top netlist, $(3): partition netlist
define scan_shift_run
	@mkdir -p $(CHECKS_DIR)/$(1)
	@python3 tests/scan_chains.py --top adccal_top --header $(CHECKS_DIR)/$(1)/scan_chains.svh \
	  $(2) $(3) > $(CHECKS_DIR)/$(1)/chains.txt
	@printf '%s\n' $(2) $(3) models/fakeregfile_128x64.sv $(SCAN_CELL_MODELS) $(SCAN_VT_MODELS) \
	  tests/scan_shift_tb.sv > $(CHECKS_DIR)/$(1)/files.f
	@timeout 600 $(POPPY) sim -f $(CHECKS_DIR)/$(1)/files.f +incdir+$(CHECKS_DIR)/$(1) --top scan_shift_tb \
	  --seed 1 -nospecify --threads 4 > $(CHECKS_DIR)/$(1)/sim.log 2>&1 || true
endef

check-scan-shift: $(SCAN_VT_MODELS)
	@echo "scan shift on $(SCAN_TOP_NETLIST) and $(SCAN_PART_NETLIST)"
	$(call scan_shift_run,scan_shift,$(SCAN_TOP_NETLIST),$(SCAN_PART_NETLIST))
	@grep -E "^(ERROR|chain|[0-9]+ chains)" $(CHECKS_DIR)/scan_shift/sim.log | head -60
	@tail -1 $(CHECKS_DIR)/scan_shift/sim.log
	@tail -1 $(CHECKS_DIR)/scan_shift/sim.log | grep -qx "SCAN SHIFT PASS"

# The same run with one top chain cut at a flop's scan input must fail.
check-scan-shift-fault: $(SCAN_VT_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_shift_fault
	@sed -f tests/cases/scan_chain_cut.sed $(SCAN_TOP_NETLIST) > $(CHECKS_DIR)/scan_shift_fault/adccal_top.v
	@cmp -s $(SCAN_TOP_NETLIST) $(CHECKS_DIR)/scan_shift_fault/adccal_top.v \
	  && { echo "the cut matched nothing"; exit 1; } || true
	$(call scan_shift_run,scan_shift_fault,$(CHECKS_DIR)/scan_shift_fault/adccal_top.v,$(SCAN_PART_NETLIST))
	@grep "^ERROR" $(CHECKS_DIR)/scan_shift_fault/sim.log | head -5
	@tail -1 $(CHECKS_DIR)/scan_shift_fault/sim.log
	@if tail -1 $(CHECKS_DIR)/scan_shift_fault/sim.log | grep -q "SCAN SHIFT FAIL"; then \
	  echo "fault caught"; else echo "fault not caught"; exit 1; fi

# SLVT SHARE
# Standard cells of each level by threshold voltage, from the routed DEF once it exists,
# else the placed one. Taps, fillers and decaps are not counted.
VT_STAGE ?= $(if $(wildcard $(BUILD_DIR)/adccal_top/final/adccal_top.def),final,place)
VT_DEFS := $(foreach level,adccal_part adccal_top,$(level)=$(BUILD_DIR)/$(level)/$(VT_STAGE)/$(level).def)

.PHONY: check-vt-share check-vt-share-fault
check-vt-share:
	@python3 scripts/vt_share.py $(VT_DEFS)

# The partition with every RVT cell turned SLVT must fail.
check-vt-share-fault:
	@mkdir -p $(CHECKS_DIR)/vt_share_fault
	@sed -f tests/cases/vt_share_all_slvt.sed $(BUILD_DIR)/adccal_part/$(VT_STAGE)/adccal_part.def \
	  > $(CHECKS_DIR)/vt_share_fault/adccal_part.def
	@if python3 scripts/vt_share.py adccal_part=$(CHECKS_DIR)/vt_share_fault/adccal_part.def; then \
	  echo "fault not caught"; exit 1; else echo "fault caught"; fi
