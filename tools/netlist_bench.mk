# LOCKED BENCH ON THE RELEASE 2.0 NETLISTS
# The bench's runs that write REF_LATENCY_MAX and must see the next value refused:
# registers (225 written and read back, 226 and 255 refused) and latency (calibration at
# 0, then at REF_LATENCY_MAX after a reset in mid-traffic). They run in Poppy on each
# level's netlist inside the other level's 2.0 RTL, and on both netlists together.
# The layout's netlists run with BENCH_1250_PART_NETLIST and BENCH_1250_TOP_NETLIST.
BENCH_1250_PART_NETLIST ?= $(BUILD_DIR)/adccal_part_1250/synth/adccal_part.v
BENCH_1250_TOP_NETLIST ?= $(BUILD_DIR)/adccal_top_1250/synth/adccal_top.v
BENCH_1250_SOURCES := $(BUILD_DIR)/rel20/src
BENCH_1250_DIR ?= $(BUILD_DIR)/checks/bench20
bench_1250_stage = $(notdir $(patsubst %/,%,$(dir $(1))))
BENCH_1250_STAGES := $(sort $(foreach netlist,$(BENCH_1250_PART_NETLIST) $(BENCH_1250_TOP_NETLIST),$(call bench_1250_stage,$(netlist))))
BENCH_1250_RUN ?= $(BENCH_1250_DIR)/$(firstword $(BENCH_1250_STAGES))$(if $(word 2,$(BENCH_1250_STAGES)),_$(word 2,$(BENCH_1250_STAGES)))
BENCH_1250_TESTS := registers latency
BENCH_1250_VIEWS := part top both
BENCH_1250_PERIOD_NS := 0.8
BENCH_1250_LATENCY_MAX := 225

# Every register starts random, or at 1, as in the sign-off command's gate runs. From an
# unknown start the divided clocks stay unknown until the phase counters clear after the
# first reset, while the bench wants the configuration and trim outputs low before that.
BENCH_1250_STARTS := random:1 random:2 random:3 1

# DESIGN FILES OF EACH VIEW
bench_1250_rtl = $(addprefix $(BENCH_1250_SOURCES)/,$(RTL_FILES))
bench_1250_part = $(filter-out %/adccal_part.sv,$(bench_1250_rtl)) $(BENCH_1250_PART_NETLIST)
bench_1250_top = $(filter-out %/adccal_top.sv,$(bench_1250_rtl)) $(BENCH_1250_TOP_NETLIST)
bench_1250_both = $(filter %/adccal_pkg.sv,$(bench_1250_rtl)) $(BENCH_1250_TOP_NETLIST) $(BENCH_1250_PART_NETLIST)
bench_1250_files = $(1) models/fakeregfile_128x64.sv $(SCAN_CELL_MODELS) $(SCAN_VT_MODELS) \
  $(BENCH_1250_SOURCES)/tb/adccal_model.sv $(BENCH_1250_SOURCES)/tb/adccal_tb.sv

