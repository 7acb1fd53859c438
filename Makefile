.DEFAULT_GOAL := all
.PHONY: all
all: synth equiv place-part place-top equiv-part-place equiv-top-place

include tools/tools.mk
include tools/checks.mk
include tools/netlist_bench.mk
include flow/flow.mk

# CONTINUOUS INTEGRATION
# The function checks of both levels, of the release 1.1 ECO and of both release 2.0
# levels, the partition's flow through global placement with its placement, floorplan
# and equivalence checks, the early constraint checks of the 1.0 and 2.0 levels, and
# the project's own checks with their planted faults. The releases run side by side,
# each with a log of its own.
SIGNOFF ?= signoff
CI_DIR := $(BUILD_DIR)/ci
CI_CHAINS := release1 release2
# The top's bench reaches every module, so its coverage and mutants run here; the
# partition's own are left to the full sign-off.
CI_ONLY_PART ?= lock,design,bench
CI_ONLY_TOP ?= lock,design,bench,coverage,mutants
# The release 1.1 ECO and the 2.0 levels: lock, design and bench on their own sources
CI_ONLY_ECO ?= lock,design,bench
CI_ONLY_1250 ?= lock,design,bench

.PHONY: ci $(addprefix ci-,$(CI_CHAINS)) ci-function ci-layout ci-early ci-checks ci-function-1250 ci-early-1250 \
  ci-early-narrow ci-checks-narrow
ci:
	@mkdir -p $(CI_DIR)
	@jobs=""; for chain in $(CI_CHAINS); do \
	  $(MAKE) --no-print-directory ci-$$chain > $(CI_DIR)/$$chain.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	failed=0; for job in $$jobs; do wait $$job || failed=$$((failed + 1)); done; \
	for chain in $(CI_CHAINS); do \
	  echo "== $$chain ($(CI_DIR)/$$chain.log)"; \
	  grep -aE "^SIGNOFF |^[A-Z][A-Z ]+ (PASS|FAIL)|^fault (caught|not caught)|^check_[a-z]+:|^ci: |^make.*Error" \
	    $(CI_DIR)/$$chain.log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ci: $$failed of $(words $(CI_CHAINS)) chains failed"; exit 1; fi
	@echo "ci: all steps passed"

ci-release1: ci-function ci-layout ci-early ci-checks
	@echo "ci: release 1.0 and 1.1 passed"

ci-release2: ci-function-1250 ci-early-1250 ci-early-narrow ci-checks-narrow
	@echo "ci: releases 2.0, 2.1 and 3.0 passed"

ci-function: eco-src
	$(SIGNOFF) run signoff/adccal_part.toml --only $(CI_ONLY_PART) --out $(CI_DIR)/adccal_part -j 4
	$(SIGNOFF) run signoff/adccal_top.toml --only $(CI_ONLY_TOP) --out $(CI_DIR)/adccal_top -j 4
	$(SIGNOFF) run signoff/adccal_top_eco1.toml --only $(CI_ONLY_ECO) --out $(CI_DIR)/adccal_top-eco1 -j 4

ci-layout: place-part
	$(MAKE) --no-print-directory check-placement-part check-floorplan-part equiv-part-place

ci-early: place-part synth-top
	$(SIGNOFF) run signoff/adccal_part.toml --early build/adccal_part/place/adccal_part.def \
	  --out $(CI_DIR)/adccal_part.early -j 4
	$(SIGNOFF) run signoff/adccal_top.toml --early build/adccal_top/synth/adccal_top.v \
	  --out $(CI_DIR)/adccal_top.early -j 4

ci-checks:
	$(MAKE) --no-print-directory check-reset-phase check-reset-phase-fault check-mutant-proofs

# The reset from every phase offset on the 2.1 RTL, under both rules, with its bad copies
ci-checks-narrow:
	$(MAKE) --no-print-directory check-reset-offsets check-reset-offsets-later check-reset-offsets-fault

ci-function-1250: rel20-src rel21-src
	$(SIGNOFF) run signoff/adccal_part_1250.toml --only $(CI_ONLY_1250) --out $(CI_DIR)/adccal_part_1250 -j 4
	$(SIGNOFF) run signoff/adccal_top_1250.toml --only $(CI_ONLY_1250) --out $(CI_DIR)/adccal_top_1250 -j 4
	$(SIGNOFF) run signoff/adccal_top_1250_eco1.toml --only $(CI_ONLY_1250) --out $(CI_DIR)/adccal_top_1250-eco1 -j 4

# The 2.0 partition placed with its spares, and the floorplan check that holds them
ci-early-1250: place-adccal_part_1250 synth-top-1250
	$(MAKE) --no-print-directory check-floorplan-adccal_part_1250
	$(SIGNOFF) run signoff/adccal_part_1250.toml --early build/adccal_part_1250/place/adccal_part.def \
	  --out $(CI_DIR)/adccal_part_1250.early -j 4
	$(SIGNOFF) run signoff/adccal_top_1250.toml --early build/adccal_top_1250/synth/adccal_top.v \
	  --out $(CI_DIR)/adccal_top_1250.early -j 4

# The release 3.0 top needs the routed 2.0 partition to be placed, so CI holds its
# configuration to the lock, runs its bench on the 2.1 RTL and its early checks on the
# 2.1 reference netlist.
ci-early-narrow: synth-top-1250-eco1 rel30-src
	$(SIGNOFF) run signoff/adccal_top_narrow.toml --only lock,design,bench --out $(CI_DIR)/adccal_top_narrow -j 4
	$(SIGNOFF) run signoff/adccal_top_narrow.toml --early build/rel21/synth/adccal_top.v \
	  --out $(CI_DIR)/adccal_top_narrow.early -j 4

# SIGN-OFF
# The delivered design from a clean checkout to GDS: the 2.0 partition and the release
# 3.0 top over it, the sign-off command on both and the project's own checks on the
# results, with a log in build/signoff_logs. The layouts of releases 1.0 to 2.1 and
# their ECO stages keep their targets, but make signoff builds none of them.
SIGNOFF_LOGS := $(BUILD_DIR)/signoff_logs

.PHONY: signoff signoff-release3 signoff-checks signoff-checks-eco signoff-eco \
  signoff-1250 signoff-checks-1250 signoff-checks-part-1250
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "release 3.0 levels and checks, log in $(SIGNOFF_LOGS)/release3.log"
	@$(MAKE) --no-print-directory signoff-release3 > $(SIGNOFF_LOGS)/release3.log 2>&1; status=$$?; \
	grep -aE "^SIGNOFF |^[A-Z][A-Z ]+ (PASS|FAIL)|^fault (caught|not caught)|^make.*Error" $(SIGNOFF_LOGS)/release3.log; \
	if [ $$status -ne 0 ]; then echo "sign-off: the release 3.0 chain failed"; exit 1; fi

