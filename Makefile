# Ballet-CSA build

BUILD ?= build
export BUILD

.PHONY: all
all: help

.PHONY: help
help:
	@echo "targets: lint bench model synth place flow signoff ci"

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include models/model.mk
-include tests/tests.mk
