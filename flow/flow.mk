FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
-include $(PROJECT_DIR)/tools/layout.mk
OPENROAD_EXE ?= $(shell command -v openroad)
PICTURE_EXE ?= $(shell command -v openroad)
FLOW_CORES ?= 8

LEVELS := adccal_part adccal_top
SIGNOFF ?= signoff
# --record, --release or both, for the release run
SIGNOFF_FLAGS ?=

# Flops are mapped without DFFHQx4, which has no scan twin. The platform sets this
# list itself, so it is given on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

adccal_part_NETLIST ?= $(BUILD_DIR)/adccal_part/synth/adccal_part.v
adccal_part_SDC ?= $(PROJECT_DIR)/constraints/adccal_part.sdc
adccal_top_NETLIST ?= $(BUILD_DIR)/adccal_top/synth/adccal_top.v
adccal_top_SDC ?= $(PROJECT_DIR)/constraints/adccal_top.sdc

# STAGE INPUTS
# Settings and scripts that each stage reads, besides the result of the stage before.
# A release 2.0 level reads its own settings, which include those of its 1.0 level
# (its BASE), and takes each hook from its own folder or else from the base's.
level_files = $(foreach name,$(2),$(firstword $(wildcard $(FLOW_DIR)/$(1)/$(name) \
  $(foreach base,$($(1)_BASE),$(FLOW_DIR)/$(base)/$(name)))))
STAGE_2_1_floorplan = $(call level_files,$(1),config.mk floorplan.tcl geometry.tcl) $(FLOW_DIR)/scripts/scan_cells.tcl \
  $(FLOW_DIR)/scripts/scan_swap.tcl $(foreach base,$($(1)_BASE),$(FLOW_DIR)/$(base)/config.mk)
STAGE_2_2_floorplan_macro = $(call level_files,$(1),geometry.tcl macro_place.tcl pins.tcl) \
  $(FLOW_DIR)/scripts/pin_helpers.tcl
STAGE_2_3_floorplan_tapcell = $(FLOW_DIR)/scripts/tapcell.tcl
STAGE_2_4_floorplan_pdn = $(call level_files,$(1),pdn.tcl) $(call level_hooks,$(1),pdn_*.tcl)
STAGE_3_3_place_gp = $(FLOW_DIR)/scripts/scan_cells.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl $(FLOW_DIR)/scripts/port_buffers.tcl \
  $(FLOW_DIR)/scripts/scan_enable_tree.tcl $(if $($(1)_BASE),$(FLOW_DIR)/scripts/spares.tcl) \
  $(call level_hooks,$(1),place*.tcl)
# From the clock tree on, a level's own hooks are named after their stage
# (cts*.tcl, global_route*.tcl, final*.tcl) so that they count here as well.
STAGE_4_1_cts = $(FLOW_DIR)/scripts/cts_setup.tcl $(FLOW_DIR)/scripts/cts_repair.tcl \
  $(FLOW_DIR)/scripts/clock_report.tcl $(call level_hooks,$(1),cts*.tcl)
# Hooks of the detailed route count with the global route, which is rerun with them.
STAGE_5_1_grt = $(call level_hooks,$(1),global_route*.tcl detail_route*.tcl)
STAGE_6_1_fill = $(call level_hooks,$(1),final*.tcl)
level_hooks = $(wildcard $(addprefix $(FLOW_DIR)/$(1)/,$(2)) $(foreach base,$($(1)_BASE),$(addprefix $(FLOW_DIR)/$(base)/,$(2))))
STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_3_place_gp \
  4_1_cts 5_1_grt 6_1_fill

# Top level reads the partition's abstract and views, made from its routed database.
adccal_top_EXTRA = $(BUILD_DIR)/adccal_part/abstract/adccal_part.lef \
  $(BUILD_DIR)/adccal_part/abstract/adccal_part_slow.lib $(BUILD_DIR)/adccal_part/abstract/adccal_part_fast.lib
adccal_top_BEFORE = abstract-adccal_part

define LEVEL_RULES
$(1)_WORK := $(BUILD_DIR)/$(1)/orfs
$(1)_DESIGN ?= $(1)
$(1)_RESULTS := $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_PLACE := $(BUILD_DIR)/$(1)/place

$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$$($(1)_WORK) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_CORES) \
  LAYOUT_DIR=$(FLOW_DIR) PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
  SYNTH_NETLIST_FILES=$$($(1)_NETLIST) SDC_FILE=$$($(1)_SDC) LEVEL_SDC=$$($(1)_SDC) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# Netlist and constraints enter the flow only when their content changes.