# The partition's run comes first, since the top's levels check reads it.
signoff-release3:
	$(MAKE) --no-print-directory frozen-starts
	$(MAKE) --no-print-directory signoff-adccal_part_1250
	$(MAKE) --no-print-directory final-adccal_top_narrow place-adccal_top_narrow rel21-src rel30-src
	$(MAKE) --no-print-directory signoff-run-adccal_top_narrow
	$(MAKE) --no-print-directory signoff-checks-part-1250
	$(MAKE) --no-print-directory signoff-checks-narrow
	$(MAKE) --no-print-directory equiv-top-narrow
	$(MAKE) --no-print-directory -k check-bench30-faults check-reset-offsets \
	  check-reset-offsets-later check-reset-offsets-fault check-mutant-proofs

signoff-eco: signoff-part eco-src eco-top
	$(SIGNOFF) run signoff/adccal_top_eco1.toml -j 4 $(SIGNOFF_FLAGS)

# The top's levels check reads the partition's run on the same GDS.
signoff-adccal_top: signoff-adccal_part

signoff-checks:
	$(MAKE) --no-print-directory -k check-reset-phase check-reset-phase-netlist check-flat-timing \
	  check-clock-skew check-vt-share check-scan-shift check-floorplan-part check-floorplan-top \
	  check-mutant-proofs

# The same checks on the release 1.1 top with the 1.0 partition. The ECO has no placed
# database, so its utilization is counted on the routed layout.
signoff-checks-eco:
	$(MAKE) --no-print-directory -k $(ECO_CHECK_SETTINGS) check-reset-phase-netlist check-flat-timing \
	  check-clock-skew check-clock-skew-new-register-fault check-vt-share check-scan-shift check-utilization \
	  check-eco-except-fault

.PHONY: signoff-eco21
signoff-eco21: rel21-src synth-top-1250-eco1 eco-top-1250
	$(SIGNOFF) run signoff/adccal_top_1250_eco1.toml -j 4 $(SIGNOFF_FLAGS)

# The tops' runs alone. Through their make targets a sub-make would run the
# partition's sign-off again, which empties the folder that the tops read.
.PHONY: signoff-tops-1250 signoff-run-adccal_top_1250 signoff-run-eco21 signoff-run-adccal_top_narrow
signoff-tops-1250: signoff-run-adccal_top_1250 signoff-run-eco21
signoff-run-adccal_top_1250:
	$(SIGNOFF) run signoff/adccal_top_1250.toml -j 4 $(SIGNOFF_FLAGS)
signoff-run-eco21:
	$(SIGNOFF) run signoff/adccal_top_1250_eco1.toml -j 4 $(SIGNOFF_FLAGS)
signoff-run-adccal_top_narrow:
	$(SIGNOFF) run signoff/adccal_top_narrow.toml -j 4 $(SIGNOFF_FLAGS)

# FROZEN STARTS
# Both levels keep the ports, pin shapes, pin order and outline of release 3.0 as
# signed off at FROZEN_COMMIT. Its two levels are rebuilt through placement from that
# commit, in a copy of its own with a build folder of its own.
FROZEN_COMMIT := f5b80fd
FROZEN_DIR := $(BUILD_DIR)/frozen
FROZEN_SRC := $(FROZEN_DIR)/src

.PHONY: frozen-starts
frozen-starts: $(FROZEN_DIR)/placed

$(FROZEN_DIR)/placed:
	@rm -rf $(FROZEN_SRC) && mkdir -p $(FROZEN_SRC)
	git archive $(FROZEN_COMMIT) | tar -x -C $(FROZEN_SRC)
	$(MAKE) --no-print-directory -C $(FROZEN_SRC) place-adccal_part_1250 place-adccal_top_narrow \
	  BUILD_DIR=$(FROZEN_SRC)/build FLOW_CORES=$(FLOW_CORES) > $(FROZEN_DIR)/build.log 2>&1 \
	  || { tail -20 $(FROZEN_DIR)/build.log; exit 1; }
	@touch $@

signoff-1250: signoff-adccal_part_1250 signoff-adccal_top_1250
signoff-adccal_top_1250: signoff-adccal_part_1250
signoff-adccal_part_1250 signoff-adccal_top_1250: frozen-starts

# The partition's own floorplan check with its spares
signoff-checks-part-1250:
	$(MAKE) --no-print-directory check-floorplan-adccal_part_1250

# The same checks on both 2.0 levels, with their floorplan checks and the locked
# bench's REF_LATENCY runs on the synthesized and the routed netlists
signoff-checks-1250:
	$(MAKE) --no-print-directory -k $(REL20_CHECK_SETTINGS) check-reset-phase-netlist check-flat-timing \
	  check-flat-relations check-clock-skew check-vt-share check-scan-shift check-utilization \
	  check-reset-phase-netlist-fault check-flat-timing-fault check-flat-relations-fault check-clock-skew-fault \
	  check-scan-shift-fault check-vt-share-fault \
	  check-floorplan-adccal_part_1250 check-floorplan-adccal_top_1250
	$(MAKE) --no-print-directory CHECKS_DIR=$(REL20_CHECK_DIR) check-bench-netlist-1250
	$(MAKE) --no-print-directory CHECKS_DIR=$(REL20_CHECK_DIR) check-bench-netlist-1250 \
	  BENCH_1250_PART_NETLIST=$(BUILD_DIR)/adccal_part_1250/final/adccal_part.v \
	  BENCH_1250_TOP_NETLIST=$(BUILD_DIR)/adccal_top_1250/final/adccal_top.v

# RELEASE 1.1
# The 1.1 sources are the 1.0 RTL and testbench with the patches in eco/ applied, in a
# copy under the build folder. The 1.0 files stay as they are.
ECO_DIR := $(BUILD_DIR)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv))

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_DIR)/src.sha256: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES),eco sources)

$(ECO_SRC)/applied: $(ECO_DIR)/src.sha256
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "$$patch does not apply to the 1.0 sources"; exit 1; }; \
	done
	@touch $@
	@echo "release 1.1 sources in $(ECO_SRC)"

# The ECO starts from the routed 1.0 top and the synthesized 1.1 reference.
eco-patch eco-top: final-top abstract-part synth-eco
eco-size: synth-top synth-eco

