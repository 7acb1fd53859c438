# PROJECT CHECKS RUN IN POPPY

POPPY ?= poppy
KIT_MODELS := $(PLATFORM)/verilog/stdcell
SIM_CELL_MODELS := $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v
CHECKS_DIR := $(BUILD_DIR)/checks

# LEVEL SOURCES
# A level is read from its sign-off run when it has one, else from the flow's routed
# database, else from its placed database. TOP_RUN, TOP_FINAL and TOP_PLACE name
# another layout of the top, such as the release 1.1 ECO, which has no placed stage.
# PART_RUN, PART_FINAL and PART_PLACE do the same for the partition.
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
TOP_RUN ?= adccal_top
TOP_FINAL ?= $(BUILD_DIR)/adccal_top/final
TOP_PLACE ?= $(BUILD_DIR)/adccal_top/place
PART_RUN ?= adccal_part
PART_FINAL ?= $(BUILD_DIR)/adccal_part/final
PART_PLACE ?= $(BUILD_DIR)/adccal_part/place
level_run = $(if $(filter adccal_top,$(1)),$(TOP_RUN),$(if $(filter adccal_part,$(1)),$(PART_RUN),$(1)))
level_dir = $(if $(filter adccal_top,$(1)),$(if $(filter final,$(2)),$(TOP_FINAL),$(TOP_PLACE)),$(if \
  $(filter adccal_part,$(1)),$(if $(filter final,$(2)),$(PART_FINAL),$(PART_PLACE)),$(BUILD_DIR)/$(1)/$(2)))

flat_signoff = $(and $(wildcard $(SIGNOFF_OUT)/$(call level_run,$(1))/layout/final.v),$(wildcard $(SIGNOFF_OUT)/$(call level_run,$(1))/parasitics/SS.spef),$(wildcard $(SIGNOFF_OUT)/$(call level_run,$(1))/parasitics/FF.spef))
flat_source = $(if $(call flat_signoff,$(1)),signoff,$(if $(or $(wildcard $(call level_dir,$(1),final)/$(1).odb),$(if $(call level_dir,$(1),place),,none)),final,place))
flat_netlist = $(if $(filter signoff,$(call flat_source,$(1))),$(SIGNOFF_OUT)/$(call level_run,$(1))/layout/final.v,$(call level_dir,$(1),$(call flat_source,$(1)))/$(1).v)
level_def = $(if $(wildcard $(SIGNOFF_OUT)/$(call level_run,$(1))/layout/final.def),$(SIGNOFF_OUT)/$(call level_run,$(1))/layout/final.def,$(firstword $(wildcard $(call level_dir,$(1),final)/$(1).def) $(call level_dir,$(1),$(if $(call level_dir,$(1),place),place,final))/$(1).def))

# RELEASE 1.1 TOP
# The ECO layout of the 1.0 top, with the 1.0 partition, from its sign-off run, else
# from the ECO's final folder. Its results go to a folder of their own. The 1.0 top is
# the base that its new registers and its utilization are measured against.
ECO_CHECK_RUN := adccal_top-eco1
ECO_CHECK_FINAL ?= $(BUILD_DIR)/eco1/final
ECO_CHECK_DIR ?= $(CHECKS_DIR)/eco1
ECO_FLAT_REPORT ?= $(ECO_CHECK_DIR)/flat_timing/flat_timing.rst
ECO_SKEW_REPORT ?= $(ECO_CHECK_DIR)/clock_skew/clock_skew.rst
ECO_CHECK_SETTINGS = TOP_RUN=$(ECO_CHECK_RUN) TOP_FINAL=$(ECO_CHECK_FINAL) TOP_PLACE= \
  CHECKS_DIR=$(ECO_CHECK_DIR) FLAT_REPORT=$(ECO_FLAT_REPORT) SKEW_REPORT=$(ECO_SKEW_REPORT) \
  TOP_BASE_NETLIST=$(call flat_netlist,adccal_top) TOP_BASE_DEF=$(call level_def,adccal_top)

# Any check of this file on that top, for example make eco-check-clock-skew.
eco-check-%:
	@$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) check-$*

.PHONY: check-reset-phase check-reset-phase-fault check-reset-phase-netlist \
  check-reset-phase-netlist-fault

# RESET AND DIVIDER PHASE
# Each run powers up with rst_n low and releases it at one point of the ck_adc phase,
# then resets in mid-traffic: long resets released at four points and two shortest
# pulses. All five dividers must be in phase within two ck_div4 cycles of release and
# no control output unknown after it. A row is start/release/pulse, in ck_adc cycles,
# and its start is unknown (four states from X), random:N (two states, start drawn
# with seed N) or initreg:N (four states, the cells' registers drawn with seed N). A
# run passes only on its own closing line.
RESET_DIR := $(CHECKS_DIR)/reset_phase
RESET_ROWS := unknown/0.10/0.05 unknown/1.35/0.30 unknown/2.60/0.55 unknown/3.85/0.80 \
  random:1/0.10/0.30 random:2/1.35/0.55 random:3/2.60/0.80 random:4/3.85/0.05
RESET_NETLIST_ROWS := $(RESET_ROWS) \
  initreg:1/0.10/0.55 initreg:2/1.35/0.80 initreg:3/2.60/0.05 initreg:4/3.85/0.30
RESET_FAULT_ROWS := unknown/0.10/0.05 random:1/1.35/0.30
RESET_RTL_FILES = $(RTL_FILES) models/fakeregfile_128x64.sv $(SIM_CELL_MODELS)
RESET_FAULT_RTL_FILES = $(filter-out rtl/clock_divider.sv,$(RTL_FILES)) \
  tests/cases/clock_divider_no_sync.sv models/fakeregfile_128x64.sv $(SIM_CELL_MODELS)

# The gate runs take each level's sign-off netlist, else its routed or placed one.
RESET_TOP_NETLIST ?= $(call flat_netlist,adccal_top)
RESET_PART_NETLIST ?= $(call flat_netlist,adccal_part)
reset_netlist_files = $(1) $(2) models/fakeregfile_128x64.sv $(SCAN_CELL_MODELS) $(SCAN_VT_MODELS)

# $(1): folder, $(2): design files, $(3): rows, $(4): simulator options
define reset_phase_runs
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(2) tests/reset_phase_tb.sv > $(1)/files.f
	@run=0; for row in $(3); do \
	  run=$$((run + 1)); set -- $$(echo $$row | tr / ' '); \
	  case $$1 in \
	    random:*) start="--two-state=$$1 --two-state-module adccal_top";; \
	    initreg:*) start="-initreg random:$${1#initreg:}";; \
	    *) start="";; \
	  esac; \
	  timeout 900 $(POPPY) sim -f $(1)/files.f $(4) --top reset_phase_tb --seed $$run -nospecify \
	    --threads 4 $$start +start=$$1 +release_at=$$2 +pulse_at=$$3 > $(1)/run$$run.log 2>&1; \
	  grep "^SCENARIO" $(1)/run$$run.log | sed "s/^SCENARIO/run$$run/" >> $(1)/scenarios.txt; \
	  last=$$(tail -1 $(1)/run$$run.log); \
	  case "$$last" in "RESET PHASE PASS") result=pass;; "RESET PHASE FAIL"*) result=fail;; \
	    *) result="no closing line: $$last";; esac; \
	  echo "run$$run $$row $$result" >> $(1)/runs.txt; \
	done; true
endef

