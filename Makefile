.DEFAULT_GOAL := all
.PHONY: all
all: synth eqcheck place-part place-top eqcheck-part-place eqcheck-top-place

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk

# CONTINUOUS INTEGRATION
# The function checks of both levels, the partition's flow through global placement
# with its placement, floorplan and equivalence checks, the early constraint checks
# of both levels, and the project's own checks with their planted faults.
SIGNOFF ?= signoff
CI_DIR := $(BUILD_DIR)/ci
CI_ONLY ?= lock,design,bench

.PHONY: ci ci-function ci-layout ci-early ci-checks
ci: ci-function ci-layout ci-early ci-checks
	@echo "ci: all steps passed"

ci-function:
	$(SIGNOFF) run signoff/adccal_part.toml --only $(CI_ONLY) --out $(CI_DIR)/adccal_part -j 4
	$(SIGNOFF) run signoff/adccal_top.toml --only $(CI_ONLY) --out $(CI_DIR)/adccal_top -j 4

ci-layout: place-part
	$(MAKE) --no-print-directory check-placement-part check-floorplan-part eqcheck-part-place

ci-early: place-part synth-top
	$(SIGNOFF) run signoff/adccal_part.toml --early build/adccal_part/place/adccal_part.def \
	  --out $(CI_DIR)/adccal_part.early -j 4
	$(SIGNOFF) run signoff/adccal_top.toml --early build/adccal_top/synth/adccal_top.v \
	  --out $(CI_DIR)/adccal_top.early -j 4

ci-checks:
	$(MAKE) --no-print-directory check-reset-phase check-reset-phase-fault