# RELEASE 2.0
# The 2.0 sources are the 1.1 sources with the patches in release2/ applied after
# those of 1.1, in a copy of their own.
REL20_DIR := $(BUILD_DIR)/rel20
REL20_SRC := $(REL20_DIR)/src
REL20_PATCHES := $(sort $(wildcard release2/*.patch))

.PHONY: rel20-src
rel20-src: $(REL20_SRC)/applied

$(REL20_DIR)/src.sha256: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES) $(REL20_PATCHES),release 2.0 sources)

$(REL20_SRC)/applied: $(REL20_DIR)/src.sha256
	@rm -rf $(REL20_SRC) && mkdir -p $(REL20_SRC)
	@cp -r rtl tb $(REL20_SRC)/
	@for patch in $(ECO_PATCHES) $(REL20_PATCHES); do \
	  patch -d $(REL20_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "release 2.0 sources in $(REL20_SRC)"

# RELEASE 2.1
# The 2.1 sources are the 2.0 sources with the patches in eco/2.1/ applied after
# those of 2.0, in a copy of their own. The RTL patch is synthesized only as the
# reference of the metal-only ECO.
REL21_DIR := $(BUILD_DIR)/rel21
REL21_SRC := $(REL21_DIR)/src
REL21_PATCHES := $(sort $(wildcard eco/2.1/*.patch))

.PHONY: rel21-src
rel21-src: $(REL21_SRC)/applied

$(REL21_DIR)/src.sha256: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES) $(REL20_PATCHES) $(REL21_PATCHES),release 2.1 sources)

$(REL21_SRC)/applied: $(REL21_DIR)/src.sha256
	@rm -rf $(REL21_SRC) && mkdir -p $(REL21_SRC)
	@cp -r rtl tb $(REL21_SRC)/
	@for patch in $(ECO_PATCHES) $(REL20_PATCHES) $(REL21_PATCHES); do \
	  patch -d $(REL21_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "release 2.1 sources in $(REL21_SRC)"

# The 2.1 bench on the RTL with one 2.1 change taken back must fail with the message
# that the case's first line expects. Each case runs in a copy of its own.
BENCH21_CASES := $(sort $(wildcard tests/cases/bench21_*.sed))

.PHONY: check-bench21-faults
check-bench21-faults: rel21-src
	@for case in $(BENCH21_CASES); do \
	  copy=$(REL21_DIR)/faults/$$(basename $$case .sed); \
	  rm -rf $$copy && mkdir -p $$copy/build/rel21 && cp -r constraints designs doc flow models signoff tb $$copy/ \
	    && cp -r $(REL21_SRC) $$copy/build/rel21/ || exit 1; \
	  sed -i -f $$case $$copy/build/rel21/src/rtl/cfg_decoder.sv; \
	  if cmp -s $(REL21_SRC)/rtl/cfg_decoder.sv $$copy/build/rel21/src/rtl/cfg_decoder.sv; then \
	    echo "$$case changed nothing"; exit 1; fi; \
	  (cd $$copy && $(SIGNOFF) run signoff/adccal_top_1250_eco1.toml --only design,bench --out $$copy/out -j 4) \
	    > $$copy/run.log 2>&1; \
	  expect=$$(sed -n 's/^# Expect: //p' $$case); \
	  if grep -q "^PASS  bench" $$copy/run.log; then echo "fault not caught: $$case"; exit 1; \
	  elif ! grep -qF "$$expect" $$copy/out/bench/*.log; then echo "$$case failed without \"$$expect\""; exit 1; \
	  else echo "fault caught: $$(basename $$case .sed)"; fi; \
	done

# RELEASE 3.0
# Release 3.0 keeps the 2.1 RTL. Its bench is the 2.1 bench with the patches in eco/3.0/
# applied after those of 2.1, in a copy of its own; the narrow top's design file reads
# the 2.1 RTL from the 2.1 copy and the bench from this one.
REL30_DIR := $(BUILD_DIR)/rel30
REL30_SRC := $(REL30_DIR)/src
REL30_PATCHES := $(sort $(wildcard eco/3.0/*.patch))

.PHONY: rel30-src
rel30-src: $(REL30_SRC)/applied

$(REL30_DIR)/src.sha256: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES) $(REL20_PATCHES) $(REL21_PATCHES) $(REL30_PATCHES),release 3.0 sources)

$(REL30_SRC)/applied: $(REL30_DIR)/src.sha256
	@rm -rf $(REL30_SRC) && mkdir -p $(REL30_SRC)
	@cp -r rtl tb $(REL30_SRC)/
	@for patch in $(ECO_PATCHES) $(REL20_PATCHES) $(REL21_PATCHES) $(REL30_PATCHES); do \
	  patch -d $(REL30_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "release 3.0 sources in $(REL30_SRC)"

# A run of the 3.0 bench on the 2.1 RTL with one fault planted must fail: the shift run
# for a divider or trim writer fault, and for each of the three RTL mends taken back
# the run that covers it. A case replaces a source file (.sv, named after it by its
# module) or edits one (.sed, whose second line names the file and whose third line
# may name the run). Each case runs in a copy of its own.
BENCH30_CASES := tests/cases/clock_divider_no_sync.sv tests/cases/trim_writer_no_reset.sed \
  $(sort $(wildcard tests/cases/mend_*.sed))

.PHONY: check-bench30-faults
check-bench30-faults: rel21-src rel30-src
	@for case in $(BENCH30_CASES); do \
	  copy=$(REL30_DIR)/faults/$$(basename $$case | tr . _); \
	  rm -rf $$copy && mkdir -p $$copy/build/rel21 $$copy/build/rel30 \
	    && cp -r constraints designs doc flow models signoff tb $$copy/ \
	    && cp -r $(REL21_SRC) $$copy/build/rel21/ && cp -r $(REL30_SRC) $$copy/build/rel30/ || exit 1; \
	  case $$case in \
	    *.sv) target=$$(sed -n 's/^module \([a-z_]*\).*/\1/p' $$case | head -1).sv; \
	      cp $$case $$copy/build/rel21/src/rtl/$$target;; \
	    *.sed) target=$$(sed -n '2s/^# File: //p' $$case); \
	      sed -i -f $$case $$copy/build/rel21/src/rtl/$$target;; \
	  esac; \
	  if cmp -s $(REL21_SRC)/rtl/$$target $$copy/build/rel21/src/rtl/$$target; then \
	    echo "$$case changed nothing in $$target"; exit 1; fi; \
	  (cd $$copy && $(SIGNOFF) run signoff/adccal_top_narrow.toml --only design,bench --out $$copy/out -j 4) \
	    > $$copy/run.log 2>&1; \
	  run=$$(sed -n '3s/^# Run: //p' $$case); run=$${run:-shift}; \
	  run_log=$$(ls $$copy/out/bench/run.test=$$run.log $$copy/out/bench/run.test=*,then=$$run.log 2>/dev/null | head -1); \
	  if [ -z "$$run_log" ]; then echo "$$case: no $$run run (see $$copy/run.log)"; exit 1; \
	  elif grep -q "^BENCH PASS" $$run_log && ! grep -q "^BENCH FAIL" $$run_log; then \
	    echo "fault not caught: $$case"; exit 1; \
	  else echo "fault caught: $$(basename $$case) ($$(grep -m1 -E '^ERROR|BENCH FAIL|Assertion failed' $$run_log))"; fi; \
	done

# PARTITION READ PATHS
# The slack of every register input that a partition's reg_rdata reaches, on the
# routed 2.0 top and on the 2.1 top, at both corners, each top read with the
# parasitics of its sign-off run and the 2.0 partition's views.
READ_DIR := $(REL21_DIR)/read_endpoints
READ_TOPS := 2.0=adccal_top_1250:$(BUILD_DIR)/adccal_top_1250/final 2.1=adccal_top_1250-eco1:$(BUILD_DIR)/rel21/final

.PHONY: read-endpoints
read-endpoints:
	@mkdir -p $(READ_DIR)
	@for top in $(READ_TOPS); do \
	  release=$${top%%=*}; run=$${top#*=}; final=$${run#*:}; run=$${run%%:*}; \
	  for corner in slow fast; do \
	    case $$corner in slow) libs='$(FLAT_LIBS_slow)'; rc=SS;; fast) libs='$(FLAT_LIBS_fast)'; rc=FF;; esac; \
	    READ_LIBS="$$libs $(BUILD_DIR)/adccal_part_1250/abstract/adccal_part_$$corner.lib" \
	    READ_NETLIST=$$final/adccal_top.v READ_SPEF=$(HANDOFF_SIGNOFF)/$$run/parasitics/$$rc.spef \
	    READ_SDC=constraints/adccal_top_1250.sdc READ_OUT=$(READ_DIR)/$$release.$$corner.tsv \
	    timeout 1800 sta -no_init -no_splash -exit scripts/read_endpoints.tcl > $(READ_DIR)/$$release.$$corner.log 2>&1 \
	      || { grep -a "^Error" $(READ_DIR)/$$release.$$corner.log | tail -3; exit 1; }; \
	  done; \
	done
	@python3 scripts/read_endpoints_table.py --before slow $(READ_DIR)/2.0.slow.tsv --before fast $(READ_DIR)/2.0.fast.tsv \
	  --after slow $(READ_DIR)/2.1.slow.tsv --after fast $(READ_DIR)/2.1.fast.tsv --out $(READ_DIR)/read_endpoints.rst

# SPARE CELLS
# The tables of the specification, the partition's from its routed 2.0 DEF, the top's
# from the routed 2.1 DEF with the spares that the 2.1 ECO uses
.PHONY: spare-tables
spare-tables: final-adccal_top_1250 eco-top-1250
	python3 scripts/spare_table.py --def $(BUILD_DIR)/adccal_part_1250/final/adccal_part.def \
	  --source "the routed DEF of adccal_part_1250" --out doc/spares_part.rst
	python3 scripts/spare_table.py --def $(BUILD_DIR)/rel21/final/adccal_top.def \
	  --source "the routed DEF of adccal_top_1250-eco1" --used $(BUILD_DIR)/rel21/eco/spares_used.txt \
	  --connections $(BUILD_DIR)/rel21/eco/connections.tsv --release 2.1 --out doc/spares_top.rst

# HAND-OFF
# The views that chip integration takes. The parasitics are those that the sign-off
# command extracted from the final layouts, so each level's sign-off must have run.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_SIGNOFF ?= $(BUILD_DIR)/signoff
HANDOFF_SIGNOFF_ECO ?= $(HANDOFF_SIGNOFF)/adccal_top-eco1
HANDOFF_SIGNOFF_ECO21 ?= $(HANDOFF_SIGNOFF)/adccal_top_1250-eco1
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_SCRIPTS := $(PROJECT_DIR)/scripts/handoff
HANDOFF_TIMER ?= timeout 1800 openroad -no_init -no_splash -threads 2 -exit
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# RELEASES
# Release 1.1 is the ECO top over the unchanged 1.0 partition. Its views go to the
# folder 1.1/ inside the 1.0 folder, under the same file names, and hold the top only.
# Release 2.0 has both levels of its own, in the folder 2.0/, with its own constraints.
# Release 2.1 is the metal-only ECO top over the unchanged 2.0 partition, with the 2.0
# constraints. Its folder 2.1/ holds the top only. Release 3.0 is the narrow-slot top
# over the 2.0 partition, both laid out again with the mended RTL, with the 2.0
# constraints, and its folder 3.0/ holds both levels. Only release 3.0 is built from
# this checkout; the others are handed off from their own commits.
HANDOFF_RELEASES := 3.0
1.0_HANDOFF_LEVELS := adccal_part adccal_top
1.0_HANDOFF_DIR := $(HANDOFF_DIR)
1.0_HANDOFF_WORK := $(HANDOFF_WORK)
1.1_HANDOFF_LEVELS := adccal_top
1.1_HANDOFF_DIR := $(HANDOFF_DIR)/1.1
1.1_HANDOFF_WORK := $(HANDOFF_WORK)/1.1
2.0_HANDOFF_LEVELS := adccal_part adccal_top
2.0_HANDOFF_DIR := $(HANDOFF_DIR)/2.0
2.0_HANDOFF_WORK := $(HANDOFF_WORK)/2.0
2.1_HANDOFF_LEVELS := adccal_top
2.1_HANDOFF_DIR := $(HANDOFF_DIR)/2.1
2.1_HANDOFF_WORK := $(HANDOFF_WORK)/2.1
3.0_HANDOFF_LEVELS := adccal_part adccal_top
3.0_HANDOFF_DIR := $(HANDOFF_DIR)/3.0
3.0_HANDOFF_WORK := $(HANDOFF_WORK)/3.0

# The partition that each release's top holds, and the constraints of its levels.
# The 2.1 GDS is held to the 2.0 partition's abstract itself, so that release 2.1 can
# be handed off alone.
1.0_PART_ABSTRACT := $(BUILD_DIR)/adccal_part/abstract
1.1_PART_ABSTRACT := $(1.0_PART_ABSTRACT)
2.0_PART_ABSTRACT := $(BUILD_DIR)/adccal_part_1250/abstract
2.1_PART_ABSTRACT := $(2.0_PART_ABSTRACT)
3.0_PART_ABSTRACT := $(2.0_PART_ABSTRACT)
1.0_PART_VIEW := $(HANDOFF_DIR)/adccal_part.lef
1.1_PART_VIEW := $(1.0_PART_VIEW)
2.0_PART_VIEW := $(2.0_HANDOFF_DIR)/adccal_part.lef
2.1_PART_VIEW := $(2.1_PART_ABSTRACT)/adccal_part.lef
3.0_PART_VIEW := $(3.0_HANDOFF_DIR)/adccal_part.lef
2.0_SDC_SUFFIX := _1250
2.1_SDC_SUFFIX := _1250
3.0_SDC_SUFFIX := _1250

# Final layout, abstract and sign-off run of each level
1.0_adccal_part_FINAL := $(BUILD_DIR)/adccal_part/final
1.0_adccal_part_ABSTRACT := $(BUILD_DIR)/adccal_part/abstract
1.0_adccal_part_SIGNOFF := $(HANDOFF_SIGNOFF)/adccal_part
1.0_adccal_top_FINAL := $(BUILD_DIR)/adccal_top/final
1.0_adccal_top_ABSTRACT := $(BUILD_DIR)/adccal_top/abstract
1.0_adccal_top_SIGNOFF := $(HANDOFF_SIGNOFF)/adccal_top
1.1_adccal_top_FINAL := $(ECO_FINAL)
1.1_adccal_top_ABSTRACT := $(ECO_ABSTRACT)
1.1_adccal_top_SIGNOFF := $(HANDOFF_SIGNOFF_ECO)
2.0_adccal_part_FINAL := $(BUILD_DIR)/adccal_part_1250/final
2.0_adccal_part_ABSTRACT := $(2.0_PART_ABSTRACT)
2.0_adccal_part_SIGNOFF := $(HANDOFF_SIGNOFF)/adccal_part_1250
2.0_adccal_top_FINAL := $(BUILD_DIR)/adccal_top_1250/final
2.0_adccal_top_ABSTRACT := $(BUILD_DIR)/adccal_top_1250/abstract
2.0_adccal_top_SIGNOFF := $(HANDOFF_SIGNOFF)/adccal_top_1250
2.1_adccal_top_FINAL := $(ECO21_FINAL)
2.1_adccal_top_ABSTRACT := $(ECO21_ABSTRACT)
2.1_adccal_top_SIGNOFF := $(HANDOFF_SIGNOFF_ECO21)
3.0_adccal_part_FINAL := $(2.0_adccal_part_FINAL)
3.0_adccal_part_ABSTRACT := $(2.0_adccal_part_ABSTRACT)
3.0_adccal_part_SIGNOFF := $(2.0_adccal_part_SIGNOFF)
3.0_adccal_top_FINAL := $(BUILD_DIR)/adccal_top_narrow/final
3.0_adccal_top_ABSTRACT := $(BUILD_DIR)/adccal_top_narrow/abstract
3.0_adccal_top_SIGNOFF := $(HANDOFF_SIGNOFF)/adccal_top_narrow

# What writes each release's parasitics
1.0_adccal_part_SIGNOFF_RUN := make signoff-adccal_part
1.0_adccal_top_SIGNOFF_RUN := make signoff-adccal_top
1.1_adccal_top_SIGNOFF_RUN := make signoff-eco
2.0_adccal_part_SIGNOFF_RUN := make signoff-adccal_part_1250
2.0_adccal_top_SIGNOFF_RUN := make signoff-adccal_top_1250
2.1_adccal_top_SIGNOFF_RUN := make signoff-eco21
3.0_adccal_part_SIGNOFF_RUN := make signoff-adccal_part_1250
3.0_adccal_top_SIGNOFF_RUN := make signoff-run-adccal_top_narrow

.PHONY: handoff handoff-views handoff-sdc handoff-check pin-table test-handoff
handoff: abstract-adccal_part_1250 abstract-adccal_top_narrow
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-check

# The partitions are drawn in the top's GDS, so only the top has one.
# $(1): release, $(2): level
define handoff_copy
	@mkdir -p $($(1)_HANDOFF_DIR)
	cp $(if $(filter adccal_top,$(2)),$($(1)_$(2)_FINAL)/$(2).gds) $($(1)_$(2)_FINAL)/$(2).v \
	  $($(1)_$(2)_ABSTRACT)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$($(1)_$(2)_ABSTRACT)/$(2)_$(corner).lib) \
	  $($(1)_HANDOFF_DIR)/
	@for corner in SS TT FF; do \
	  spef=$($(1)_$(2)_SIGNOFF)/parasitics/$$corner.spef; \
	  test -f $$spef || { echo "no extracted parasitics $$spef: run $($(1)_$(2)_SIGNOFF_RUN)"; exit 1; }; \
	  cp $$spef $($(1)_HANDOFF_DIR)/$(2)_$$corner.spef; \
	done

