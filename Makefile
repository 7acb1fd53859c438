.DEFAULT_GOAL := all
.PHONY: all
all: synth eqcheck

include tools/tools.mk
-include flow/flow.mk