# $(1): folder
define reset_phase_result
	@cat $(1)/scenarios.txt 2>/dev/null || true
	@grep -h "^FAIL" $(1)/run*.log | head -20 || true
	@grep -v " pass$$" $(1)/runs.txt || true
	@runs=$$(wc -l < $(1)/runs.txt); failed=$$(grep -vc " pass$$" $(1)/runs.txt); \
	if [ $$failed -eq 0 ]; then echo "RESET PHASE PASS: $$runs runs"; \
	else echo "RESET PHASE FAIL: $$failed of $$runs runs"; exit 1; fi
endef

# A fault counts as caught only where every run fails a partition divider in a long
# reset, which passes with the real divider from every start.
define reset_phase_fault_result
	@grep -h "^FAIL long-reset" $(1)/run*.log | head -5 || true
	@caught=0; runs=0; for log in $(1)/run*.log; do runs=$$((runs + 1)); \
	  grep -q "^FAIL long-reset.*divider [1-4]" $$log && caught=$$((caught + 1)); done; \
	echo "$$caught of $$runs runs caught the fault"; \
	if [ $$caught -eq $$runs ] && [ $$runs -gt 0 ]; then echo "fault caught"; \
	else echo "fault not caught"; exit 1; fi
endef

check-reset-phase:
	$(call reset_phase_runs,$(RESET_DIR)/rtl,$(RESET_RTL_FILES),$(RESET_ROWS),)
	$(call reset_phase_result,$(RESET_DIR)/rtl)

# The same runs with a divider that ignores sync_phase must fail.
check-reset-phase-fault:
	$(call reset_phase_runs,$(RESET_DIR)/rtl_fault,$(RESET_FAULT_RTL_FILES),$(RESET_FAULT_ROWS),)
	$(call reset_phase_fault_result,$(RESET_DIR)/rtl_fault)