endef

handoff-views:
	@rm -rf $(HANDOFF_DIR)
	$(foreach release,$(HANDOFF_RELEASES),$(foreach level,$($(release)_HANDOFF_LEVELS), \
	  $(call handoff_copy,$(release),$(level))))
	@ls -l $(sort $(foreach release,$(HANDOFF_RELEASES),$($(release)_HANDOFF_DIR)))

# SESSIONS
# Sign-off's name of each corner, and what a timing session of one level reads there.
# The kit's libraries come first, since they set the units. A top reads the views of
# its own release's partition.
handoff_kit = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
HANDOFF_CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(BUFFER_MACRO_LEF)
# $(1): release, $(2): level, and $(3): corner
handoff_lefs = $(HANDOFF_CELL_LEFS) $(if $(filter adccal_top,$(2)),$($(1)_PART_ABSTRACT)/adccal_part.lef)
handoff_libs = $(call flat_libs,$(call handoff_kit,$(3))) \
  $(if $(filter adccal_top,$(2)),$($(1)_PART_ABSTRACT)/adccal_part_$(3).lib)

# $(1): release, $(2): level, $(3): corner, $(4): parasitics
handoff_session = HANDOFF_LEVEL=$(2) HANDOFF_LEFS='$(call handoff_lefs,$(1),$(2))' \
  HANDOFF_LIBS='$(call handoff_libs,$(1),$(2),$(3))' HANDOFF_DEF=$($(1)_$(2)_FINAL)/$(2).def HANDOFF_SPEF=$(4)