.PHONY: $(1)-inputs
$(1)-inputs: $$($(1)_NETLIST) $$($(1)_SDC) $$($(1)_BEFORE)
	@mkdir -p $$($(1)_RESULTS) $$($(1)_WORK)/stamps
	@changed=0; \
	for pair in "$$($(1)_NETLIST) 1_2_yosys.v" "$$($(1)_SDC) 1_2_yosys.sdc"; do \
	  set -- $$$$pair; \
	  if ! cmp -s $$$$1 $$($(1)_RESULTS)/$$$$2; then cp $$$$1 $$($(1)_RESULTS)/$$$$2; changed=1; fi; \
	done; \
	sum=$$$$(cat $$($(1)_EXTRA) /dev/null | md5sum); \
	if [ "$$$$sum" != "$$$$(cat $$($(1)_WORK)/stamps/1_synth 2>/dev/null)" ]; then changed=1; fi; \
	if [ $$$$changed = 1 ]; then \
	  echo "$$$$sum" > $$($(1)_WORK)/stamps/1_synth; rm -f $$($(1)_RESULTS)/1_synth.odb; \
	fi
	@$$(foreach stage,$(STAGES),$$(call CHECK_STAGE,$(1),$$(stage)))

.PHONY: floorplan-$(1) place-$(1)
floorplan-$(1): $(1)-inputs
	$$($(1)_ORFS) floorplan

place-$(1): $(1)-inputs
	$$($(1)_ORFS) place
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $$($(1)_PLACE)/$$($(1)_DESIGN).odb

# Placed database, DEF, netlist, timing and picture
$$($(1)_PLACE)/$$($(1)_DESIGN).odb: $$($(1)_RESULTS)/3_place.odb $(FLOW_DIR)/scripts/place_outputs.tcl \
    $(FLOW_DIR)/scripts/picture.tcl
	@mkdir -p $$($(1)_PLACE)
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/place_outputs.tcl RUN_LOG_NAME_STEM=3_9_place_outputs \
	  PLACE_DIR=$$($(1)_PLACE) > $$($(1)_PLACE)/place_outputs.log 2>&1 \
	  || { tail -30 $$($(1)_PLACE)/place_outputs.log; exit 1; }
	@cat $$($(1)_PLACE)/$$($(1)_DESIGN).timing.txt
	QT_QPA_PLATFORM=offscreen $$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/picture.tcl \
	  RUN_LOG_NAME_STEM=3_9_picture OPENROAD_EXE=$(PICTURE_EXE) PLACE_DIR=$$($(1)_PLACE) \
	  > $$($(1)_PLACE)/picture.log 2>&1 || { tail -30 $$($(1)_PLACE)/picture.log; exit 1; }

# CLOCK TREE, ROUTING AND FINISH
$(1)_FINAL := $(BUILD_DIR)/$(1)/final
$(1)_ABSTRACT := $(BUILD_DIR)/$(1)/abstract

.PHONY: cts-$(1) route-$(1) final-$(1) abstract-$(1) signoff-$(1)
cts-$(1): $(1)-inputs
	$$($(1)_ORFS) cts

route-$(1): $(1)-inputs
	$$($(1)_ORFS) route

final-$(1): $(1)-inputs
	$$($(1)_ORFS) $$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.v $$($(1)_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $$($(1)_FINAL)/$$($(1)_DESIGN).odb

# The flow's own GDS target merges again on every call, so the merge is called only
# when the final DEF is newer than the GDS.
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.def
	$$($(1)_ORFS) do-gds

# Routed database, DEF, netlist, GDS and parasitics, with timing, clock tree,
# routing figures and a picture
$$($(1)_FINAL)/$$($(1)_DESIGN).odb: $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.gds \
    $(FLOW_DIR)/scripts/final_outputs.tcl $(FLOW_DIR)/scripts/clock_report.tcl $(FLOW_DIR)/scripts/picture.tcl
	@mkdir -p $$($(1)_FINAL)
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_FINAL)/$$($(1)_DESIGN).def
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_FINAL)/$$($(1)_DESIGN).v
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_FINAL)/$$($(1)_DESIGN).gds
	cp $$($(1)_RESULTS)/6_final.spef $$($(1)_FINAL)/$$($(1)_DESIGN).spef
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/final_outputs.tcl RUN_LOG_NAME_STEM=6_9_final_outputs \
	  FINAL_DIR=$$($(1)_FINAL) > $$($(1)_FINAL)/final_outputs.log 2>&1 \
	  || { tail -30 $$($(1)_FINAL)/final_outputs.log; exit 1; }
	@cat $$($(1)_FINAL)/$$($(1)_DESIGN).timing.txt
	QT_QPA_PLATFORM=offscreen $$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/picture.tcl \
	  RUN_LOG_NAME_STEM=6_9_picture OPENROAD_EXE=$(PICTURE_EXE) PLACE_DIR=$$($(1)_FINAL) \
	  > $$($(1)_FINAL)/picture.log 2>&1 || { tail -30 $$($(1)_FINAL)/picture.log; exit 1; }
	cp $$($(1)_RESULTS)/6_final.odb $$@