# The LVT and SLVT models are made through a second make, because their rule and
# names stand further down this file.
check-reset-phase-netlist:
	@test -f $(RESET_TOP_NETLIST) && test -f $(RESET_PART_NETLIST) \
	  || { echo "no netlist $(RESET_TOP_NETLIST) or $(RESET_PART_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory -s $(SCAN_VT_MODELS) > /dev/null
	@echo "reset phase on $(RESET_TOP_NETLIST) and $(RESET_PART_NETLIST)"
	$(call reset_phase_runs,$(RESET_DIR)/netlist,$(call reset_netlist_files,$(RESET_TOP_NETLIST),$(RESET_PART_NETLIST)),$(RESET_NETLIST_ROWS),+define+NETLIST)
	$(call reset_phase_result,$(RESET_DIR)/netlist)

# The same runs with the partition's sync_phase register tied low in a copy of its
# netlist must fail.
check-reset-phase-netlist-fault:
	@test -f $(RESET_TOP_NETLIST) && test -f $(RESET_PART_NETLIST) \
	  || { echo "no netlist $(RESET_TOP_NETLIST) or $(RESET_PART_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory -s $(SCAN_VT_MODELS) > /dev/null
	@mkdir -p $(RESET_DIR)
	@sed -f tests/cases/partition_no_phase_sync.sed $(RESET_PART_NETLIST) > $(RESET_DIR)/adccal_part_no_sync.v
	@cmp -s $(RESET_PART_NETLIST) $(RESET_DIR)/adccal_part_no_sync.v \
	  && { echo "the tie matched nothing"; exit 1; } || true
	$(call reset_phase_runs,$(RESET_DIR)/netlist_fault,$(call reset_netlist_files,$(RESET_TOP_NETLIST),$(RESET_DIR)/adccal_part_no_sync.v),$(RESET_FAULT_ROWS),+define+NETLIST)
	$(call reset_phase_fault_result,$(RESET_DIR)/netlist_fault)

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
SCAN_FAULT_CASE ?= tests/cases/scan_chain_cut.sed
SCAN_FAULT_RUN ?= scan_shift_fault

check-scan-shift-fault: $(SCAN_VT_MODELS)
	@mkdir -p $(CHECKS_DIR)/$(SCAN_FAULT_RUN)
	@sed -f $(SCAN_FAULT_CASE) $(SCAN_TOP_NETLIST) > $(CHECKS_DIR)/$(SCAN_FAULT_RUN)/adccal_top.v
	@cmp -s $(SCAN_TOP_NETLIST) $(CHECKS_DIR)/$(SCAN_FAULT_RUN)/adccal_top.v \
	  && { echo "the cut matched nothing"; exit 1; } || true
	$(call scan_shift_run,$(SCAN_FAULT_RUN),$(CHECKS_DIR)/$(SCAN_FAULT_RUN)/adccal_top.v,$(SCAN_PART_NETLIST))
	@grep "^ERROR" $(CHECKS_DIR)/$(SCAN_FAULT_RUN)/sim.log | head -5
	@tail -1 $(CHECKS_DIR)/$(SCAN_FAULT_RUN)/sim.log
	@if tail -1 $(CHECKS_DIR)/$(SCAN_FAULT_RUN)/sim.log | grep -q "SCAN SHIFT FAIL"; then \
	  echo "fault caught"; else echo "fault not caught"; exit 1; fi

# SLVT SHARE
# Standard cells of each level by threshold voltage, from the DEF of its sign-off run,
# else its routed or placed DEF. Taps, fillers and decaps are not counted.
VT_DEFS = $(foreach level,adccal_part adccal_top,$(call level_run,$(level))=$(call level_def,$(level)))

.PHONY: check-vt-share check-vt-share-fault
check-vt-share:
	@python3 scripts/vt_share.py $(VT_DEFS)

# The partition, or the level that VT_FAULT_LEVEL names, with every RVT cell turned
# SLVT must fail.
VT_FAULT_LEVEL ?= adccal_part

check-vt-share-fault:
	@mkdir -p $(CHECKS_DIR)/vt_share_fault
	@sed -f tests/cases/vt_share_all_slvt.sed $(call level_def,$(VT_FAULT_LEVEL)) \
	  > $(CHECKS_DIR)/vt_share_fault/$(VT_FAULT_LEVEL).def
	@if python3 scripts/vt_share.py $(VT_FAULT_LEVEL)=$(CHECKS_DIR)/vt_share_fault/$(VT_FAULT_LEVEL).def; then \
	  echo "fault not caught"; exit 1; else echo "fault caught"; fi

# FLAT TIMING
# The top and its four partitions timed flat, each level with its own parasitics, at the
# slow and fast corners in the func mode. A level is read from its sign-off run when it
# has one, else from the flow's routed database, which laypnr extracts, else from its
# placed database, with laypnr's placement estimate. The clocks stay ideal until both
# levels are routed.
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_SDC ?= constraints/adccal_top.sdc
FLAT_FAULT_SDC ?= tests/cases/flat_timing_late_div4.sdc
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

flat_spef = $(if $(filter signoff,$(call flat_source,$(1))),$(SIGNOFF_OUT)/$(call level_run,$(1))/parasitics/$(2).spef,$(FLAT_DIR)/$(1).$(call flat_source,$(1)).spef)
FLAT_CLOCKS ?= $(if $(filter place,$(call flat_source,adccal_part) $(call flat_source,adccal_top)),ideal,propagated)
FLAT_INPUTS = $(call flat_netlist,adccal_part) $(call flat_netlist,adccal_top) \
  $(foreach corner,SS FF,$(call flat_spef,adccal_part,$(corner)) $(call flat_spef,adccal_top,$(corner)))
flat_words = $(if $(filter signoff,$(1)),sign-off run,$(if $(filter final,$(1)),routed database,placed database))
FLAT_LEVELS = $(call level_run,adccal_part) from its $(call flat_words,$(call flat_source,adccal_part)) and $(TOP_RUN) from its $(call flat_words,$(call flat_source,adccal_top)), clocks $(FLAT_CLOCKS)

# The flow's databases are read here but never rebuilt. Parasitics are made again
# whenever their database is newer or another one, which the file .inputs records.
$(FLAT_DIR)/%.spef: FORCE
	@mkdir -p $(@D)
	@level=$(basename $*); stage=$(subst .,,$(suffix $*)); db=$(call level_dir,$(basename $*),$(subst .,,$(suffix $*)))/$(basename $*).odb; \
	test -f $$db || { echo "no database $$db"; exit 1; }; \
	if [ ! -f $@ ] || [ $$db -nt $@ ] || [ scripts/parasitics.tcl -nt $@ ] || [ "$$db" != "$$(cat $@.inputs 2>/dev/null)" ]; then \
	  PARASITICS_LIBS='$(FLAT_LIBS_slow)' PARASITICS_DB=$$db PARASITICS_STAGE=$$stage PARASITICS_SPEF=$@ \
	  laypnr -exit scripts/parasitics.tcl > $@.log 2>&1 || { tail -5 $@.log; rm -f $@; exit 1; }; \
	  echo "$$db" > $@.inputs; \
	fi

# One flat file of parasitics for each corner, with the partitions' nets under their
# instances and each boundary net joined at the partition pin, made again when its
# inputs change. The rule is static because make takes a pattern rule whose inputs are
# yet to be extracted as no match, and would extract a level called flat instead.
FLAT_SPEF_FILES = $(FLAT_DIR)/flat.SS.spef $(FLAT_DIR)/flat.FF.spef
$(FLAT_SPEF_FILES): $(FLAT_DIR)/flat.%.spef: FORCE $(filter $(FLAT_DIR)/%,$(sort $(FLAT_INPUTS)))
	@mkdir -p $(@D)
	@top=$(call flat_spef,adccal_top,$*); part=$(call flat_spef,adccal_part,$*); \
	if [ ! -f $@ ] || [ $$top -nt $@ ] || [ $$part -nt $@ ] || [ scripts/merge_spef.py -nt $@ ] \
	  || [ "$$top $$part" != "$$(cat $@.inputs 2>/dev/null)" ]; then \
	  python3 scripts/merge_spef.py --top $$top --block $$part --out $@.new > $@.log 2>&1 \
	  && mv $@.new $@ && echo "$$top $$part" > $@.inputs || { tail -3 $@.log; rm -f $@.new; exit 1; }; \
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
	@( $(call flat_timing_corner,slow,$(FLAT_DIR)/fault,$(FLAT_FAULT_SDC)) ) & \
	( $(call flat_timing_corner,fast,$(FLAT_DIR)/fault,$(FLAT_FAULT_SDC)) ) & wait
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

# A top with a base is also searched for registers that the base lacks, or whose
# names match SKEW_NEW_REGISTERS, and each must arrive within the spread of the
# decoder's other ck_div4 registers.
TOP_BASE_NETLIST ?=
SKEW_NEW_REGISTERS ?= $(if $(TOP_BASE_NETLIST),*trim_hold*)

# $(1): folder, $(2): constraints, $(3): damage to the timing, sourced before measuring
clock_skew_run = rm -rf $(1) && mkdir -p $(1) && \
  SKEW_OUT=$(1) FLAT_LIBS='$(FLAT_LIBS_slow)' FLAT_SDC=$(2) SKEW_DAMAGE=$(3) \
  SKEW_BASE_NETLIST=$(TOP_BASE_NETLIST) SKEW_NEW_REGISTERS='$(SKEW_NEW_REGISTERS)' \
  FLAT_NETLISTS='$(call flat_netlist,adccal_part) $(call flat_netlist,adccal_top)' \
  FLAT_SPEF=$(FLAT_DIR)/flat.SS.spef \
  FLAT_CLOCKS=$(FLAT_CLOCKS) timeout 1800 sta -no_init -no_splash -exit scripts/clock_skew.tcl \
  > $(1)/sta.log 2>&1 || grep -a "^Error" $(1)/sta.log | tail -3

.PHONY: check-clock-skew check-clock-skew-fault check-clock-skew-new-register-fault
check-clock-skew: $(FLAT_DIR)/flat.SS.spef
	@echo "clock skew with $(FLAT_LEVELS)"
	@$(call clock_skew_run,$(SKEW_DIR)/slow,$(SKEW_SDC))
	@python3 scripts/clock_skew_report.py --dir $(SKEW_DIR)/slow --out $(SKEW_REPORT) \
	  --source "Measured with $(FLAT_LEVELS)." --inputs $(sort $(SKEW_INPUTS))

# The same measurement with partition 2's ck_div4 given 500 ps of source latency must fail.
check-clock-skew-fault: $(FLAT_DIR)/flat.SS.spef
	@$(call clock_skew_run,$(SKEW_DIR)/fault,$(FLAT_FAULT_SDC))
	@python3 scripts/clock_skew_report.py --dir $(SKEW_DIR)/fault --out $(SKEW_DIR)/fault/clock_skew.rst \
	  --source "Fault case" > $(SKEW_DIR)/fault/report.txt 2>&1; \
	grep -A8 "^Result" $(SKEW_DIR)/fault/clock_skew.rst; tail -1 $(SKEW_DIR)/fault/report.txt; \
	if tail -1 $(SKEW_DIR)/fault/report.txt | grep -q "CLOCK SKEW FAIL"; then echo "fault caught"; \
	else echo "fault not caught"; exit 1; fi

# The new register with its clock wire at 30 ps must fail, within the domain's limits.
check-clock-skew-new-register-fault: $(FLAT_DIR)/flat.SS.spef
	@test -n "$(TOP_BASE_NETLIST)$(SKEW_NEW_REGISTERS)" \
	  || { echo "no base netlist and no register pattern: run make eco-check-clock-skew-new-register-fault"; exit 1; }
	@$(call clock_skew_run,$(SKEW_DIR)/new_register_fault,$(SKEW_SDC),tests/cases/clock_skew_new_register_late.tcl)
	@python3 scripts/clock_skew_report.py --dir $(SKEW_DIR)/new_register_fault \
	  --out $(SKEW_DIR)/new_register_fault/clock_skew.rst --source "Fault case" \
	  > $(SKEW_DIR)/new_register_fault/report.txt 2>&1; \
	grep -A8 "^Result" $(SKEW_DIR)/new_register_fault/clock_skew.rst; tail -1 $(SKEW_DIR)/new_register_fault/report.txt; \
	if grep -q "^\* new register .* outside" $(SKEW_DIR)/new_register_fault/clock_skew.rst; then echo "fault caught"; \
	else echo "fault not caught"; exit 1; fi

# TOP UTILIZATION
# The top's own cells and macros over its core outside the partition outlines, from the
# DEF that the checks read, with taps, fillers and decaps left out. The specification's
# 52% is held at placement by check-floorplan-top. A routed layout carries its clock
# tree and hold repair as well, so its figure is given beside its base's, without a limit.
TOP_BASE_DEF ?=
UTILIZATION_LEFS = $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(BUFFER_MACRO_LEF) $(BUILD_DIR)/adccal_part/abstract/adccal_part.lef

.PHONY: check-utilization
check-utilization:
	@python3 scripts/utilization.py --def $(call level_def,adccal_top) $(if $(TOP_BASE_DEF),--base $(TOP_BASE_DEF)) \
	  --lef $(UTILIZATION_LEFS)

# MUTANTS PROVED EQUIVALENT
# Each case writes a surviving mutant, or a mutation that must show, into a copy of
# the RTL and proves the module against the RTL as it stands (run record 14).
MUTANT_CASES := $(sort $(wildcard tests/cases/mutant_*.sed tests/cases/mutant_*.sv))
MUTANT_DIR := $(CHECKS_DIR)/mutant_proofs

.PHONY: check-mutant-proofs
check-mutant-proofs: eco-src rel20-src
	@failed=0; for case in $(MUTANT_CASES); do \
	  MUTANT_LIBS='$(filter %RVT_SS_nldm_211120.lib.gz %RVT_SS_nldm_220122.lib.gz %RVT_SS_nldm_220123.lib,$(CELL_LIBS))' \
	  MUTANT_CLOCKS='ck_adc ck_div4' tools/mutant_proof.sh $$case $(MUTANT_DIR)/$$(basename $$case | sed 's/\.[a-z]*$$//') \
	    || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "MUTANT PROOFS FAIL: $$failed of $(words $(MUTANT_CASES)) cases"; exit 1; fi; \
	echo "MUTANT PROOFS PASS: $(words $(MUTANT_CASES)) cases"

# RELEASE 2.0
# The 1.25 GHz layouts of both levels, each from its sign-off run, else from its own
# flow folders, timed with the 2.0 constraints. Their results go to a folder of their
# own. The spare flops are clocked, tied and chained, so every check takes them as
# ordinary registers. No base netlist is given, because the 2.0 top is built afresh
# and would otherwise count every spare flop as a new register of the 1.1 kind. The
# routed 1.0 top is the base of the utilization figure.
REL20_PART_SDC := constraints/adccal_part_1250.sdc
REL20_TOP_SDC := constraints/adccal_top_1250.sdc
REL20_PERIOD := 800
REL20_PART_FINAL ?= $(BUILD_DIR)/adccal_part_1250/final
REL20_PART_PLACE ?= $(BUILD_DIR)/adccal_part_1250/place
REL20_PART_ABSTRACT ?= $(BUILD_DIR)/adccal_part_1250/abstract
REL20_TOP_FINAL ?= $(BUILD_DIR)/adccal_top_1250/final
REL20_TOP_PLACE ?= $(BUILD_DIR)/adccal_top_1250/place
REL20_CHECK_DIR ?= $(CHECKS_DIR)/rel20
REL20_CHECK_SETTINGS = PART_RUN=adccal_part_1250 PART_FINAL=$(REL20_PART_FINAL) PART_PLACE=$(REL20_PART_PLACE) \
  TOP_RUN=adccal_top_1250 TOP_FINAL=$(REL20_TOP_FINAL) TOP_PLACE=$(REL20_TOP_PLACE) CHECKS_DIR=$(REL20_CHECK_DIR) \
  FLAT_SDC=$(REL20_TOP_SDC) SKEW_SDC=$(REL20_TOP_SDC) FLAT_PERIOD=$(REL20_PERIOD) \
  FLAT_FAULT_SDC=tests/cases/flat_timing_late_div4_1250.sdc \
  FLAT_REPORT=$(REL20_CHECK_DIR)/flat_timing/flat_timing.rst SKEW_REPORT=$(REL20_CHECK_DIR)/clock_skew/clock_skew.rst \
  TOP_BASE_NETLIST= TOP_BASE_DEF=$(call level_def,adccal_top) \
  'UTILIZATION_LEFS=$(subst $(BUILD_DIR)/adccal_part/abstract/,$(REL20_PART_ABSTRACT)/,$(UTILIZATION_LEFS))' \
  WORST_PART_SDC=$(REL20_PART_SDC) WORST_PART_VIEW=$(REL20_PART_ABSTRACT)/adccal_part_slow.lib

# Any check of this file on the 2.0 layouts, for example make rel20-check-clock-skew.
rel20-check-%:
	@$(MAKE) --no-print-directory $(REL20_CHECK_SETTINGS) check-$*

.PHONY: rel20-worst-paths
rel20-worst-paths:
	@$(MAKE) --no-print-directory $(REL20_CHECK_SETTINGS) worst-paths

# CLOCK RELATIONS OF THE FLAT TIMING
# Every pair of the three functional clocks must be timed at both corners, each path
# at one period of the faster clock for setup and at the same edge for hold, unless
# the flat report states its exception.
FLAT_PERIOD ?= 888.9

.PHONY: check-flat-relations check-flat-relations-fault
check-flat-relations:
	@python3 scripts/flat_relations.py --dir $(FLAT_DIR) --period $(FLAT_PERIOD) --out $(FLAT_DIR)/relations.rst

# The same tables held to a ck_adc period 10% longer must fail.
check-flat-relations-fault:
	@python3 scripts/flat_relations.py --dir $(FLAT_DIR) --period $$(awk 'BEGIN { print $(FLAT_PERIOD) * 1.1 }') \
	  --out $(FLAT_DIR)/relations_fault.rst > $(FLAT_DIR)/relations_fault.txt 2>&1; \
	grep -m3 "^finding" $(FLAT_DIR)/relations_fault.txt; tail -1 $(FLAT_DIR)/relations_fault.txt; \
	if tail -1 $(FLAT_DIR)/relations_fault.txt | grep -q "FLAT RELATIONS FAIL"; then echo "fault caught"; \
	else echo "fault not caught"; exit 1; fi

# WORST SETUP PATHS
# The worst endpoints of each level alone and of the flat view at the slow corner, with
# their logic depth, cells, wire and clock shares and a class of cause. A level is timed
# from its own flow folder with its own parasitics, and the top with the partition's
# timing view. The flat view is that of the flat timing. With WORST_TRIAL set to L or
# SL, each level is then timed again with the RVT cells of its paths below WORST_MARGIN
# swapped for that threshold, in the timer only. The flat view takes no trial, because
# it would swap each partition instance apart.
WORST_COUNT ?= 20
WORST_TRIAL ?=
WORST_MARGIN ?= 20
WORST_DIR = $(CHECKS_DIR)/worst_paths
WORST_PART_SDC ?= constraints/adccal_part.sdc
WORST_PART_VIEW ?= $(BUILD_DIR)/adccal_part/abstract/adccal_part_slow.lib
WORST_PART = $(call level_dir,adccal_part,final)/adccal_part
WORST_TOP = $(call level_dir,adccal_top,final)/adccal_top

# $(1): level, $(2): settings of the session
worst_paths_run = rm -rf $(WORST_DIR)/$(1) && mkdir -p $(WORST_DIR)/$(1) && \
  WORST_OUT=$(WORST_DIR)/$(1) WORST_COUNT=$(WORST_COUNT) WORST_LEVEL=$(1) WORST_MARGIN=$(WORST_MARGIN) $(2) \
  timeout 1800 sta -no_init -no_splash -exit scripts/worst_paths.tcl > $(WORST_DIR)/$(1)/sta.log 2>&1 \
  || { grep -a "^Error" $(WORST_DIR)/$(1)/sta.log | tail -3; echo "worst paths: the $(1) session stopped"; exit 1; }

.PHONY: worst-paths
worst-paths: flat-timing-inputs
	@for file in $(WORST_PART).v $(WORST_PART).spef $(WORST_TOP).v $(WORST_TOP).spef $(WORST_PART_VIEW); do \
	  test -f $$file || { echo "worst paths: no $$file"; exit 1; }; done
	@( $(call worst_paths_run,adccal_part,WORST_TRIAL=$(WORST_TRIAL) WORST_LIBS='$(FLAT_LIBS_slow)' WORST_NETLIST=$(WORST_PART).v \
	    WORST_SPEF=$(WORST_PART).spef WORST_SDC=$(WORST_PART_SDC)) ) & part=$$!; \
	( $(call worst_paths_run,adccal_top,WORST_TRIAL=$(WORST_TRIAL) WORST_LIBS='$(FLAT_LIBS_slow) $(WORST_PART_VIEW)' \
	    WORST_NETLIST=$(WORST_TOP).v \
	    WORST_SPEF=$(WORST_TOP).spef WORST_SDC=$(FLAT_SDC)) ) & top=$$!; \
	( $(call worst_paths_run,flat,WORST_TRIAL= FLAT_LIBS='$(FLAT_LIBS_slow)' FLAT_SDC=$(FLAT_SDC) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	    FLAT_NETLISTS='$(call flat_netlist,adccal_part) $(call flat_netlist,adccal_top)' \
	    FLAT_SPEF=$(FLAT_DIR)/flat.SS.spef) ) & flat=$$!; \
	wait $$part; status=$$?; wait $$top; status=$$((status + $$?)); wait $$flat; exit $$((status + $$?))
	@python3 scripts/worst_paths_report.py --out $(WORST_DIR)/worst_paths.rst --excerpts $(WORST_DIR) \
	  --level adccal_part $(WORST_DIR)/adccal_part "adccal_part from $(WORST_PART).v and .spef, $(WORST_PART_SDC)." \
	  --level adccal_top $(WORST_DIR)/adccal_top \
	    "$(TOP_RUN) from $(WORST_TOP).v and .spef with the view $(WORST_PART_VIEW), $(FLAT_SDC)." \
	  --level flat $(WORST_DIR)/flat "Flat, $(FLAT_LEVELS), $(FLAT_SDC)."

# THE 1.0 PARTITION AND 1.1 TOP AT 800 PS
# The release 2.0 constraints on the layouts that it replaces, before any change. The
# flat timing is expected to fail, so its verdict is kept and the target stops only
# where a run gives none.
TIMING800_DIR := $(BUILD_DIR)/checks/timing800
TIMING800_SETTINGS = TOP_RUN=$(ECO_CHECK_RUN) TOP_FINAL=$(ECO_CHECK_FINAL) TOP_PLACE= CHECKS_DIR=$(TIMING800_DIR) \
  FLAT_SDC=$(REL20_TOP_SDC) FLAT_PERIOD=$(REL20_PERIOD) FLAT_REPORT=$(TIMING800_DIR)/flat_timing/flat_timing.rst \
  WORST_PART_SDC=$(REL20_PART_SDC) WORST_TRIAL=L

# The same flat timing at 888.9 ps, on the same layouts and parasitics, is the
# reference for each row's loss.
TIMING888_SETTINGS = TOP_RUN=$(ECO_CHECK_RUN) TOP_FINAL=$(ECO_CHECK_FINAL) TOP_PLACE= \
  CHECKS_DIR=$(TIMING800_DIR)/reference FLAT_REPORT=$(TIMING800_DIR)/reference/flat_timing/flat_timing.rst

# $(1): settings, $(2): log
timing800_flat = $(MAKE) --no-print-directory $(1) check-flat-timing > $(2) 2>&1; \
  grep "^negative" $(2); grep -E "^FLAT TIMING (PASS|FAIL: [0-9]+ negative slacks)$$" $(2) || { tail -5 $(2); exit 1; }

.PHONY: timing-800-base
timing-800-base:
	@mkdir -p $(TIMING800_DIR)
	@$(call timing800_flat,$(TIMING888_SETTINGS),$(TIMING800_DIR)/reference.txt)
	@$(call timing800_flat,$(TIMING800_SETTINGS),$(TIMING800_DIR)/flat_timing.txt)
	@$(MAKE) --no-print-directory $(TIMING800_SETTINGS) check-flat-relations > $(TIMING800_DIR)/relations.txt 2>&1 \
	  || { tail -5 $(TIMING800_DIR)/relations.txt; exit 1; }; tail -1 $(TIMING800_DIR)/relations.txt
	@$(MAKE) --no-print-directory $(TIMING800_SETTINGS) worst-paths > $(TIMING800_DIR)/worst_paths.txt 2>&1 \
	  || { tail -5 $(TIMING800_DIR)/worst_paths.txt; exit 1; }
	@grep -E "^(adccal_part|adccal_top|flat)$$|endpoints fail setup|^Trial" $(TIMING800_DIR)/worst_paths.txt
	@echo "tables in $(TIMING800_DIR)/worst_paths/worst_paths.rst, excerpts beside them"

# RELEASE 2.1
# The metal-only ECO of the 2.0 top over the 2.0 partition and its views, from the
# ECO's sign-off run, else from its final folder, timed with the 2.0 constraints. Its
# results go to a folder of their own. The routed 2.0 top that the ECO starts from is
# the base. No register is new against its netlist, so the spare flops that the ECO
# uses are named, and each is held to the decoder's ck_div4 spread as the 1.1 register
# was. The utilization is given beside the base's.
REL21_TOP_RUN := adccal_top_1250-eco1
REL21_TOP_FINAL ?= $(BUILD_DIR)/rel21/final
REL21_SPARES_USED ?= $(BUILD_DIR)/rel21/eco/spares_used.txt
REL21_BASE ?= $(REL20_TOP_FINAL)/adccal_top
REL21_CHECK_DIR ?= $(CHECKS_DIR)/rel21
REL21_NEW_REGISTERS = $(shell sed -n '/^spare_[0-9]*_flop[0-9]*$$/p' $(REL21_SPARES_USED) 2>/dev/null)
REL21_CHECK_SETTINGS = PART_RUN=adccal_part_1250 PART_FINAL=$(REL20_PART_FINAL) PART_PLACE=$(REL20_PART_PLACE) \
  TOP_RUN=$(REL21_TOP_RUN) TOP_FINAL=$(REL21_TOP_FINAL) TOP_PLACE= CHECKS_DIR=$(REL21_CHECK_DIR) \
  REL21_CHECK_DIR=$(REL21_CHECK_DIR) FLAT_SDC=$(REL20_TOP_SDC) SKEW_SDC=$(REL20_TOP_SDC) FLAT_PERIOD=$(REL20_PERIOD) \
  FLAT_FAULT_SDC=tests/cases/flat_timing_late_div4_1250.sdc \
  FLAT_REPORT=$(REL21_CHECK_DIR)/flat_timing/flat_timing.rst SKEW_REPORT=$(REL21_CHECK_DIR)/clock_skew/clock_skew.rst \
  TOP_BASE_NETLIST=$(REL21_BASE).v TOP_BASE_DEF=$(REL21_BASE).def 'SKEW_NEW_REGISTERS=$(REL21_NEW_REGISTERS)' \
  'UTILIZATION_LEFS=$(subst $(BUILD_DIR)/adccal_part/abstract/,$(REL20_PART_ABSTRACT)/,$(UTILIZATION_LEFS))' \
  WORST_PART_SDC=$(REL20_PART_SDC) WORST_PART_VIEW=$(REL20_PART_ABSTRACT)/adccal_part_slow.lib \
  VT_FAULT_LEVEL=adccal_top

# Any check of this file on the 2.1 layout, for example make rel21-check-clock-skew.
rel21-check-%:
	@$(MAKE) --no-print-directory $(REL21_CHECK_SETTINGS) check-$*

# The 2.0 cut and a cut at the scan input of the ECO's spare flop must each fail.
.PHONY: check-scan-shift-spare-fault
check-scan-shift-spare-fault:
	@$(MAKE) --no-print-directory SCAN_FAULT_CASE=tests/cases/scan_chain_cut_eco21_flop.sed \
	  SCAN_FAULT_RUN=scan_shift_fault_spare check-scan-shift-fault

# FLOORPLAN OF THE 2.1 LAYOUT
# The 2.0 top's floorplan check on the routed ECO layout, which must hold every cell
# and chain place of the base, and the spares that the ECO lists as used. It counts
# the spares left free in each region of the 2.0 grid.
REL21_FLOORPLAN_DIR = $(REL21_CHECK_DIR)/floorplan
REL21_FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_eco21_*))