# STAND-ALONE CONSTRAINTS
# For each level, mode and corner, the committed SDC is read as sign-off reads it and
# written out with every port budget resolved to a number. The final layout is then
# timed with each file, and every endpoint must keep its slack within 1 ps. Release
# 1.1 keeps the 1.0 constraints, so its files are written from the same SDC on the
# ECO layout. Release 2.0 has its own.
# $(1): release, $(2): level, $(3): mode, $(4): corner
define handoff_sdc_run
	$(eval handoff_sdc_work := $($(1)_HANDOFF_WORK)/sdc/$(2).$(3).$(4))
	$(eval handoff_sdc_file := $($(1)_HANDOFF_DIR)/$(2).$(3).$(4).sdc)
	@rm -rf $(handoff_sdc_work) && mkdir -p $(handoff_sdc_work) $($(1)_HANDOFF_DIR)
	@cd $(handoff_sdc_work) && export $(call handoff_session,$(1),$(2),$(4),$($(1)_$(2)_SIGNOFF)/parasitics/$(call handoff_kit,$(4)).spef) \
	  HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_ROOT=$(PROJECT_DIR) HANDOFF_SDC=constraints/$(2)$($(1)_SDC_SUFFIX).sdc; \
	HANDOFF_CONSTRAINTS=committed HANDOFF_OUT=committed.tsv \
	  $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/sdc_timing.tcl > committed.log 2>&1 & \
	HANDOFF_OUT=$(handoff_sdc_file) $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/write_sdc.tcl > write.log 2>&1 \
	  && HANDOFF_OUT=$(handoff_sdc_file) $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/settle_sdc.tcl > settle.log 2>&1 \
	  && HANDOFF_CONSTRAINTS=handoff HANDOFF_SDC=$(handoff_sdc_file) HANDOFF_OUT=handoff.tsv \
	    $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/sdc_timing.tcl > handoff.log 2>&1; \
	written=$$?; wait $$!; committed=$$?; \
	grep -h "^write_sdc:\|^settle_sdc:" write.log settle.log; \
	if [ $$written != 0 ] || [ $$committed != 0 ]; then \
	  grep -h -A2 "^Error" write.log settle.log handoff.log committed.log | head -6; \
	  echo "HANDOFF SDC FAIL $(1) $(2) $(3) $(4): a session stopped (logs in $(handoff_sdc_work))"; exit 1; \
	fi
	@cd $(handoff_sdc_work) && python3 $(HANDOFF_SCRIPTS)/compare_timing.py --committed committed.tsv \
	  --handoff handoff.tsv --title "$(1) $(2) $(3) $(4)" --out compare.txt > /dev/null || { tail -12 compare.txt; exit 1; }; \
	tail -1 compare.txt

