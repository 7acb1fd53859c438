.DEFAULT_GOAL := all
.PHONY: all
all: synth equiv place-part place-top equiv-part-place equiv-top-place

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk

# CONTINUOUS INTEGRATION
# The function checks of both levels, the partition's flow through global placement
# with its placement, floorplan and equivalence checks, the early constraint checks
# of both levels, and the project's own checks with their planted faults.
SIGNOFF ?= signoff
CI_DIR := $(BUILD_DIR)/ci
# The top's bench reaches every module, so its coverage and mutants run here; the
# partition's own are left to the full sign-off.
CI_ONLY_PART ?= lock,design,bench
CI_ONLY_TOP ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-layout ci-early ci-checks
ci: ci-function ci-layout ci-early ci-checks
	@echo "ci: all steps passed"

ci-function:
	$(SIGNOFF) run signoff/adccal_part.toml --only $(CI_ONLY_PART) --out $(CI_DIR)/adccal_part -j 4
	$(SIGNOFF) run signoff/adccal_top.toml --only $(CI_ONLY_TOP) --out $(CI_DIR)/adccal_top -j 4

ci-layout: place-part
	$(MAKE) --no-print-directory check-placement-part check-floorplan-part equiv-part-place

ci-early: place-part synth-top
	$(SIGNOFF) run signoff/adccal_part.toml --early build/adccal_part/place/adccal_part.def \
	  --out $(CI_DIR)/adccal_part.early -j 4
	$(SIGNOFF) run signoff/adccal_top.toml --early build/adccal_top/synth/adccal_top.v \
	  --out $(CI_DIR)/adccal_top.early -j 4

ci-checks:
	$(MAKE) --no-print-directory check-reset-phase check-reset-phase-fault

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command at each level, and
# the project's own checks on the result.
.PHONY: signoff signoff-checks
signoff: signoff-part signoff-top
	$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	$(MAKE) --no-print-directory -k check-reset-phase check-reset-phase-netlist check-flat-timing \
	  check-clock-skew check-vt-share check-scan-shift check-floorplan-part check-floorplan-top

# HAND-OFF
# The views that chip integration takes. The parasitics are those that the sign-off
# command extracted from the final layouts, so each level's sign-off must have run.
HANDOFF_DIR := $(BUILD_DIR)/handoff

.PHONY: handoff
handoff: final-top abstract-part abstract-top
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	cp build/adccal_top/final/adccal_top.gds build/adccal_top/final/adccal_top.v $(HANDOFF_DIR)/
	cp build/adccal_top/abstract/adccal_top.lef $(HANDOFF_DIR)/
	cp build/adccal_part/final/adccal_part.v build/adccal_part/abstract/adccal_part.lef \
	  build/adccal_part/abstract/adccal_part_slow.lib build/adccal_part/abstract/adccal_part_typical.lib \
	  build/adccal_part/abstract/adccal_part_fast.lib $(HANDOFF_DIR)/
	cp constraints/adccal_top.sdc constraints/adccal_part.sdc $(HANDOFF_DIR)/
	@for level in adccal_top adccal_part; do \
	  for spef in $(BUILD_DIR)/signoff/$$level/parasitics/*.spef; do \
	    test -f $$spef || { echo "no extracted parasitics of $$level: run make signoff-$$level"; exit 1; }; \
	    cp $$spef $(HANDOFF_DIR)/$${level}_$$(basename $$spef); \
	  done; \
	done
	@ls -l $(HANDOFF_DIR)
