.DEFAULT_GOAL := all
.PHONY: all
all: synth eqcheck place-part eqcheck-part-place

include tools/tools.mk
include flow/flow.mk