endef

handoff-sdc:
	$(foreach release,$(HANDOFF_RELEASES),$(foreach level,$($(release)_HANDOFF_LEVELS), \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	    $(call handoff_sdc_run,$(release),$(level),$(mode),$(corner))))))

# READ-BACK
# Every view is read once by the tools an integrator uses: the netlists, LEFs and
# Liberty views by the timer, which must find the level's cell with the netlist's
# ports, and the GDS by KLayout against the LEF's outline. The parasitics and the
# constraints were read above. The Liberty arcs of a few ports are then held to the
# same ports timed on the layout, with the parasitics, constraints and corner that
# each view was written from. Their delay arcs come without on-chip variation, which
# the level above applies, as the committed SDC does, at 0.95 early and 1.05 late.
adccal_part_ARC_PORTS := adc_data[0] adc_data[127] sync_phase upd_valid reg_wdata[0] \
  corr_data[0] corr_data[255] buf_data[0] reg_rdata[0] skew_valid
adccal_top_ARC_PORTS := adc_data[0] adc_data[511] ref_valid ref_data[9] cfg_in_data[0] \
  dsp_data[0] dsp_data[1023] div_sync cfg_out_data[31] trim_data[3]
HANDOFF_DERATE := 0.95 1.05
HANDOFF_ARC_LIMIT_PS := 3

# $(1): release, $(2): level, $(3): corner
define handoff_arcs_run
	$(eval handoff_arcs_work := $($(1)_HANDOFF_WORK)/arcs/$(2))
	@mkdir -p $(handoff_arcs_work)
	@$(call handoff_session,$(1),$(2),$(3),$($(1)_$(2)_FINAL)/$(2).spef) \
	  HANDOFF_VIEW_SDC=$($(1)_$(2)_ABSTRACT)/$(2).view.sdc HANDOFF_ARC_PORTS='$($(2)_ARC_PORTS)' \
	  HANDOFF_OUT=$(handoff_arcs_work)/arcs.$(3).tsv \
	  $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/view_arcs.tcl > $(handoff_arcs_work)/arcs.$(3).log 2>&1 \
	  || { grep -A2 "^Error" $(handoff_arcs_work)/arcs.$(3).log | head -4; \
	       echo "LIBERTY ARCS FAIL $(1) $(2) $(3): the layout session stopped"; exit 1; }
	@python3 $(HANDOFF_SCRIPTS)/liberty_arcs.py --liberty $($(1)_HANDOFF_DIR)/$(2)_$(3).lib --cell $(2) \
	  --layout $(handoff_arcs_work)/arcs.$(3).tsv --derate $(HANDOFF_DERATE) --tolerance $(HANDOFF_ARC_LIMIT_PS) \
	  --title "$(1) $(2) $(3)" > $(handoff_arcs_work)/arcs.$(3).txt \
	  || { cat $(handoff_arcs_work)/arcs.$(3).txt; exit 1; }; tail -1 $(handoff_arcs_work)/arcs.$(3).txt

endef

# $(1): release, $(2): level
define handoff_views_run
	@mkdir -p $($(1)_HANDOFF_WORK)/views/$(2)
	@HANDOFF_LEVEL=$(2) HANDOFF_LEFS='$(call handoff_lefs,$(1),$(2))' HANDOFF_NETLIST=$($(1)_HANDOFF_DIR)/$(2).v \
	  HANDOFF_VIEW_LEF=$($(1)_HANDOFF_DIR)/$(2).lef \
	  HANDOFF_VIEW_LIBS='$(foreach corner,$(HANDOFF_CORNERS),$($(1)_HANDOFF_DIR)/$(2)_$(corner).lib)' \
	  $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/read_views.tcl > $($(1)_HANDOFF_WORK)/views/$(2)/views.log 2>&1; \
	status=$$?; grep -h "^read_views\|^FAIL\|^Error" $($(1)_HANDOFF_WORK)/views/$(2)/views.log; exit $$status

endef