# $(1): log, $(2): name of the session's log, $(3): list of used spares, $(4): damage
floorplan_eco21_run = $(adccal_top_1250_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
  RUN_LOG_NAME_STEM=$(2) CHECK_ODB=$(abspath $(REL21_TOP_FINAL))/adccal_top.odb CHECK_BASE_ODB=$(abspath $(REL21_BASE)).odb \
  CHECK_SPARES_USED=$(3) CHECK_DAMAGE=$(4) > $(1) 2>&1

.PHONY: check-floorplan-1250-eco1 check-floorplan-1250-eco1-fault
check-floorplan-1250-eco1:
	@mkdir -p $(REL21_FLOORPLAN_DIR)
	@$(call floorplan_eco21_run,$(REL21_FLOORPLAN_DIR)/check_floorplan.log,check_floorplan,$(abspath $(REL21_SPARES_USED)),) \
	  || { grep -E "^(FAIL|check_floorplan)" $(REL21_FLOORPLAN_DIR)/check_floorplan.log | head -40; \
	       tail -3 $(REL21_FLOORPLAN_DIR)/check_floorplan.log; exit 1; }
	@grep -E "^(utilization|chain|spare|placement|check_floorplan)" $(REL21_FLOORPLAN_DIR)/check_floorplan.log

# Each case under tests/cases/floorplan_eco21_* edits the list of used spares (a .sed
# file) or damages the layout (a .tcl file), and the check must fail with the text on
# the case's first line.
check-floorplan-1250-eco1-fault:
	@mkdir -p $(REL21_FLOORPLAN_DIR)/faults
	@failed=0; for case in $(REL21_FLOORPLAN_CASES); do \
	  name=$$(basename $$case | sed 's/\.[a-z]*$$//'); log=$(REL21_FLOORPLAN_DIR)/faults/$$name.log; \
	  expect=$$(sed -n 's/^# Expect: //p' $$case); used=$(abspath $(REL21_SPARES_USED)); damage=; \
	  case $$case in \
	    *.sed) used=$(abspath $(REL21_FLOORPLAN_DIR))/faults/$$name.txt; sed -f $$case $(REL21_SPARES_USED) > $$used; \
	      if cmp -s $$used $(REL21_SPARES_USED); then echo "$$case changed nothing"; failed=$$((failed + 1)); continue; fi;; \
	    *) damage=$(abspath .)/$$case;; \
	  esac; \
	  if $(call floorplan_eco21_run,$$log,check_floorplan_case,$$used,$$damage); then \
	    echo "the floorplan check passed the bad input $$case"; failed=$$((failed + 1)); \
	  elif ! grep -qF "$$expect" $$log; then \
	    echo "the floorplan check failed on $$case without \"$$expect\" (see $$log)"; failed=$$((failed + 1)); \
	  else echo "fails as expected on $$(basename $$case): $$expect"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "fault not caught in $$failed of $(words $(REL21_FLOORPLAN_CASES)) cases"; exit 1; fi; \
	echo "fault caught in all $(words $(REL21_FLOORPLAN_CASES)) cases"