# Abstract and timing views of the routed level, each corner's view in a session
# of its own
abstract-$(1): final-$(1)
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $$($(1)_ABSTRACT)/$$($(1)_DESIGN).lef

$$($(1)_ABSTRACT)/$$($(1)_DESIGN).lef $$($(1)_ABSTRACT)/$$($(1)_DESIGN)_slow.lib $$($(1)_ABSTRACT)/$$($(1)_DESIGN)_typical.lib \
    $$($(1)_ABSTRACT)/$$($(1)_DESIGN)_fast.lib &: $$($(1)_FINAL)/$$($(1)_DESIGN).odb $(FLOW_DIR)/scripts/timing_view.tcl
	@mkdir -p $$($(1)_ABSTRACT)
	@for corner in slow typical fast; do \
	  echo "$(1): $$$$corner view"; \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/timing_view.tcl RUN_LOG_NAME_STEM=7_view_$$$$corner \
	    VIEW_CORNER=$$$$corner VIEW_DIR=$$($(1)_ABSTRACT) FINAL_DIR=$$($(1)_FINAL) VIEW_SDC=$$($(1)_VIEW_SDC) \
	    > $$($(1)_ABSTRACT)/$$$$corner.log 2>&1 || { tail -30 $$($(1)_ABSTRACT)/$$$$corner.log; exit 1; }; \
	done
	@ls -l $$($(1)_ABSTRACT)

signoff-$(1): final-$(1)
	$(SIGNOFF) run signoff/$(1).toml -j 4 $(SIGNOFF_FLAGS)