# The partition cell in each GDS is held to its release's partition LEF.
# $(1): release
define handoff_gds_run
	$(HANDOFF_KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/gds_outline.py --gds $($(1)_HANDOFF_DIR)/adccal_top.gds \
	  --lef $($(1)_HANDOFF_DIR)/adccal_top.lef --cell adccal_top --block adccal_part=$($(1)_PART_VIEW)

endef

# Releases 1.1 to 2.1 must keep every pin of 1.0, so their tables are compared with
# the committed one and never copied to doc/. Release 3.0 has a pin order of its own,
# in a committed table of its own.
PIN_TABLE := doc/top_pins.rst
3.0_PIN_TABLE := doc/top_pins_3.0.rst
pin_table_of = $(or $($(1)_PIN_TABLE),$(PIN_TABLE))
handoff_pin_fix = $(if $(filter 1.0,$(1)),run make pin-table,$(if $(filter 3.0,$(1)),run make pin-table-3.0,\
  release $(1) must keep the pins of release 1.0))

# $(1): release
define handoff_pins_run
	@$(MAKE) --no-print-directory $($(1)_HANDOFF_WORK)/pins/top_pins.rst
	@cmp -s $($(1)_HANDOFF_WORK)/pins/top_pins.rst $(call pin_table_of,$(1)) \
	  || { diff $(call pin_table_of,$(1)) $($(1)_HANDOFF_WORK)/pins/top_pins.rst | head -8; \
	       echo "$(call pin_table_of,$(1)) is not the pin placement of the release $(1) layout: $(handoff_pin_fix)"; exit 1; }
	@echo "$(call pin_table_of,$(1)) matches the release $(1) layout"

endef

handoff-check:
	$(foreach release,$(HANDOFF_RELEASES),$(foreach level,$($(release)_HANDOFF_LEVELS), \
	  $(call handoff_views_run,$(release),$(level))))
	$(foreach release,$(HANDOFF_RELEASES),$(call handoff_gds_run,$(release)))
	$(foreach release,$(HANDOFF_RELEASES),$(foreach level,$($(release)_HANDOFF_LEVELS), \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_arcs_run,$(release),$(level),$(corner)))))
	$(foreach release,$(HANDOFF_RELEASES),$(call handoff_pins_run,$(release)))

# PIN TABLE
# The top's ADC, DSP, trim and phase pins as placed, for doc/. Both releases name
# their DEF alike, so that the two tables can be compared line by line.
HANDOFF_PIN_BUSES := adc_data dsp_data trim_* div_sync
HANDOFF_PIN_TABLES := $(foreach release,$(HANDOFF_RELEASES),$($(release)_HANDOFF_WORK)/pins/top_pins.rst)

$(1.0_HANDOFF_WORK)/pins/top_pins.rst: $(1.0_adccal_top_FINAL)/adccal_top.def
$(1.1_HANDOFF_WORK)/pins/top_pins.rst: $(1.1_adccal_top_FINAL)/adccal_top.def
$(2.0_HANDOFF_WORK)/pins/top_pins.rst: $(2.0_adccal_top_FINAL)/adccal_top.def
$(2.1_HANDOFF_WORK)/pins/top_pins.rst: $(2.1_adccal_top_FINAL)/adccal_top.def
$(3.0_HANDOFF_WORK)/pins/top_pins.rst: $(3.0_adccal_top_FINAL)/adccal_top.def
3.0_PIN_TABLE_ARGS := --target pin-table-3.0 --release 3.0
$(3.0_HANDOFF_WORK)/pins/top_pins.rst: PIN_TABLE_ARGS = $(3.0_PIN_TABLE_ARGS)
$(HANDOFF_PIN_TABLES): $(HANDOFF_SCRIPTS)/pin_table.py
	@mkdir -p $(@D)
	@python3 $(HANDOFF_SCRIPTS)/pin_table.py --def $(filter %.def,$^) --buses $(HANDOFF_PIN_BUSES) \
	  --source "the routed DEF of adccal_top" $(PIN_TABLE_ARGS) --out $@

pin-table: $(1.0_HANDOFF_WORK)/pins/top_pins.rst
	cp $< doc/top_pins.rst

.PHONY: pin-table-3.0
pin-table-3.0: $(3.0_HANDOFF_WORK)/pins/top_pins.rst
	cp $< $(3.0_PIN_TABLE)

# BAD INPUTS
# Each case under tests/cases/handoff_* damages one hand-off file, and the check that
# reads it must fail with the text on the case's first line. The constraint cases
# use each level's func mode at the slow corner in every release, so handoff-sdc must
# have run. The view cases damage the 1.0 partition's views and the 2.1 top's, and
# the arc case needs handoff-check's layout arcs of the same level.
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
HANDOFF_CASE_SDC := $(sort $(wildcard tests/cases/handoff_sdc_*.sed))
1.0_HANDOFF_FAULT_LEVEL := adccal_part
2.1_HANDOFF_FAULT_LEVEL := adccal_top
3.0_HANDOFF_FAULT_LEVEL := adccal_top
1.0_HANDOFF_CASE_LEF := tests/cases/handoff_lef_missing_pin.sed
2.1_HANDOFF_CASE_LEF := tests/cases/handoff_top_lef_missing_pin.sed
3.0_HANDOFF_CASE_LEF := tests/cases/handoff_top_lef_missing_pin.sed

# A pin moved in a copy of an ECO top's DEF must change the pin table.
1.1_HANDOFF_CASE_DEF := tests/cases/handoff_eco_pin_moved.sed
2.1_HANDOFF_CASE_DEF := tests/cases/handoff_rel21_pin_moved.sed
3.0_HANDOFF_CASE_DEF := tests/cases/handoff_rel30_pin_moved.sed

# $(1): case, $(2): log, $(3): what was damaged; after the command, with its status
handoff_expect = expect=$$(sed -n 's/^\# Expect: //p' $(1)); \
  if [ $$status = 0 ]; then echo "passed the bad input $(1) ($(3))"; exit 1; \
  elif ! grep -qF "$$expect" $(2); then echo "failed on $(1) without \"$$expect\" (see $(2))"; exit 1; \
  else echo "fails as expected on $(1) ($(3))"; fi

# $(1): case, $(2): file, $(3): damaged copy
handoff_damage = sed -f $(1) $(2) > $(3); \
  if cmp -s $(3) $(2); then echo "$(1) changed nothing in $(2)"; exit 1; fi

# $(1): release, $(2): level, $(3): case
define handoff_sdc_fault
	$(eval handoff_fault_work := $($(1)_HANDOFF_WORK)/faults/$(2).$(notdir $(basename $(3))))
	$(eval handoff_fault_sdc := $($(1)_HANDOFF_DIR)/$(2).func.slow.sdc)
	@rm -rf $(handoff_fault_work) && mkdir -p $(handoff_fault_work)
	@$(call handoff_damage,$(3),$(handoff_fault_sdc),$(handoff_fault_work)/damaged.sdc); \
	$(call handoff_session,$(1),$(2),slow,$($(1)_$(2)_SIGNOFF)/parasitics/SS.spef) HANDOFF_CONSTRAINTS=handoff \
	  HANDOFF_SDC=$(handoff_fault_work)/damaged.sdc HANDOFF_OUT=$(handoff_fault_work)/handoff.tsv \
	  $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/sdc_timing.tcl > $(handoff_fault_work)/handoff.log 2>&1 \
	  && python3 $(HANDOFF_SCRIPTS)/compare_timing.py \
	    --committed $($(1)_HANDOFF_WORK)/sdc/$(2).func.slow/committed.tsv --handoff $(handoff_fault_work)/handoff.tsv \
	    --title "$(1) $(2) func slow, $(notdir $(3))" --out $(handoff_fault_work)/compare.txt \
	    > $(handoff_fault_work)/compare.log 2>&1; \
	status=$$?; $(call handoff_expect,$(3),$(handoff_fault_work)/compare.log,$(2).func.slow.sdc of release $(1))

