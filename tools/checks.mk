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
# The netlists are those of the flat timing below: sign-off run, routed or placed.
SCAN_TOP_NETLIST ?= $(call flat_netlist,adccal_top)
SCAN_PART_NETLIST ?= $(call flat_netlist,adccal_part)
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
# Standard cells of each level by threshold voltage, from the DEF of its sign-off run,
# else its routed or placed DEF. Taps, fillers and decaps are not counted.
vt_def = $(if $(wildcard $(SIGNOFF_OUT)/$(1)/layout/final.def),$(SIGNOFF_OUT)/$(1)/layout/final.def,$(firstword $(wildcard $(BUILD_DIR)/$(1)/final/$(1).def) $(BUILD_DIR)/$(1)/place/$(1).def))
VT_DEFS = $(foreach level,adccal_part adccal_top,$(level)=$(call vt_def,$(level)))

.PHONY: check-vt-share check-vt-share-fault
check-vt-share:
	@python3 scripts/vt_share.py $(VT_DEFS)

# The partition with every RVT cell turned SLVT must fail.
check-vt-share-fault:
	@mkdir -p $(CHECKS_DIR)/vt_share_fault
	@sed -f tests/cases/vt_share_all_slvt.sed $(call vt_def,adccal_part) \
	  > $(CHECKS_DIR)/vt_share_fault/adccal_part.def
	@if python3 scripts/vt_share.py adccal_part=$(CHECKS_DIR)/vt_share_fault/adccal_part.def; then \
	  echo "fault not caught"; exit 1; else echo "fault caught"; fi

