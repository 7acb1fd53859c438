.DEFAULT_GOAL := all
.PHONY: all
all: synth eqcheck place-part place-top eqcheck-part-place eqcheck-top-place

include tools/tools.mk
include flow/flow.mk