# SIGN-OFF CHECKS OF RELEASE 2.1
# The 2.0 chain's checks and planted faults on the 2.1 layout, the new register's late
# clock as for release 1.1, the cut at the spare flop, and the floorplan check with
# its bad inputs. The ECO has no placed database, so its utilization is counted on the
# routed layout.
.PHONY: signoff-checks-1250-eco1
signoff-checks-1250-eco1:
	$(MAKE) --no-print-directory -k $(REL21_CHECK_SETTINGS) check-reset-phase-netlist check-flat-timing \
	  check-flat-relations check-clock-skew check-vt-share check-scan-shift check-utilization \
	  check-floorplan-1250-eco1 check-reset-phase-netlist-fault check-flat-timing-fault check-flat-relations-fault \
	  check-clock-skew-fault check-clock-skew-new-register-fault check-scan-shift-fault check-scan-shift-spare-fault \
	  check-vt-share-fault check-floorplan-1250-eco1-fault

# RELEASE 3.0
# The narrow derivative's top over the 2.0 partition and its views, from the top's
# sign-off run, else from its own flow folders, timed with the 2.0 constraints. Its
# results go to a folder of their own. As for release 2.0, no base netlist is given,
# because the top is built afresh and every spare flop would count as a new register,
# and the placed narrow top is the base of the utilization figure.
NARROW_TOP_FINAL ?= $(BUILD_DIR)/adccal_top_narrow/final
NARROW_TOP_PLACE ?= $(BUILD_DIR)/adccal_top_narrow/place
NARROW_CHECK_DIR ?= $(CHECKS_DIR)/narrow
NARROW_BASE_DEF ?= $(NARROW_TOP_PLACE)/adccal_top.def
NARROW_CHECK_SETTINGS = PART_RUN=adccal_part_1250 PART_FINAL=$(REL20_PART_FINAL) PART_PLACE=$(REL20_PART_PLACE) \
  TOP_RUN=adccal_top_narrow TOP_FINAL=$(NARROW_TOP_FINAL) TOP_PLACE=$(NARROW_TOP_PLACE) \
  CHECKS_DIR=$(NARROW_CHECK_DIR) NARROW_CHECK_DIR=$(NARROW_CHECK_DIR) \
  FLAT_SDC=$(REL20_TOP_SDC) SKEW_SDC=$(REL20_TOP_SDC) FLAT_PERIOD=$(REL20_PERIOD) \
  FLAT_FAULT_SDC=tests/cases/flat_timing_late_div4_1250.sdc \
  FLAT_REPORT=$(NARROW_CHECK_DIR)/flat_timing/flat_timing.rst SKEW_REPORT=$(NARROW_CHECK_DIR)/clock_skew/clock_skew.rst \
  TOP_BASE_NETLIST= TOP_BASE_DEF=$(NARROW_BASE_DEF) \
  'UTILIZATION_LEFS=$(subst $(BUILD_DIR)/adccal_part/abstract/,$(REL20_PART_ABSTRACT)/,$(UTILIZATION_LEFS))' \
  WORST_PART_SDC=$(REL20_PART_SDC) WORST_PART_VIEW=$(REL20_PART_ABSTRACT)/adccal_part_slow.lib \
  VT_FAULT_LEVEL=adccal_top