.PHONY: check-floorplan-$(1) check-placement-$(1)
check-floorplan-$(1): place-$(1)
	$$($(1)_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$$($(1)_PLACE)/$$($(1)_DESIGN).odb > $$($(1)_PLACE)/check_floorplan.log 2>&1 \
	  || { grep -E "^(FAIL|check_floorplan)" $$($(1)_PLACE)/check_floorplan.log | head -40; tail -3 $$($(1)_PLACE)/check_floorplan.log; exit 1; }
	@grep -E "^(utilization|chain|spare|check_floorplan)" $$($(1)_PLACE)/check_floorplan.log

check-placement-$(1): place-$(1)
	$$($(1)_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_placement.tcl RUN_LOG_NAME_STEM=check_placement \
	  CHECK_ODB=$$($(1)_PLACE)/$$($(1)_DESIGN).odb CHECK_SDC=$$($(1)_SDC) > $$($(1)_PLACE)/check_placement.log 2>&1 \
	  || { grep -A3 -E "^(FAIL|check_placement)" $$($(1)_PLACE)/check_placement.log | head -40; exit 1; }
	@grep -E "^check_placement" $$($(1)_PLACE)/check_placement.log
endef

# STAGE CHECKSUMS
# Each stage keeps a checksum of its own inputs. A changed checksum removes the
# stage's result, so the flow redoes that stage and every one after it.
CHECK_STAGE = sum=$$({ cat /dev/null $(call STAGE_$(2),$(1)); echo "$(FLOW_DONT_USE)"; } | md5sum); \
  stamp=$($(1)_WORK)/stamps/$(2); \
  if [ "$$sum" != "$$(cat $$stamp 2>/dev/null)" ]; then \
    echo "$(1): inputs of $(2) changed"; rm -f $($(1)_RESULTS)/$(2).odb; echo "$$sum" > $$stamp; \
  fi;

# RELEASE 2.0
# The 1.25 GHz base of each level, with settings of its own that include those of its
# 1.0 level. The top reads the 2.0 partition's abstract and views.
LEVELS += adccal_part_1250 adccal_top_1250
adccal_part_1250_DESIGN := adccal_part
adccal_part_1250_BASE := adccal_part
adccal_part_1250_NETLIST ?= $(BUILD_DIR)/adccal_part_1250/synth/adccal_part.v
adccal_part_1250_SDC ?= $(PROJECT_DIR)/constraints/adccal_part_1250.sdc
adccal_top_1250_DESIGN := adccal_top
adccal_top_1250_BASE := adccal_top
adccal_top_1250_NETLIST ?= $(BUILD_DIR)/adccal_top_1250/synth/adccal_top.v
adccal_top_1250_SDC ?= $(PROJECT_DIR)/constraints/adccal_top_1250.sdc
adccal_top_1250_EXTRA = $(BUILD_DIR)/adccal_part_1250/abstract/adccal_part.lef \
  $(BUILD_DIR)/adccal_part_1250/abstract/adccal_part_slow.lib $(BUILD_DIR)/adccal_part_1250/abstract/adccal_part_fast.lib
adccal_top_1250_BEFORE = abstract-adccal_part_1250

# RELEASE 3.0
# The narrow-slot top: the 2.1 reference netlist in two rows of tiles, with the 2.0
# partition's abstract and views. Hooks not in its own folder come from the 2.0 top,
# then from the 1.0 top.
LEVELS += adccal_top_narrow
adccal_top_narrow_DESIGN := adccal_top
adccal_top_narrow_BASE := adccal_top_1250 adccal_top
adccal_top_narrow_NETLIST ?= $(BUILD_DIR)/rel21/synth/adccal_top.v
adccal_top_narrow_SDC ?= $(PROJECT_DIR)/constraints/adccal_top_narrow.sdc
# Its timing views are written with the sign-off constraints, which the flow's own
# file sources.
adccal_top_narrow_VIEW_SDC ?= $(PROJECT_DIR)/constraints/adccal_top_1250.sdc
adccal_top_narrow_EXTRA = $(adccal_top_1250_EXTRA)
adccal_top_narrow_BEFORE = abstract-adccal_part_1250

$(foreach level,$(LEVELS),$(eval $(call LEVEL_RULES,$(level))))

# Pictures of the narrow top's M7 layer, whole and over the west column's crossing span
.PHONY: narrow-pictures
narrow-pictures:
	QT_QPA_PLATFORM=offscreen $(adccal_top_narrow_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/adccal_top_narrow/crossing_picture.tcl \
	  RUN_LOG_NAME_STEM=6_9_crossing_picture OPENROAD_EXE=$(PICTURE_EXE) FINAL_DIR=$(adccal_top_narrow_FINAL) \
	  > $(adccal_top_narrow_FINAL)/crossing_picture.log 2>&1 || { tail -20 $(adccal_top_narrow_FINAL)/crossing_picture.log; exit 1; }

# PARTITION ABSTRACT
$(BUILD_DIR)/adccal_part/place/adccal_part.lef $(BUILD_DIR)/adccal_part/place/adccal_part.lib &: \
    $(BUILD_DIR)/adccal_part/place/adccal_part.odb $(FLOW_DIR)/scripts/abstract.tcl
	$(adccal_part_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=3_9_abstract \
	  PLACE_DIR=$(BUILD_DIR)/adccal_part/place > $(BUILD_DIR)/adccal_part/place/abstract.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/adccal_part/place/abstract.log; exit 1; }

.PHONY: cts-part route-part final-part abstract-part signoff-part
cts-part: cts-adccal_part
route-part: route-adccal_part
final-part: final-adccal_part
abstract-part: abstract-adccal_part
signoff-part: signoff-adccal_part

.PHONY: cts-top route-top final-top abstract-top signoff-top
cts-top: cts-adccal_top
route-top: route-adccal_top
final-top: final-adccal_top
abstract-top: abstract-adccal_top
signoff-top: signoff-adccal_top

.PHONY: place-part place-top check-floorplan-part check-floorplan-top check-placement-part check-placement-top
place-part: place-adccal_part
place-top: place-adccal_top
check-floorplan-part: check-floorplan-adccal_part
check-floorplan-top: check-floorplan-adccal_top
check-placement-part: check-placement-adccal_part
check-placement-top: check-placement-adccal_top

# CHECKS ON BAD INPUTS
# Every case under tests/cases/check_<name>/<level>/ breaks the placed database
# (a .tcl file) or replaces the constraints (an .sdc file). The check must fail
# on it with the message that the case's first line expects.
CHECK_CASES := $(sort $(wildcard $(PROJECT_DIR)/tests/cases/check_*/*/*))

RUN_CHECK_CASE = check=$(notdir $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(1)))))); \
  level=$(notdir $(patsubst %/,%,$(dir $(1)))); \
  log=$(BUILD_DIR)/check_cases/$$check.$$level.$(basename $(notdir $(1))).log; \
  expect=$$(sed -n 's/^\# Expect: //p' $(1)); \
  case "$(1)" in *.sdc) input="CHECK_SDC=$(1)";; *) input="CHECK_DAMAGE=$(1) CHECK_SDC=$(PROJECT_DIR)/constraints/$$level.sdc";; esac; \
  if $($(notdir $(patsubst %/,%,$(dir $(1))))_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/$$check.tcl \
    RUN_LOG_NAME_STEM=$$check.case CHECK_ODB=$(BUILD_DIR)/$$level/place/$($(notdir $(patsubst %/,%,$(dir $(1))))_DESIGN).odb \
    $$input > $$log 2>&1; then \
    echo "$$check passed the bad input $(1)"; exit 1; \
  elif ! grep -qF "$$expect" $$log; then \
    echo "$$check failed on $(1) without \"$$expect\" (see $$log)"; exit 1; \
  else \
    echo "$$check fails as expected on $(notdir $(1)) ($$level)"; \
  fi;

.PHONY: test-checks
test-checks: place-adccal_part place-adccal_top place-adccal_part_1250 place-adccal_top_1250
	@mkdir -p $(BUILD_DIR)/check_cases
	@$(foreach case,$(CHECK_CASES),$(call RUN_CHECK_CASE,$(case)))

# RELEASE 1.1 ECO
# The routed 1.0 top is patched towards the synthesized 1.1 reference: the patch is
# derived from the two netlists, and the ECO stage applies it to the routed database
# of a flow variant of its own, whose final stage writes the views.
ECO_DIR := $(BUILD_DIR)/eco1
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_FINAL := $(ECO_DIR)/final
ECO_REFERENCE := $(ECO_DIR)/synth/adccal_top.v
ECO_RESULTS := $(adccal_top_WORK)/results/asap7/adccal_top/eco1
ECO_LIBS = $(foreach vt,R L SL,$(foreach group,AO OA SIMPLE, \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(BUILD_DIR)/adccal_part/abstract/adccal_part_slow.lib
# The change's rare decodes (a top request to address 0 or 4) are driven in a share
# of the patterns, so that the comparison sees them.
ECO_BIAS := u_decoder.request_addr=0,4 u_decoder.request_target=8 u_decoder.request_op=1,2 \
  u_decoder.request_valid=1 u_decoder.rst_n=1
ECO_PATCH_ARGS = --top adccal_top --lib $(ECO_LIBS) --patterns 16384 --seed 1 --bias $(ECO_BIAS) \
  --rewire --prefix eco1
ECO_STAGE_INPUTS = $(FLOW_DIR)/adccal_top/eco1.tcl $(FLOW_DIR)/scripts/scan_cells.tcl $(FLOW_DIR)/adccal_top/config.mk

.PHONY: eco-size eco-patch eco-top
# The routed 1.0 top comes from its own flow, which runs first.
$(BUILD_DIR)/adccal_top/final/adccal_top.v: | final-adccal_top

# The change's expected size, from the 1.0 and 1.1 synthesized netlists
eco-size: $(ECO_PATCH_DIR)/size.txt
$(ECO_PATCH_DIR)/size.txt: $(BUILD_DIR)/adccal_top/synth/adccal_top.v $(ECO_REFERENCE) $(PROJECT_DIR)/scripts/eco/netlist_patch.py
	@mkdir -p $(@D)
	python3 $(PROJECT_DIR)/scripts/eco/netlist_patch.py --old $< --new $(ECO_REFERENCE) \
	  $(ECO_PATCH_ARGS) --report $@ > $(@D)/size.log 2>&1 || { tail -3 $(@D)/size.log; exit 1; }
	@head -12 $@

eco-patch: $(ECO_PATCH_DIR)/patch.tcl
$(ECO_PATCH_DIR)/patch.tcl: $(BUILD_DIR)/adccal_top/final/adccal_top.v $(ECO_REFERENCE) \
    $(PROJECT_DIR)/scripts/eco/netlist_patch.py
	@mkdir -p $(@D)
	python3 $(PROJECT_DIR)/scripts/eco/netlist_patch.py --old $< --new $(ECO_REFERENCE) \
	  $(ECO_PATCH_ARGS) --ignore 'port:scan_out*' --report $(@D)/patch.txt --tcl $@.new \
	  > $(@D)/patch.log 2>&1 || { tail -3 $(@D)/patch.log; exit 1; }
	@mv $@.new $@
	@head -14 $(@D)/patch.txt

# The stage runs again when the content of its start, patch or scripts changes.
eco-top: $(ECO_PATCH_DIR)/patch.tcl
	@mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	@sum=$$(cat $(BUILD_DIR)/adccal_top/final/adccal_top.odb $(ECO_PATCH_DIR)/patch.tcl $(ECO_STAGE_INPUTS) | md5sum); \
	if [ "$$sum" != "$$(cat $(ECO_DIR)/stage.md5 2>/dev/null)" ] || [ ! -f $(ECO_FINAL)/adccal_top.odb ]; then \
	  rm -f $(ECO_DIR)/stage.md5 $(ECO_RESULTS)/6_*; \
	  cp $(adccal_top_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb; \
	  cp $(adccal_top_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc; \
	  $(adccal_top_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(FLOW_DIR)/adccal_top/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl ECO_DIR=$(ECO_DIR) ECO_PREFIX=eco1 ECO_CLOCK_SOURCE='u_decoder.*' \
	    SCAN_CELLS_TCL=$(FLOW_DIR)/scripts/scan_cells.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || { grep -E "^(eco|\[ERROR)" $(ECO_DIR)/eco.log | tail -20; exit 1; }; \
	  $(adccal_top_ORFS) FLOW_VARIANT=eco1 do-6_report > $(ECO_DIR)/report.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/report.log; exit 1; }; \
	  $(adccal_top_ORFS) FLOW_VARIANT=eco1 do-gds > $(ECO_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/gds.log; exit 1; }; \
	  for view in odb def v gds spef; do cp $(ECO_RESULTS)/6_final.$$view $(ECO_FINAL)/adccal_top.$$view; done; \
	  echo "$$sum" > $(ECO_DIR)/stage.md5; \
	fi
	@grep -E "^cells|^nets|^register" $(ECO_DIR)/eco.txt
	@python3 $(PROJECT_DIR)/scripts/eco/frozen_except.py --report $(ECO_DIR)/eco.txt \
	  --toml $(PROJECT_DIR)/signoff/adccal_top_eco1.toml --check

# The frozen table's except list, from the ECO stage's removed cells
.PHONY: eco-except
eco-except:
	python3 $(PROJECT_DIR)/scripts/eco/frozen_except.py --report $(ECO_DIR)/eco.txt \
	  --toml $(PROJECT_DIR)/signoff/adccal_top_eco1.toml

# Abstract and timing views of the ECO top, each corner's view in a session of its own
ECO_ABSTRACT := $(ECO_DIR)/abstract
.PHONY: eco-abstract
eco-abstract: eco-top
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(ECO_ABSTRACT)/adccal_top.lef

$(ECO_ABSTRACT)/adccal_top.lef $(ECO_ABSTRACT)/adccal_top_slow.lib $(ECO_ABSTRACT)/adccal_top_typical.lib \
    $(ECO_ABSTRACT)/adccal_top_fast.lib &: $(ECO_FINAL)/adccal_top.odb $(FLOW_DIR)/scripts/timing_view.tcl
	@mkdir -p $(ECO_ABSTRACT)
	@for corner in slow typical fast; do \
	  echo "adccal_top-eco1: $$corner view"; \
	  $(adccal_top_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(FLOW_DIR)/scripts/timing_view.tcl \
	    RUN_LOG_NAME_STEM=7_view_$$corner VIEW_CORNER=$$corner VIEW_DIR=$(ECO_ABSTRACT) FINAL_DIR=$(ECO_FINAL) \
	    > $(ECO_ABSTRACT)/$$corner.log 2>&1 || { tail -30 $(ECO_ABSTRACT)/$$corner.log; exit 1; }; \
	done
	@ls -l $(ECO_ABSTRACT)

# The except list with one removed cell left out must fail the comparison.
.PHONY: check-eco-except-fault
check-eco-except-fault:
	@mkdir -p $(ECO_DIR)/faults
	@case=$(PROJECT_DIR)/tests/cases/eco_except_missing_cell.sed; \
	sed -f $$case $(PROJECT_DIR)/signoff/adccal_top_eco1.toml > $(ECO_DIR)/faults/adccal_top_eco1.toml; \
	if cmp -s $(ECO_DIR)/faults/adccal_top_eco1.toml $(PROJECT_DIR)/signoff/adccal_top_eco1.toml; then \
	  echo "$$case changed nothing"; exit 1; fi; \
	expect=$$(sed -n 's/^# Expect: //p' $$case); \
	if python3 $(PROJECT_DIR)/scripts/eco/frozen_except.py --report $(ECO_DIR)/eco.txt \
	    --toml $(ECO_DIR)/faults/adccal_top_eco1.toml --check > $(ECO_DIR)/faults/except.log 2>&1; then \
	  echo "the except check passed the bad input $$case"; exit 1; \
	elif ! grep -qF "$$expect" $(ECO_DIR)/faults/except.log; then \
	  echo "the except check failed on $$case without \"$$expect\""; exit 1; \
	else echo "fault caught: $$(tail -1 $(ECO_DIR)/faults/except.log)"; fi

# RELEASE 2.1 ECO
# A metal-only change on the routed 2.0 top. The connections are changed on its
# database with spare cells, the changed nets are routed in a scratch session where
# every other net is held, and the patched DEF becomes the database of a flow
# variant of its own, whose final stage writes the views.
ECO21_DIR := $(BUILD_DIR)/rel21/eco
ECO21_FINAL := $(BUILD_DIR)/rel21/final
ECO21_RESULTS := $(adccal_top_1250_WORK)/results/asap7/adccal_top_1250/eco1
ECO21_START := $(BUILD_DIR)/adccal_top_1250/final/adccal_top
ECO21_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO21_INPUTS = $(ECO21_START).odb $(ECO21_START).def $(FLOW_DIR)/adccal_top_1250/eco1_connect.tcl \
  $(FLOW_DIR)/adccal_top_1250/eco1_connections.tcl $(FLOW_DIR)/adccal_top_1250/eco1_route.tcl \
  $(FLOW_DIR)/adccal_top_1250/eco1_database.tcl $(PROJECT_DIR)/scripts/eco/metal_eco.py \
  $(PROJECT_DIR)/scripts/eco/def_wiring.py $(FLOW_DIR)/adccal_top_1250/config.mk $(FLOW_DIR)/adccal_top/config.mk
ECO21_ROUTE = $(adccal_top_1250_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(FLOW_DIR)/adccal_top_1250/eco1_route.tcl \
  RUN_LOG_NAME_STEM=6_0_route ECO_SCRATCH={scratch} ECO_ROUTED={routed} ECO_SCRATCH_DRC={scratch}.drc > {log} 2>&1

.PHONY: eco-top-1250
# The stage runs again when the content of its start or scripts changes.
eco-top-1250: final-adccal_top_1250
	@mkdir -p $(ECO21_RESULTS) $(ECO21_FINAL) $(ECO21_DIR)
	@sum=$$(cat $(ECO21_INPUTS) | md5sum); \
	if [ "$$sum" != "$$(cat $(ECO21_DIR)/stage.md5 2>/dev/null)" ] || [ ! -f $(ECO21_FINAL)/adccal_top.def ]; then \
	  rm -rf $(ECO21_DIR)/stage.md5 $(ECO21_DIR)/sessions $(ECO21_RESULTS)/6_*; \
	  cp $(adccal_top_1250_RESULTS)/6_final.odb $(ECO21_RESULTS)/6_eco_start.odb; \
	  cp $(adccal_top_1250_RESULTS)/6_final.sdc $(ECO21_RESULTS)/6_eco_start.sdc; \
	  cp $(adccal_top_1250_RESULTS)/6_final.sdc $(ECO21_RESULTS)/6_1_fill.sdc; \
	  echo "release 2.1: connections, log in $(ECO21_DIR)/connect.log"; \
	  $(adccal_top_1250_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(FLOW_DIR)/adccal_top_1250/eco1_connect.tcl \
	    RUN_LOG_NAME_STEM=6_0_connect ECO_DIR=$(ECO21_DIR) \
	    ECO_CONNECTIONS=$(FLOW_DIR)/adccal_top_1250/eco1_connections.tcl > $(ECO21_DIR)/connect.log 2>&1 \
	    || { grep -E "^eco|ERROR" $(ECO21_DIR)/connect.log | tail -20; exit 1; }; \
	  grep "^eco" $(ECO21_DIR)/connect.log; \
	  echo "release 2.1: wiring, log in $(ECO21_DIR)/wiring.log"; \
	  python3 $(PROJECT_DIR)/scripts/eco/metal_eco.py --start $(ECO21_START).def \
	    --connected $(ECO21_DIR)/connected.def --changes $(ECO21_DIR)/connections.tsv --lef $(ECO21_CELL_LEFS) \
	    --work $(ECO21_DIR)/sessions --route-command '$(ECO21_ROUTE)' \
	    --out $(ECO21_DIR)/patched.def --report $(ECO21_DIR)/wiring.txt > $(ECO21_DIR)/wiring.log 2>&1 \
	    || { tail -20 $(ECO21_DIR)/wiring.log; exit 1; }; \
	  $(adccal_top_1250_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(FLOW_DIR)/adccal_top_1250/eco1_database.tcl \
	    RUN_LOG_NAME_STEM=6_0_database ECO_PATCHED=$(ECO21_DIR)/patched.def > $(ECO21_DIR)/database.log 2>&1 \
	    || { tail -20 $(ECO21_DIR)/database.log; exit 1; }; \
	  $(adccal_top_1250_ORFS) FLOW_VARIANT=eco1 do-6_report > $(ECO21_DIR)/report.log 2>&1 \
	    || { tail -20 $(ECO21_DIR)/report.log; exit 1; }; \
	  $(adccal_top_1250_ORFS) FLOW_VARIANT=eco1 do-gds > $(ECO21_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO21_DIR)/gds.log; exit 1; }; \
	  for view in odb def v gds spef; do cp $(ECO21_RESULTS)/6_final.$$view $(ECO21_FINAL)/adccal_top.$$view; done; \
	  echo "$$sum" > $(ECO21_DIR)/stage.md5; \
	fi
	@sed -n '1,/^held/p' $(ECO21_DIR)/wiring.txt

# Pictures of the 2.1 top and of its change: the wires that it adds (red) and drops
# (blue) on M2 to M4 over those that it keeps, with the spares that it uses.
.PHONY: eco21-pictures
eco21-pictures: eco-top-1250
	QT_QPA_PLATFORM=offscreen $(adccal_top_1250_ORFS) FLOW_VARIANT=eco1 run \
	  RUN_SCRIPT=$(FLOW_DIR)/adccal_top_1250/eco1_picture.tcl RUN_LOG_NAME_STEM=6_9_picture \
	  OPENROAD_EXE=$(PICTURE_EXE) ECO_FINAL=$(ECO21_FINAL) > $(ECO21_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO21_DIR)/picture.log; exit 1; }
	$(or $(PYTHON_EXE),python3) $(PROJECT_DIR)/scripts/eco/change_picture.py --start $(ECO21_START).def \
	  --final $(ECO21_FINAL)/adccal_top.def --lef $(ECO21_CELL_LEFS) --spares $(ECO21_DIR)/spares_used.txt \
	  --window 186 64 236 93.69 --out $(ECO21_FINAL)/adccal_top_change.png

# RELEASE 2.1 VIEWS
# Abstract and timing views of the 2.1 top, each corner's view in a session of its
# own. The top's views read the 2.0 partition's view of the same corner.
ECO21_ABSTRACT := $(BUILD_DIR)/rel21/abstract

.PHONY: eco21-abstract
eco21-abstract: eco-top-1250
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(ECO21_ABSTRACT)/adccal_top.lef

$(ECO21_ABSTRACT)/adccal_top.lef $(ECO21_ABSTRACT)/adccal_top_slow.lib $(ECO21_ABSTRACT)/adccal_top_typical.lib \
    $(ECO21_ABSTRACT)/adccal_top_fast.lib &: $(ECO21_FINAL)/adccal_top.odb $(FLOW_DIR)/scripts/timing_view.tcl
	@mkdir -p $(ECO21_ABSTRACT)
	@for corner in slow typical fast; do \
	  echo "adccal_top_1250-eco1: $$corner view"; \
	  $(adccal_top_1250_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(FLOW_DIR)/scripts/timing_view.tcl \
	    RUN_LOG_NAME_STEM=7_view_$$corner VIEW_CORNER=$$corner VIEW_DIR=$(ECO21_ABSTRACT) FINAL_DIR=$(ECO21_FINAL) \
	    > $(ECO21_ABSTRACT)/$$corner.log 2>&1 || { tail -30 $(ECO21_ABSTRACT)/$$corner.log; exit 1; }; \
	done
	@ls -l $(ECO21_ABSTRACT)