endef

# The LEF and the slow Liberty view of one level, read back with the netlist; the
# top's LEF against its GDS; the slow view's arcs against the layout.
# $(1): release, $(2): level
define handoff_view_faults
	$(eval handoff_fault_views := $($(1)_HANDOFF_WORK)/faults/views)
	@mkdir -p $(handoff_fault_views)
	@case=$($(1)_HANDOFF_CASE_LEF); log=$(handoff_fault_views)/lef.log; \
	$(call handoff_damage,$$case,$($(1)_HANDOFF_DIR)/$(2).lef,$(handoff_fault_views)/$(2).lef); \
	HANDOFF_LEVEL=$(2) HANDOFF_LEFS='$(call handoff_lefs,$(1),$(2))' HANDOFF_NETLIST=$($(1)_HANDOFF_DIR)/$(2).v \
	  HANDOFF_VIEW_LEF=$(handoff_fault_views)/$(2).lef HANDOFF_VIEW_LIBS=$($(1)_HANDOFF_DIR)/$(2)_slow.lib \
	  $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/read_views.tcl > $$log 2>&1; \
	status=$$?; $(call handoff_expect,$$case,$$log,$(2).lef of release $(1))
	@case=tests/cases/handoff_liberty_cut.sed; log=$(handoff_fault_views)/liberty.log; \
	$(call handoff_damage,$$case,$($(1)_HANDOFF_DIR)/$(2)_slow.lib,$(handoff_fault_views)/$(2)_slow.lib); \
	HANDOFF_LEVEL=$(2) HANDOFF_LEFS='$(call handoff_lefs,$(1),$(2))' HANDOFF_NETLIST=$($(1)_HANDOFF_DIR)/$(2).v \
	  HANDOFF_VIEW_LEF=$($(1)_HANDOFF_DIR)/$(2).lef HANDOFF_VIEW_LIBS=$(handoff_fault_views)/$(2)_slow.lib \
	  $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/read_views.tcl > $$log 2>&1; \
	status=$$?; $(call handoff_expect,$$case,$$log,$(2)_slow.lib of release $(1))
	@case=tests/cases/handoff_gds_outline.sed; log=$(handoff_fault_views)/gds.log; \
	$(call handoff_damage,$$case,$($(1)_HANDOFF_DIR)/adccal_top.lef,$(handoff_fault_views)/adccal_top.lef); \
	$(HANDOFF_KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/gds_outline.py --gds $($(1)_HANDOFF_DIR)/adccal_top.gds \
	  --lef $(handoff_fault_views)/adccal_top.lef --cell adccal_top \
	  --block adccal_part=$($(1)_PART_VIEW) > $$log 2>&1; \
	status=$$?; $(call handoff_expect,$$case,$$log,adccal_top.lef against adccal_top.gds of release $(1))
	@case=tests/cases/handoff_liberty_load_axis.sed; log=$(handoff_fault_views)/arcs.log; \
	$(call handoff_damage,$$case,$($(1)_HANDOFF_DIR)/$(2)_slow.lib,$(handoff_fault_views)/$(2)_slow.lib); \
	python3 $(HANDOFF_SCRIPTS)/liberty_arcs.py --liberty $(handoff_fault_views)/$(2)_slow.lib \
	  --cell $(2) --layout $($(1)_HANDOFF_WORK)/arcs/$(2)/arcs.slow.tsv --derate $(HANDOFF_DERATE) \
	  --tolerance $(HANDOFF_ARC_LIMIT_PS) --title "$(1) $(2) slow, damaged" > $$log 2>&1; \
	status=$$?; $(call handoff_expect,$$case,$$log,$(2)_slow.lib of release $(1) against its layout)

endef

# $(1): release
define handoff_def_fault
	@mkdir -p $($(1)_HANDOFF_WORK)/faults
	@case=$($(1)_HANDOFF_CASE_DEF); log=$($(1)_HANDOFF_WORK)/faults/pins.log; \
	$(call handoff_damage,$$case,$($(1)_adccal_top_FINAL)/adccal_top.def,$($(1)_HANDOFF_WORK)/faults/adccal_top.def); \
	python3 $(HANDOFF_SCRIPTS)/pin_table.py --def $($(1)_HANDOFF_WORK)/faults/adccal_top.def --buses $(HANDOFF_PIN_BUSES) \
	  --source "the routed DEF of adccal_top" $($(1)_PIN_TABLE_ARGS) --out $($(1)_HANDOFF_WORK)/faults/top_pins.rst > $$log 2>&1 \
	  && cmp $($(1)_HANDOFF_WORK)/faults/top_pins.rst $(call pin_table_of,$(1)) >> $$log 2>&1; \
	status=$$?; $(call handoff_expect,$$case,$$log,the release $(1) DEF against $(call pin_table_of,$(1)))

endef

# The committed table with a pin moved must differ from the 1.0 layout's.
define handoff_table_fault
	@mkdir -p $(HANDOFF_FAULTS)/views
	@case=tests/cases/handoff_pin_moved.sed; log=$(HANDOFF_FAULTS)/views/pins.log; \
	$(call handoff_damage,$$case,doc/top_pins.rst,$(HANDOFF_FAULTS)/views/top_pins.rst); \
	cmp $(HANDOFF_FAULTS)/views/top_pins.rst $(HANDOFF_WORK)/pins/top_pins.rst > $$log 2>&1; \
	status=$$?; $(call handoff_expect,$$case,$$log,doc/top_pins.rst)

endef

test-handoff:
	$(foreach case,$(HANDOFF_CASE_SDC),$(foreach release,$(HANDOFF_RELEASES),$(foreach level,$($(release)_HANDOFF_LEVELS), \
	  $(call handoff_sdc_fault,$(release),$(level),$(case)))))
	$(foreach release,$(filter 1.0 2.1 3.0,$(HANDOFF_RELEASES)), \
	  $(call handoff_view_faults,$(release),$($(release)_HANDOFF_FAULT_LEVEL)))
	$(foreach release,$(filter 1.0,$(HANDOFF_RELEASES)),$(handoff_table_fault))
	$(foreach release,$(filter 1.1 2.1 3.0,$(HANDOFF_RELEASES)),$(call handoff_def_fault,$(release)))