# Any check of this file on the narrow top, for example make narrow-check-clock-skew.
narrow-check-%:
	@$(MAKE) --no-print-directory $(NARROW_CHECK_SETTINGS) check-$*

# FLOORPLAN OF THE NARROW TOP
# The floorplan check on the derivative's placed database, with the rules of its two
# rows. The session's flow folder is the checks' own, so the flow's folders are only
# read, and no flow stage runs for it. Each case under tests/cases/floorplan_narrow_*
# damages the database in the session, and the check must fail with the text on the
# case's first line, which the undamaged database must not give.
NARROW_FLOORPLAN_DIR = $(NARROW_CHECK_DIR)/floorplan
NARROW_FLOORPLAN_ODB ?= $(NARROW_TOP_PLACE)/adccal_top.odb
NARROW_FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_narrow_*.tcl))
NARROW_FLOORPLAN_LINES := ^(utilization|partitions|macros|channels|layers|pins|order|crossing|chain|spare|check_floorplan)

# $(1): log, $(2): name of the session's log, $(3): damage
floorplan_narrow_run = $(adccal_top_narrow_ORFS) WORK_HOME=$(abspath $(NARROW_FLOORPLAN_DIR))/orfs NUM_CORES=4 \
  run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(2) \
  CHECK_ODB=$(abspath $(NARROW_FLOORPLAN_ODB)) CHECK_DAMAGE=$(3) > $(1) 2>&1