# FLAT TIMING
# The top and its four partitions timed flat, each level with its own parasitics, at the
# slow and fast corners in the func mode. A level is read from its sign-off run when it
# has one, else from the flow's routed database, which laypnr extracts, else from its
# placed database, with laypnr's placement estimate. The clocks stay ideal until both
# levels are routed.
FLAT_DIR := $(CHECKS_DIR)/flat_timing
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
FLAT_SDC ?= constraints/adccal_top.sdc
FLAT_REPORT ?= $(FLAT_DIR)/flat_timing.rst
ASAP7_NLDM := $(PLATFORM)/lib/NLDM
flat_libs = $(foreach vt,R L SL,$(foreach group,AO OA SIMPLE, \
  $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) $(BUFFER_MACRO_LIB)
FLAT_LIBS_slow := $(call flat_libs,SS)
FLAT_LIBS_fast := $(call flat_libs,FF)
FLAT_SPEF_slow := SS
FLAT_SPEF_fast := FF

flat_signoff = $(and $(wildcard $(SIGNOFF_OUT)/$(1)/layout/final.v),$(wildcard $(SIGNOFF_OUT)/$(1)/parasitics/SS.spef),$(wildcard $(SIGNOFF_OUT)/$(1)/parasitics/FF.spef))
flat_source = $(if $(call flat_signoff,$(1)),signoff,$(if $(wildcard $(BUILD_DIR)/$(1)/final/$(1).odb),final,place))
flat_netlist = $(if $(filter signoff,$(call flat_source,$(1))),$(SIGNOFF_OUT)/$(1)/layout/final.v,$(BUILD_DIR)/$(1)/$(call flat_source,$(1))/$(1).v)
flat_spef = $(if $(filter signoff,$(call flat_source,$(1))),$(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef,$(FLAT_DIR)/$(1).$(call flat_source,$(1)).spef)
FLAT_CLOCKS ?= $(if $(filter place,$(call flat_source,adccal_part) $(call flat_source,adccal_top)),ideal,propagated)
FLAT_INPUTS = $(call flat_netlist,adccal_part) $(call flat_netlist,adccal_top) \
  $(foreach corner,SS FF,$(call flat_spef,adccal_part,$(corner)) $(call flat_spef,adccal_top,$(corner)))
flat_words = $(if $(filter signoff,$(1)),sign-off run,$(if $(filter final,$(1)),routed database,placed database))
FLAT_LEVELS = adccal_part from its $(call flat_words,$(call flat_source,adccal_part)) and adccal_top from its $(call flat_words,$(call flat_source,adccal_top)), clocks $(FLAT_CLOCKS)

# The flow's databases are read here but never rebuilt. Parasitics are made again
# whenever their database is newer.
$(FLAT_DIR)/%.spef: FORCE
	@mkdir -p $(@D)
	@level=$(basename $*); stage=$(subst .,,$(suffix $*)); db=$(BUILD_DIR)/$$level/$$stage/$$level.odb; \
	test -f $$db || { echo "no database $$db"; exit 1; }; \
	if [ ! -f $@ ] || [ $$db -nt $@ ] || [ scripts/parasitics.tcl -nt $@ ]; then \
	  PARASITICS_LIBS='$(FLAT_LIBS_slow)' PARASITICS_DB=$$db PARASITICS_STAGE=$$stage PARASITICS_SPEF=$@ \
	  laypnr -exit scripts/parasitics.tcl > $@.log 2>&1 || { tail -5 $@.log; rm -f $@; exit 1; }; \
	fi

# One flat file of parasitics for each corner, with the partitions' nets under their
# instances and each boundary net joined at the partition pin.
FLAT_SPEF_FILES = $(FLAT_DIR)/flat.SS.spef $(FLAT_DIR)/flat.FF.spef
$(FLAT_DIR)/flat.%.spef: FORCE $(filter $(FLAT_DIR)/%,$(sort $(FLAT_INPUTS)))
	@top=$(call flat_spef,adccal_top,$*); part=$(call flat_spef,adccal_part,$*); \
	if [ ! -f $@ ] || [ $$top -nt $@ ] || [ $$part -nt $@ ] || [ scripts/merge_spef.py -nt $@ ]; then \
	  python3 scripts/merge_spef.py --top $$top --block $$part --out $@.new > $@.log 2>&1 \
	  && mv $@.new $@ || { tail -3 $@.log; rm -f $@.new; exit 1; }; \
	fi

# $(1): corner, $(2): folder, $(3): constraints
flat_timing_corner = rm -rf $(2)/$(1) && mkdir -p $(2)/$(1) && \
  FLAT_CORNER=$(1) FLAT_OUT=$(2)/$(1) FLAT_LIBS='$(FLAT_LIBS_$(1))' FLAT_SDC=$(3) \
  FLAT_NETLISTS='$(call flat_netlist,adccal_part) $(call flat_netlist,adccal_top)' \
  FLAT_SPEF=$(FLAT_DIR)/flat.$(FLAT_SPEF_$(1)).spef \
  FLAT_CLOCKS=$(FLAT_CLOCKS) timeout 1800 sta -no_init -no_splash -exit scripts/flat_timing.tcl \
  > $(2)/$(1)/sta.log 2>&1 || grep -a "^Error" $(2)/$(1)/sta.log | tail -3

.PHONY: check-flat-timing check-flat-timing-fault flat-timing-inputs
flat-timing-inputs: $(FLAT_SPEF_FILES)

check-flat-timing: flat-timing-inputs
	@echo "flat timing with $(FLAT_LEVELS)"
	@( $(call flat_timing_corner,slow,$(FLAT_DIR),$(FLAT_SDC)) ) & \
	( $(call flat_timing_corner,fast,$(FLAT_DIR),$(FLAT_SDC)) ) & wait
	@python3 scripts/flat_timing_report.py --dir $(FLAT_DIR) --out $(FLAT_REPORT) \
	  --source "Timed with $(FLAT_LEVELS)." --inputs $(sort $(FLAT_INPUTS))

# The same run with partition 2's ck_div4 given 500 ps of source latency must fail.
check-flat-timing-fault: flat-timing-inputs
	@( $(call flat_timing_corner,slow,$(FLAT_DIR)/fault,tests/cases/flat_timing_late_div4.sdc) ) & \
	( $(call flat_timing_corner,fast,$(FLAT_DIR)/fault,tests/cases/flat_timing_late_div4.sdc) ) & wait
	@python3 scripts/flat_timing_report.py --dir $(FLAT_DIR)/fault --out $(FLAT_DIR)/fault/flat_timing.rst \
	  --source "Fault case" > $(FLAT_DIR)/fault/report.txt 2>&1; \
	tail -4 $(FLAT_DIR)/fault/report.txt; \
	if tail -1 $(FLAT_DIR)/fault/report.txt | grep -q "FLAT TIMING FAIL"; then echo "fault caught"; \
	else echo "fault not caught"; exit 1; fi

# CLOCK INSERTION AND SKEW
# The same flat view at the slow corner with the trees propagated: insertion from the
# corner pin and skew by domain over all five instances, skew at the crossing registers,
# and the forwarded clocks against the mean ck_div4 arrival.
SKEW_DIR := $(CHECKS_DIR)/clock_skew
SKEW_SDC ?= constraints/adccal_top.sdc
SKEW_REPORT ?= $(SKEW_DIR)/clock_skew.rst
SKEW_INPUTS = $(call flat_netlist,adccal_part) $(call flat_netlist,adccal_top) \
  $(call flat_spef,adccal_part,SS) $(call flat_spef,adccal_top,SS)

# $(1): folder, $(2): constraints
clock_skew_run = rm -rf $(1) && mkdir -p $(1) && \
  SKEW_OUT=$(1) FLAT_LIBS='$(FLAT_LIBS_slow)' FLAT_SDC=$(2) \
  FLAT_NETLISTS='$(call flat_netlist,adccal_part) $(call flat_netlist,adccal_top)' \
  FLAT_SPEF=$(FLAT_DIR)/flat.SS.spef \
  FLAT_CLOCKS=$(FLAT_CLOCKS) timeout 1800 sta -no_init -no_splash -exit scripts/clock_skew.tcl \
  > $(1)/sta.log 2>&1 || grep -a "^Error" $(1)/sta.log | tail -3

.PHONY: check-clock-skew check-clock-skew-fault
check-clock-skew: $(FLAT_DIR)/flat.SS.spef
	@echo "clock skew with $(FLAT_LEVELS)"
	@$(call clock_skew_run,$(SKEW_DIR)/slow,$(SKEW_SDC))
	@python3 scripts/clock_skew_report.py --dir $(SKEW_DIR)/slow --out $(SKEW_REPORT) \
	  --source "Measured with $(FLAT_LEVELS)." --inputs $(sort $(SKEW_INPUTS))

# The same measurement with partition 2's ck_div4 given 500 ps of source latency must fail.
check-clock-skew-fault: $(FLAT_DIR)/flat.SS.spef
	@$(call clock_skew_run,$(SKEW_DIR)/fault,tests/cases/flat_timing_late_div4.sdc)
	@python3 scripts/clock_skew_report.py --dir $(SKEW_DIR)/fault --out $(SKEW_DIR)/fault/clock_skew.rst \
	  --source "Fault case" > $(SKEW_DIR)/fault/report.txt 2>&1; \
	grep -A8 "^Result" $(SKEW_DIR)/fault/clock_skew.rst; tail -1 $(SKEW_DIR)/fault/report.txt; \
	if tail -1 $(SKEW_DIR)/fault/report.txt | grep -q "CLOCK SKEW FAIL"; then echo "fault caught"; \
	else echo "fault not caught"; exit 1; fi