# A run passes only with exit code 0 and BENCH PASS as its last line. A latency run must
# also have calibrated at 225, which shows that the package of release 2.0 was read.
# $(1): folder, $(2): design files, $(3): tests, $(4): starts
define bench_1250_runs
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(call bench_1250_files,$(2)) > $(1)/files.f
	@for test in $(3); do for start in $(4); do \
	  log=$(1)/$$test.$$(echo $$start | tr : _).log; \
	  timeout 900 $(POPPY) sim -f $(1)/files.f --top adccal_tb --seed 1 -nospecify --threads 4 \
	    -initreg $$start +test=$$test +period_ns=$(BENCH_1250_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; last=$$(grep -v '^[[:space:]]*$$' $$log | tail -1); result=pass; \
	  if [ $$status -ne 0 ]; then result="exit code $$status"; \
	  elif [ "$$last" != "BENCH PASS" ]; then result="last line: $$last"; \
	  elif [ $$test = latency ] && ! grep -q "^REF_LATENCY $(BENCH_1250_LATENCY_MAX): " $$log; then \
	    result="no calibration at $(BENCH_1250_LATENCY_MAX)"; fi; \
	  echo "$(notdir $(1)) $$test $$start $$result" >> $(1)/runs.txt; \
	done; done; true

endef

# $(1): folders
define bench_1250_result
	@cat $(addsuffix /runs.txt,$(1)) > $(BENCH_1250_RUN)/runs.txt
	@grep -h "^ERROR\|^REF_LATENCY $(BENCH_1250_LATENCY_MAX): mean" $(addsuffix /*.log,$(1)) | sort | uniq -c | head -20
	@grep -v " pass$$" $(BENCH_1250_RUN)/runs.txt || true
	@runs=$$(wc -l < $(BENCH_1250_RUN)/runs.txt); failed=$$(grep -vc " pass$$" $(BENCH_1250_RUN)/runs.txt); \
	expected=$$(( $(words $(BENCH_1250_VIEWS)) * $(words $(BENCH_1250_TESTS)) * $(words $(BENCH_1250_STARTS)) )); \
	if [ $$failed -eq 0 ] && [ $$runs -eq $$expected ]; then echo "BENCH NETLIST 1250 PASS: $$runs runs"; \
	else echo "BENCH NETLIST 1250 FAIL: $$failed of $$runs runs, $$expected expected"; exit 1; fi
endef

.PHONY: check-bench-netlist-1250 check-bench-netlist-1250-fault

# The LVT and SLVT models are made through a second make, as for the reset phase runs.
check-bench-netlist-1250: rel20-src $(BENCH_1250_PART_NETLIST) $(BENCH_1250_TOP_NETLIST)
	@$(MAKE) --no-print-directory -s $(SCAN_VT_MODELS) > /dev/null
	@echo "locked bench on $(BENCH_1250_PART_NETLIST) and $(BENCH_1250_TOP_NETLIST)"
	$(foreach view,$(BENCH_1250_VIEWS),$(call bench_1250_runs,$(BENCH_1250_RUN)/$(view),$(bench_1250_$(view)),$(BENCH_1250_TESTS),$(BENCH_1250_STARTS)))
	$(call bench_1250_result,$(addprefix $(BENCH_1250_RUN)/,$(BENCH_1250_VIEWS)))

# The registers run on both netlists, with the top's REF_LATENCY bound damaged by the
# case, must fail with the text on the case's first line.
BENCH_1250_CASE := tests/cases/bench_refusal_226.sed
BENCH_1250_FAULT := $(BENCH_1250_RUN)/fault

check-bench-netlist-1250-fault: rel20-src $(BENCH_1250_PART_NETLIST) $(BENCH_1250_TOP_NETLIST)
	@$(MAKE) --no-print-directory -s $(SCAN_VT_MODELS) > /dev/null
	@mkdir -p $(BENCH_1250_FAULT)/netlist
	@sed -f $(BENCH_1250_CASE) $(BENCH_1250_TOP_NETLIST) > $(BENCH_1250_FAULT)/netlist/adccal_top.v
	@cmp -s $(BENCH_1250_TOP_NETLIST) $(BENCH_1250_FAULT)/netlist/adccal_top.v \
	  && { echo "$(BENCH_1250_CASE) matched nothing in $(BENCH_1250_TOP_NETLIST)"; exit 1; } || true
	$(call bench_1250_runs,$(BENCH_1250_FAULT)/both,$(filter %/adccal_pkg.sv,$(bench_1250_rtl)) \
	  $(BENCH_1250_FAULT)/netlist/adccal_top.v $(BENCH_1250_PART_NETLIST),registers,random:1)
	@expect=$$(sed -n 's/^# Expect: //p' $(BENCH_1250_CASE)); cat $(BENCH_1250_FAULT)/both/runs.txt; \
	grep -h "^ERROR" $(BENCH_1250_FAULT)/both/*.log | head -5; \
	if grep -q " pass$$" $(BENCH_1250_FAULT)/both/runs.txt; then echo "fault not caught"; exit 1; \
	elif ! grep -qF "$$expect" $(BENCH_1250_FAULT)/both/*.log; then echo "failed without \"$$expect\""; exit 1; \
	else echo "fault caught"; fi