.PHONY: check-floorplan-narrow check-floorplan-narrow-fault
check-floorplan-narrow:
	@mkdir -p $(NARROW_FLOORPLAN_DIR)
	@test -f $(NARROW_FLOORPLAN_ODB) || { echo "no placed database $(NARROW_FLOORPLAN_ODB)"; exit 1; }
	@$(call floorplan_narrow_run,$(NARROW_FLOORPLAN_DIR)/check_floorplan.log,check_floorplan,); status=$$?; \
	grep -E "^FAIL|$(NARROW_FLOORPLAN_LINES)" $(NARROW_FLOORPLAN_DIR)/check_floorplan.log | head -60; \
	grep -q "^check_floorplan adccal_top_narrow: " $(NARROW_FLOORPLAN_DIR)/check_floorplan.log \
	  || { tail -5 $(NARROW_FLOORPLAN_DIR)/check_floorplan.log; exit 1; }; \
	[ $$status -eq 0 ] && grep -q "^check_floorplan adccal_top_narrow: passed" $(NARROW_FLOORPLAN_DIR)/check_floorplan.log

check-floorplan-narrow-fault:
	@mkdir -p $(NARROW_FLOORPLAN_DIR)/faults
	@test -f $(NARROW_FLOORPLAN_ODB) || { echo "no placed database $(NARROW_FLOORPLAN_ODB)"; exit 1; }
	@test -n "$(NARROW_FLOORPLAN_CASES)" || { echo "no cases tests/cases/floorplan_narrow_*.tcl"; exit 1; }
	@clean=$(NARROW_FLOORPLAN_DIR)/faults/undamaged.log; \
	$(call floorplan_narrow_run,$$clean,check_floorplan_undamaged,); \
	grep -q "^check_floorplan adccal_top_narrow: " $$clean || { echo "the undamaged check did not finish (see $$clean)"; exit 1; }; \
	failed=0; for case in $(NARROW_FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); log=$(NARROW_FLOORPLAN_DIR)/faults/$$name.log; \
	  expect=$$(sed -n 's/^# Expect: //p' $$case); \
	  if [ -z "$$expect" ]; then echo "$$case has no Expect line"; failed=$$((failed + 1)); continue; fi; \
	  if grep -qF -- "$$expect" $$clean; then \
	    echo "the undamaged database already gives \"$$expect\", so $$case proves nothing"; failed=$$((failed + 1)); \
	  elif $(call floorplan_narrow_run,$$log,check_floorplan_case,$(abspath .)/$$case); then \
	    echo "the floorplan check passed the bad input $$case"; failed=$$((failed + 1)); \
	  elif ! grep -qF -- "$$expect" $$log; then \
	    echo "the floorplan check failed on $$case without \"$$expect\" (see $$log)"; failed=$$((failed + 1)); \
	  else echo "fails as expected on $$(basename $$case): $$(grep -F -- "$$expect" $$log | head -1)"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "fault not caught in $$failed of $(words $(NARROW_FLOORPLAN_CASES)) cases"; exit 1; fi; \
	echo "fault caught in all $(words $(NARROW_FLOORPLAN_CASES)) cases"

# SIGN-OFF CHECKS OF RELEASE 3.0
# The 2.0 chain's checks and planted faults on the narrow top, with the SLVT fault
# planted in the derivative's own DEF, and its floorplan check with its bad inputs.
.PHONY: signoff-checks-narrow
signoff-checks-narrow:
	$(MAKE) --no-print-directory -k $(NARROW_CHECK_SETTINGS) check-reset-phase-netlist check-flat-timing \
	  check-flat-relations check-clock-skew check-vt-share check-scan-shift check-utilization \
	  check-floorplan-narrow check-reset-offsets-netlist check-reset-phase-netlist-fault \
	  check-reset-offsets-netlist-fault check-flat-timing-fault check-flat-relations-fault check-clock-skew-fault \
	  check-scan-shift-fault check-vt-share-fault check-floorplan-narrow-fault

# RESET FROM EVERY PHASE OFFSET
# Each run starts from random registers, as a scan shift can leave them, sets the
# master phase counter against each of the five dividers just before rst_n falls, with
# no sync_phase pulse in flight and trim_load held high, and judges the reset by the
# rule of a reset after power-up. A row gives the offsets of
# the top's divider and of partitions 0 to 3, so that every divider meets every
# offset. The RTL is that of release 2.1, which release 3.0 keeps. The netlist runs
# take the netlists of the reset phase check, so they run on the narrow top through
# narrow-check-reset-offsets-netlist.
OFFSETS_DIR = $(CHECKS_DIR)/reset_offsets
OFFSET_ROWS := 0,0,1,2,3 0,1,2,3,0 0,2,3,0,1 0,3,0,1,2 1,1,2,3,0 1,2,3,0,1 1,3,0,1,2 1,0,1,2,3 \
  2,2,3,0,1 2,3,0,1,2 2,0,1,2,3 2,1,2,3,0 3,3,0,1,2 3,0,1,2,3 3,1,2,3,0 3,2,3,0,1
OFFSETS_RTL_FILES = $(REL21_RTL_FILES) models/fakeregfile_128x64.sv $(SIM_CELL_MODELS)
OFFSETS_RTL_START := --two-state=random:N --two-state-module adccal_top
OFFSETS_NETLIST_START := -initreg random:N

# $(1): folder, $(2): design files, $(3): start option (N stands for the run's number),
# $(4): rule, $(5): simulator options
define reset_offset_runs
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(2) tests/reset_offsets_tb.sv > $(1)/files.f
	@run=0; for row in $(OFFSET_ROWS); do \
	  run=$$((run + 1)); \
	  timeout 900 $(POPPY) sim -f $(1)/files.f $(5) --top reset_offsets_tb --seed $$run -nospecify \
	    --threads 4 $(subst N,$$run,$(3)) +offsets=$$row +rule=$(4) > $(1)/run$$run.log 2>&1; \
	  grep "^OFFSETS" $(1)/run$$run.log | sed "s/^OFFSETS/run$$run/" >> $(1)/offsets.txt; \
	  last=$$(tail -1 $(1)/run$$run.log); \
	  case "$$last" in "RESET OFFSETS PASS") result=pass;; "RESET OFFSETS FAIL"*) result=fail;; \
	    *) result="no closing line: $$last";; esac; \
	  echo "run$$run $$row $$result" >> $(1)/runs.txt; \
	done; true
