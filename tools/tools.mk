# SYNTHESIS AND EQUIVALENCE WITH GATESYN AND EQCHECK

FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

# LIBRARIES
# RVT and LVT at the slow corner. SLVT can be added here, within the specification's
# 35% share of cells.
SYNTH_VT ?= R L
CELL_LIBS := $(foreach vt,$(SYNTH_VT), \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
# The layout's repair may take any of the three, so the checker reads them all.
CHECK_LIBS := $(foreach vt,R L SL, \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
BUFFER_MACRO_LIB := $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
BUFFER_MACRO_LEF := $(PLATFORM)/lef/fakeregfile_128x64.lef

# SOURCES
# The package goes first because all files are read as one compilation unit.
RTL_FILES := rtl/adccal_pkg.sv $(filter-out rtl/adccal_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PART_SDC ?= constraints/adccal_part.sdc
TOP_SDC ?= constraints/adccal_top.sdc
SDC_HELPER_DIR ?= /opt/signoff

BUILD_DIR ?= $(CURDIR)/build
PART_SYNTH := $(BUILD_DIR)/adccal_part/synth
TOP_SYNTH := $(BUILD_DIR)/adccal_top/synth
PART_NETLIST := $(PART_SYNTH)/adccal_part.v
TOP_NETLIST := $(TOP_SYNTH)/adccal_top.v

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

.PHONY: synth synth-part synth-top equiv equiv-part equiv-top FORCE
synth: synth-part synth-top
synth-part: $(PART_NETLIST)
synth-top: $(TOP_NETLIST)

# CONTENT STAMPS
# A stage runs again when the content of its inputs, scripts or settings changes, not
# their dates. The stamp is rewritten only when the list of sums differs.
define content_stamp
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; $(EQCHECK) --version; echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# PARTITION
PART_SETTINGS = SYNTH_TOP=adccal_part SYNTH_OUT=$(PART_SYNTH) SYNTH_SDC=$(PART_SDC) \
  SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
  SYNTH_LIBS='$(CELL_LIBS)' SYNTH_LEFS='$(CELL_LEFS)' \
  SYNTH_BLACKBOXES='' SYNTH_FILES='$(RTL_FILES)'

$(PART_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(PART_SDC) tools/synth.tcl,$(PART_SETTINGS))

$(PART_NETLIST): $(PART_SYNTH)/inputs.sha256
	@rm -f $@
	@echo "synthesis of adccal_part, log in $(PART_SYNTH)/synth.log"
	@$(PART_SETTINGS) $(GATESYN) tools/synth.tcl > $(PART_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(PART_SYNTH)/synth.log; exit 1; }
	@test -s $@
	@grep -h "FLOW-040" $(PART_SYNTH)/synth.log
	@cat $(PART_SYNTH)/cell_counts.txt $(PART_SYNTH)/slack_by_clock.txt

# PLACEHOLDER VIEW OF THE PARTITION
# The top is synthesized with the partition as a black box, timed by a view that laypnr
# writes from the partition's synthesized netlist.
PART_VIEW := $(PART_SYNTH)/adccal_part_synth.lib

$(PART_VIEW): $(PART_NETLIST) tools/part_view.tcl
	@rm -f $@
	@VIEW_LIBS='$(CELL_LIBS)' VIEW_NETLIST=$(PART_NETLIST) VIEW_SDC=$(PART_SDC) VIEW_OUT=$@ \
	  laypnr -exit tools/part_view.tcl > $(PART_SYNTH)/part_view.log 2>&1 \
	  || { tail -20 $(PART_SYNTH)/part_view.log; exit 1; }
	@test -s $@

# TOP
TOP_SETTINGS = SYNTH_TOP=adccal_top SYNTH_OUT=$(TOP_SYNTH) SYNTH_SDC=$(TOP_SDC) \
  SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
  SYNTH_LIBS='$(CELL_LIBS) $(BUFFER_MACRO_LIB) $(PART_VIEW)' \
  SYNTH_LEFS='$(CELL_LEFS) $(BUFFER_MACRO_LEF)' \
  SYNTH_BLACKBOXES='adccal_part' SYNTH_FILES='$(RTL_FILES)'

$(TOP_SYNTH)/inputs.sha256: $(PART_VIEW) FORCE
	$(call content_stamp,$(RTL_FILES) $(TOP_SDC) $(PART_VIEW) tools/synth.tcl,$(TOP_SETTINGS))

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha256
	@rm -f $@
	@echo "synthesis of adccal_top, log in $(TOP_SYNTH)/synth.log"
	@$(TOP_SETTINGS) $(GATESYN) tools/synth.tcl > $(TOP_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	@test -s $@
	@grep -h "FLOW-040" $(TOP_SYNTH)/synth.log
	@cat $(TOP_SYNTH)/cell_counts.txt $(TOP_SYNTH)/slack_by_clock.txt

# RELEASE 1.1 REFERENCE
# The patched copy of the RTL, synthesized with the top's settings. Its netlist is only
# the reference that the ECO layout is proved against.
ECO_SYNTH := $(BUILD_DIR)/eco1/synth
ECO_NETLIST := $(ECO_SYNTH)/adccal_top.v
ECO_RTL_FILES := $(addprefix $(BUILD_DIR)/eco1/src/,$(RTL_FILES))
ECO_SETTINGS = SYNTH_TOP=adccal_top SYNTH_OUT=$(ECO_SYNTH) SYNTH_SDC=$(TOP_SDC) \
  SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
  SYNTH_LIBS='$(CELL_LIBS) $(BUFFER_MACRO_LIB) $(PART_VIEW)' \
  SYNTH_LEFS='$(CELL_LEFS) $(BUFFER_MACRO_LEF)' \
  SYNTH_BLACKBOXES='adccal_part' SYNTH_FILES='$(ECO_RTL_FILES)'

.PHONY: synth-eco
synth-eco: $(ECO_NETLIST)

$(ECO_SYNTH)/inputs.sha256: $(PART_VIEW) $(BUILD_DIR)/eco1/src/applied FORCE
	$(call content_stamp,$(ECO_RTL_FILES) $(TOP_SDC) $(PART_VIEW) tools/synth.tcl,$(ECO_SETTINGS))

$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha256
	@rm -f $@
	@echo "synthesis of the release 1.1 reference, log in $(ECO_SYNTH)/synth.log"
	@$(ECO_SETTINGS) $(GATESYN) tools/synth.tcl > $(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@test -s $@
	@grep -h "FLOW-040" $(ECO_SYNTH)/synth.log
	@cat $(ECO_SYNTH)/cell_counts.txt $(ECO_SYNTH)/slack_by_clock.txt

# EQUIVALENCE
# Each run proves a netlist against the RTL and leaves a file "passed" only on exit 0.
# PART_CHECKED and TOP_CHECKED name the netlist to prove, by default that of synthesis.
PART_CHECKED ?= $(PART_NETLIST)
TOP_CHECKED ?= $(TOP_NETLIST)
PART_EQ := $(BUILD_DIR)/adccal_part/equiv/$(basename $(notdir $(patsubst %/,%,$(dir $(PART_CHECKED)))))
TOP_EQ := $(BUILD_DIR)/adccal_top/equiv/$(basename $(notdir $(patsubst %/,%,$(dir $(TOP_CHECKED)))))

equiv: equiv-part equiv-top
equiv-part: $(PART_EQ)/passed
equiv-top: $(TOP_EQ)/passed

PART_EQ_SETTINGS = EQ_TOP=adccal_part EQ_RUN=$(PART_EQ) EQ_NETLIST=$(PART_CHECKED) \
  EQ_STAGES=$(PART_SYNTH)/stages EQ_CLOCKS='ck_adc' EQ_LIBS='$(CHECK_LIBS)' \
  EQ_BLACKBOXES='' EQ_FILES='$(RTL_FILES)'

$(PART_EQ)/inputs.sha256: $(PART_CHECKED) FORCE
	$(call content_stamp,$(RTL_FILES) $(PART_CHECKED) tools/eqcheck.sh,$(PART_EQ_SETTINGS))

$(PART_EQ)/passed: $(PART_EQ)/inputs.sha256 $(PART_NETLIST)
	@rm -f $@
	@echo "equivalence of $(PART_CHECKED) with the RTL, run in $(PART_EQ)"
	@$(PART_EQ_SETTINGS) tools/eqcheck.sh
	@touch $@

TOP_EQ_SETTINGS = EQ_TOP=adccal_top EQ_RUN=$(TOP_EQ) EQ_NETLIST=$(TOP_CHECKED) \
  EQ_STAGES=$(TOP_SYNTH)/stages EQ_CLOCKS='ck_adc ck_scan' \
  EQ_LIBS='$(CHECK_LIBS) $(BUFFER_MACRO_LIB)' \
  EQ_BLACKBOXES='adccal_part' EQ_BOX_LIBS=$(PART_VIEW) EQ_FILES='$(RTL_FILES)'

$(TOP_EQ)/inputs.sha256: $(TOP_CHECKED) FORCE
	$(call content_stamp,$(RTL_FILES) $(TOP_CHECKED) $(PART_VIEW) tools/eqcheck.sh,$(TOP_EQ_SETTINGS))

$(TOP_EQ)/passed: $(TOP_EQ)/inputs.sha256 $(TOP_NETLIST)
	@rm -f $@
	@echo "equivalence of $(TOP_CHECKED) with the RTL, run in $(TOP_EQ)"
	@$(TOP_EQ_SETTINGS) tools/eqcheck.sh
	@touch $@

# RELEASE 1.1
# The ECO layout's netlist against the patched RTL.
ECO_CHECKED ?= $(BUILD_DIR)/eco1/final/adccal_top.v
ECO_EQ := $(BUILD_DIR)/eco1/equiv
ECO_EQ_SETTINGS = EQ_TOP=adccal_top EQ_RUN=$(ECO_EQ) EQ_NETLIST=$(ECO_CHECKED) \
  EQ_STAGES=$(ECO_SYNTH)/stages EQ_CLOCKS='ck_adc ck_scan' \
  EQ_LIBS='$(CHECK_LIBS) $(BUFFER_MACRO_LIB)' \
  EQ_BLACKBOXES='adccal_part' EQ_BOX_LIBS=$(PART_VIEW) EQ_FILES='$(ECO_RTL_FILES)'

.PHONY: equiv-eco
equiv-eco: $(ECO_EQ)/passed

$(ECO_EQ)/inputs.sha256: $(ECO_CHECKED) FORCE
	$(call content_stamp,$(ECO_RTL_FILES) $(ECO_CHECKED) $(PART_VIEW) tools/eqcheck.sh,$(ECO_EQ_SETTINGS))

$(ECO_EQ)/passed: $(ECO_EQ)/inputs.sha256 $(ECO_NETLIST)
	@rm -f $@
	@echo "equivalence of $(ECO_CHECKED) with the release 1.1 RTL, run in $(ECO_EQ)"
	@$(ECO_EQ_SETTINGS) tools/eqcheck.sh
	@touch $@

# PLACED NETLISTS
.PHONY: equiv-part-place equiv-top-place
equiv-part-place: place-part
	@$(MAKE) --no-print-directory equiv-part PART_CHECKED=$(BUILD_DIR)/adccal_part/place/adccal_part.v

equiv-top-place: place-top
	@$(MAKE) --no-print-directory equiv-top TOP_CHECKED=$(BUILD_DIR)/adccal_top/place/adccal_top.v

FORCE:

# RELEASE 2.0
# The 2.0 sources synthesized at 800 ps. Every threshold flavour is offered, since the
# R, L and SL cells of a function share a footprint.
REL20_VT ?= R L SL
REL20_CELL_LIBS := $(foreach vt,$(REL20_VT), \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
REL20_CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(REL20_VT),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
REL20_RTL_FILES := $(addprefix $(BUILD_DIR)/rel20/src/,$(RTL_FILES))
PART20_SDC ?= constraints/adccal_part_1250.sdc
TOP20_SDC ?= constraints/adccal_top_1250.sdc
PART20_SYNTH := $(BUILD_DIR)/adccal_part_1250/synth
TOP20_SYNTH := $(BUILD_DIR)/adccal_top_1250/synth
PART20_NETLIST := $(PART20_SYNTH)/adccal_part.v
TOP20_NETLIST := $(TOP20_SYNTH)/adccal_top.v
PART20_VIEW := $(PART20_SYNTH)/adccal_part_synth.lib

.PHONY: synth-1250 synth-part-1250 synth-top-1250
synth-1250: synth-part-1250 synth-top-1250
synth-part-1250: $(PART20_NETLIST)
synth-top-1250: $(TOP20_NETLIST)

PART20_SETTINGS = SYNTH_TOP=adccal_part SYNTH_OUT=$(PART20_SYNTH) SYNTH_SDC=$(PART20_SDC) \
  SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
  SYNTH_LIBS='$(REL20_CELL_LIBS)' SYNTH_LEFS='$(REL20_CELL_LEFS)' \
  SYNTH_BLACKBOXES='' SYNTH_FILES='$(REL20_RTL_FILES)'

$(PART20_SYNTH)/inputs.sha256: $(BUILD_DIR)/rel20/src/applied FORCE
	$(call content_stamp,$(REL20_RTL_FILES) $(PART20_SDC) tools/synth.tcl,$(PART20_SETTINGS))

$(PART20_NETLIST): $(PART20_SYNTH)/inputs.sha256
	@rm -f $@
	@echo "synthesis of adccal_part for release 2.0, log in $(PART20_SYNTH)/synth.log"
	@$(PART20_SETTINGS) $(GATESYN) tools/synth.tcl > $(PART20_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(PART20_SYNTH)/synth.log; exit 1; }
	@test -s $@
	@grep -h "FLOW-040" $(PART20_SYNTH)/synth.log
	@cat $(PART20_SYNTH)/cell_counts.txt $(PART20_SYNTH)/slack_by_clock.txt

$(PART20_VIEW): $(PART20_NETLIST) tools/part_view.tcl
	@rm -f $@
	@VIEW_LIBS='$(REL20_CELL_LIBS)' VIEW_NETLIST=$(PART20_NETLIST) VIEW_SDC=$(PART20_SDC) VIEW_OUT=$@ \
	  laypnr -exit tools/part_view.tcl > $(PART20_SYNTH)/part_view.log 2>&1 \
	  || { tail -20 $(PART20_SYNTH)/part_view.log; exit 1; }
	@test -s $@

TOP20_SETTINGS = SYNTH_TOP=adccal_top SYNTH_OUT=$(TOP20_SYNTH) SYNTH_SDC=$(TOP20_SDC) \
  SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
  SYNTH_LIBS='$(REL20_CELL_LIBS) $(BUFFER_MACRO_LIB) $(PART20_VIEW)' \
  SYNTH_LEFS='$(REL20_CELL_LEFS) $(BUFFER_MACRO_LEF)' \
  SYNTH_BLACKBOXES='adccal_part' SYNTH_FILES='$(REL20_RTL_FILES)'

$(TOP20_SYNTH)/inputs.sha256: $(PART20_VIEW) $(BUILD_DIR)/rel20/src/applied FORCE
	$(call content_stamp,$(REL20_RTL_FILES) $(TOP20_SDC) $(PART20_VIEW) tools/synth.tcl,$(TOP20_SETTINGS))

$(TOP20_NETLIST): $(TOP20_SYNTH)/inputs.sha256
	@rm -f $@
	@echo "synthesis of adccal_top for release 2.0, log in $(TOP20_SYNTH)/synth.log"
	@$(TOP20_SETTINGS) $(GATESYN) tools/synth.tcl > $(TOP20_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(TOP20_SYNTH)/synth.log; exit 1; }
	@test -s $@
	@grep -h "FLOW-040" $(TOP20_SYNTH)/synth.log
	@cat $(TOP20_SYNTH)/cell_counts.txt $(TOP20_SYNTH)/slack_by_clock.txt

# RELEASE 2.1
# The 2.1 RTL synthesized with the 2.0 settings and the 2.0 partition's view. The
# netlist is only the reference of the metal-only ECO's equivalence checks.
REL21_RTL_FILES := $(addprefix $(BUILD_DIR)/rel21/src/,$(RTL_FILES))
TOP21_SYNTH := $(BUILD_DIR)/rel21/synth
TOP21_NETLIST := $(TOP21_SYNTH)/adccal_top.v

.PHONY: synth-top-1250-eco1
synth-top-1250-eco1: $(TOP21_NETLIST)

TOP21_SETTINGS = SYNTH_TOP=adccal_top SYNTH_OUT=$(TOP21_SYNTH) SYNTH_SDC=$(TOP20_SDC) \
  SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
  SYNTH_LIBS='$(REL20_CELL_LIBS) $(BUFFER_MACRO_LIB) $(PART20_VIEW)' \
  SYNTH_LEFS='$(REL20_CELL_LEFS) $(BUFFER_MACRO_LEF)' \
  SYNTH_BLACKBOXES='adccal_part' SYNTH_FILES='$(REL21_RTL_FILES)'

$(TOP21_SYNTH)/inputs.sha256: $(PART20_VIEW) $(BUILD_DIR)/rel21/src/applied FORCE
	$(call content_stamp,$(REL21_RTL_FILES) $(TOP20_SDC) $(PART20_VIEW) tools/synth.tcl,$(TOP21_SETTINGS))

$(TOP21_NETLIST): $(TOP21_SYNTH)/inputs.sha256
	@rm -f $@
	@echo "synthesis of adccal_top for release 2.1, log in $(TOP21_SYNTH)/synth.log"
	@$(TOP21_SETTINGS) $(GATESYN) tools/synth.tcl > $(TOP21_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(TOP21_SYNTH)/synth.log; exit 1; }
	@test -s $@
	@grep -h "FLOW-040" $(TOP21_SYNTH)/synth.log
	@cat $(TOP21_SYNTH)/cell_counts.txt $(TOP21_SYNTH)/slack_by_clock.txt

# RELEASE 2.1 ECO EQUIVALENCE
# The ECO's final netlist against the synthesized 2.1 reference, the pair that the
# sign-off configuration compares. The flag register is a spare flop under its own
# name, so the flop whose D pin is on the connection script's next-state net takes the
# reference register's name. Spare flops that stay tied have no partner and are not
# seen at any compared point.
ECO21_CHECKED ?= $(BUILD_DIR)/rel21/final/adccal_top.v
ECO21_EQ := $(BUILD_DIR)/rel21/equiv/$(basename $(notdir $(patsubst %/,%,$(dir $(ECO21_CHECKED)))))
ECO21_REGISTER_MAP := eco21_flag_next=u_decoder.cfg_err
ECO21_EQ_SETTINGS = EQ_TOP=adccal_top EQ_RUN=$(ECO21_EQ) EQ_GOLDEN=$(TOP21_NETLIST) \
  EQ_NETLIST=$(ECO21_CHECKED) EQ_CLOCKS='ck_adc ck_scan' EQ_LIBS='$(CHECK_LIBS) $(BUFFER_MACRO_LIB)' \
  EQ_BLACKBOXES='adccal_part' EQ_BOX_LIBS=$(PART20_VIEW) EQ_REGISTER_MAP='$(ECO21_REGISTER_MAP)'

.PHONY: equiv-eco-1250
equiv-eco-1250: $(ECO21_EQ)/passed

$(ECO21_EQ)/inputs.sha256: $(ECO21_CHECKED) $(TOP21_NETLIST) $(PART20_VIEW) FORCE
	$(call content_stamp,$(TOP21_NETLIST) $(ECO21_CHECKED) $(PART20_VIEW) tools/eqcheck.sh,$(ECO21_EQ_SETTINGS))

$(ECO21_EQ)/passed: $(ECO21_EQ)/inputs.sha256
	@rm -f $@
	@echo "equivalence of $(ECO21_CHECKED) with the synthesized release 2.1 reference, run in $(ECO21_EQ)"
	@$(ECO21_EQ_SETTINGS) tools/eqcheck.sh
	@touch $@

# The synthesized 2.1 reference against the 2.1 RTL, which closes the chain from the
# RTL to the ECO's netlist.
TOP21_EQ := $(BUILD_DIR)/rel21/equiv/synth
TOP21_EQ_SETTINGS = EQ_TOP=adccal_top EQ_RUN=$(TOP21_EQ) EQ_NETLIST=$(TOP21_NETLIST) \
  EQ_STAGES=$(TOP21_SYNTH)/stages EQ_CLOCKS='ck_adc ck_scan' \
  EQ_LIBS='$(CHECK_LIBS) $(BUFFER_MACRO_LIB)' \
  EQ_BLACKBOXES='adccal_part' EQ_BOX_LIBS=$(PART20_VIEW) EQ_FILES='$(REL21_RTL_FILES)'

.PHONY: equiv-top-1250-eco1
equiv-top-1250-eco1: $(TOP21_EQ)/passed

$(TOP21_EQ)/inputs.sha256: $(TOP21_NETLIST) FORCE
	$(call content_stamp,$(REL21_RTL_FILES) $(TOP21_NETLIST) $(PART20_VIEW) tools/eqcheck.sh,$(TOP21_EQ_SETTINGS))

$(TOP21_EQ)/passed: $(TOP21_EQ)/inputs.sha256
	@rm -f $@
	@echo "equivalence of $(TOP21_NETLIST) with the release 2.1 RTL, run in $(TOP21_EQ)"
	@$(TOP21_EQ_SETTINGS) tools/eqcheck.sh
	@touch $@

# RELEASE 3.0 EQUIVALENCE
# The narrow-slot top's routed netlist against the synthesized 2.1 reference, which is
# also its flow's input and the pair that its sign-off configuration compares. The
# spare flops stay tied and have no partner at any compared point.
NARROW_CHECKED ?= $(BUILD_DIR)/adccal_top_narrow/final/adccal_top.v
NARROW_EQ := $(BUILD_DIR)/adccal_top_narrow/equiv/$(basename $(notdir $(patsubst %/,%,$(dir $(NARROW_CHECKED)))))
NARROW_EQ_SETTINGS = EQ_TOP=adccal_top EQ_RUN=$(NARROW_EQ) EQ_GOLDEN=$(TOP21_NETLIST) \
  EQ_NETLIST=$(NARROW_CHECKED) EQ_CLOCKS='ck_adc ck_scan' EQ_LIBS='$(CHECK_LIBS) $(BUFFER_MACRO_LIB)' \
  EQ_BLACKBOXES='adccal_part' EQ_BOX_LIBS=$(PART20_VIEW)

.PHONY: equiv-top-narrow
equiv-top-narrow: $(NARROW_EQ)/passed

$(NARROW_EQ)/inputs.sha256: $(NARROW_CHECKED) $(TOP21_NETLIST) $(PART20_VIEW) FORCE
	$(call content_stamp,$(TOP21_NETLIST) $(NARROW_CHECKED) $(PART20_VIEW) tools/eqcheck.sh,$(NARROW_EQ_SETTINGS))

$(NARROW_EQ)/passed: $(NARROW_EQ)/inputs.sha256
	@rm -f $@
	@echo "equivalence of $(NARROW_CHECKED) with the synthesized release 2.1 reference, run in $(NARROW_EQ)"
	@$(NARROW_EQ_SETTINGS) tools/eqcheck.sh
	@touch $@