endef

# $(1): folder
define reset_offset_result
	@cat $(1)/offsets.txt 2>/dev/null || true
	@grep -h "^FAIL" $(1)/run*.log | head -20 || true
	@runs=$$(wc -l < $(1)/runs.txt); failed=$$(grep -vc " pass$$" $(1)/runs.txt); \
	if [ $$runs -ne $(words $(OFFSET_ROWS)) ]; then echo "RESET OFFSETS FAIL: $$runs of $(words $(OFFSET_ROWS)) runs"; exit 1; \
	elif [ $$failed -eq 0 ]; then echo "RESET OFFSETS PASS: $$runs runs"; \
	else grep -v " pass$$" $(1)/runs.txt; echo "RESET OFFSETS FAIL: $$failed of $$runs runs"; exit 1; fi
endef

.PHONY: check-reset-offsets check-reset-offsets-netlist check-reset-offsets-netlist-fault
check-reset-offsets: rel21-src
	$(call reset_offset_runs,$(OFFSETS_DIR)/rtl,$(OFFSETS_RTL_FILES),$(OFFSETS_RTL_START),powerup,)
	$(call reset_offset_result,$(OFFSETS_DIR)/rtl)

check-reset-offsets-netlist:
	@test -f $(RESET_TOP_NETLIST) && test -f $(RESET_PART_NETLIST) \
	  || { echo "no netlist $(RESET_TOP_NETLIST) or $(RESET_PART_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory -s $(SCAN_VT_MODELS) > /dev/null
	@echo "reset offsets on $(RESET_TOP_NETLIST) and $(RESET_PART_NETLIST)"
	$(call reset_offset_runs,$(OFFSETS_DIR)/netlist,$(call reset_netlist_files,$(RESET_TOP_NETLIST),$(RESET_PART_NETLIST)),$(OFFSETS_NETLIST_START),powerup,+define+NETLIST)
	$(call reset_offset_result,$(OFFSETS_DIR)/netlist)

# The same runs with the partition's sync_phase register tied low in a copy of its
# netlist must fail in every row.
check-reset-offsets-netlist-fault:
	@test -f $(RESET_TOP_NETLIST) && test -f $(RESET_PART_NETLIST) \
	  || { echo "no netlist $(RESET_TOP_NETLIST) or $(RESET_PART_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory -s $(SCAN_VT_MODELS) > /dev/null
	@mkdir -p $(OFFSETS_DIR)
	@sed -f tests/cases/partition_no_phase_sync.sed $(RESET_PART_NETLIST) > $(OFFSETS_DIR)/adccal_part_no_sync.v
	@cmp -s $(RESET_PART_NETLIST) $(OFFSETS_DIR)/adccal_part_no_sync.v && { echo "the tie matched nothing"; exit 1; } || true
	$(call reset_offset_runs,$(OFFSETS_DIR)/netlist_fault,$(call reset_netlist_files,$(RESET_TOP_NETLIST),$(OFFSETS_DIR)/adccal_part_no_sync.v),$(OFFSETS_NETLIST_START),powerup,+define+NETLIST)
	@runs=$$(wc -l < $(OFFSETS_DIR)/netlist_fault/runs.txt); failed=$$(grep -vc " pass$$" $(OFFSETS_DIR)/netlist_fault/runs.txt); \
	echo "$$failed of $$runs runs fail ($$(grep -h -m1 "^FAIL" $(OFFSETS_DIR)/netlist_fault/run*.log | head -1))"; \
	if [ $$runs -eq $(words $(OFFSET_ROWS)) ] && [ $$failed -eq $$runs ]; then echo "fault caught"; \
	else echo "fault not caught"; exit 1; fi

# The same rows under the rule of a later reset, which assumes counters in step, must
# break it at the ck_div4 cycle from 3 edges after rst_n fell in some row, as the
# narrow top's gate-level shift run did with the 2.1 bench.
check-reset-offsets-later: rel21-src
	$(call reset_offset_runs,$(OFFSETS_DIR)/rtl_later,$(OFFSETS_RTL_FILES),$(OFFSETS_RTL_START),later,)
	@cat $(OFFSETS_DIR)/rtl_later/offsets.txt
	@grep -c . $(OFFSETS_DIR)/rtl_later/runs.txt | grep -qx $(words $(OFFSET_ROWS)) \
	  || { echo "not every row ran"; exit 1; }
	@broken=$$(grep -l "^FAIL.*from 3 edges after rst_n fell" $(OFFSETS_DIR)/rtl_later/run*.log | wc -l); \
	if [ $$broken -gt 0 ]; then echo "later-reset rule broken at edge 3 in $$broken of $(words $(OFFSET_ROWS)) runs"; \
	else echo "later-reset rule not broken at edge 3 in any run"; exit 1; fi

# Bad RTL copies must fail every row: a divider that never takes the master's phase,
# and a trim writer that rst_n does not clear. The trim copy runs with trim frames on
# the wire and a reset longer than a frame, so that a load falls inside the reset.
OFFSET_FAULTS := clock_divider_no_sync.sv: trim_writer_no_reset.sed:+frames+low_cycles=48

check-reset-offsets-fault: rel21-src
	@for fault in $(OFFSET_FAULTS); do \
	  case_file=tests/cases/$${fault%%:*}; name=$$(basename $${fault%%:*} | tr . _); \
	  copy=$(OFFSETS_DIR)/faults/$$name; rm -rf $$copy && mkdir -p $$copy && cp -r $(REL21_SRC)/rtl $$copy/ || exit 1; \
	  case $$case_file in \
	    *.sv) target=$$(sed -n 's/^module \([a-z_]*\).*/\1/p' $$case_file | head -1).sv; cp $$case_file $$copy/rtl/$$target;; \
	    *.sed) target=$$(sed -n '2s/^# File: //p' $$case_file); sed -i -f $$case_file $$copy/rtl/$$target;; \
	  esac; \
	  cmp -s $(REL21_SRC)/rtl/$$target $$copy/rtl/$$target && { echo "$$case_file changed nothing"; exit 1; }; \
	  options=$$(echo "$${fault#*:}" | sed 's/+/ +/g'); \
	  $(MAKE) --no-print-directory -s reset-offsets-fault-runs OFFSETS_FAULT_DIR=$$copy "OFFSETS_FAULT_OPTIONS=$$options"; \
	  runs=$$(wc -l < $$copy/runs/runs.txt); failed=$$(grep -vc " pass$$" $$copy/runs/runs.txt); \
	  echo "$$name: $$failed of $$runs runs fail ($$(grep -h -m1 "^FAIL" $$copy/runs/run*.log | head -1))"; \
	  if [ $$runs -ne $(words $(OFFSET_ROWS)) ] || [ $$failed -ne $$runs ]; then echo "fault not caught: $$case_file"; exit 1; fi; \
	  echo "fault caught: $$name"; \
	done

.PHONY: check-reset-offsets-later check-reset-offsets-fault reset-offsets-fault-runs
reset-offsets-fault-runs:
	$(call reset_offset_runs,$(OFFSETS_FAULT_DIR)/runs,$(patsubst $(REL21_SRC)/%,$(OFFSETS_FAULT_DIR)/%,$(OFFSETS_RTL_FILES)),$(OFFSETS_RTL_START),powerup,$(OFFSETS_FAULT_OPTIONS))
