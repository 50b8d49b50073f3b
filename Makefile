# Ballet-CSA build

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export BUILD

# Kit cell models for simulating RTL that instantiates kit cells
KIT_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS = $(KIT_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: all
all: help

.PHONY: help
help:
	@echo "targets: lint bench model synth place flow signoff ci"

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include models/model.mk
include tests/tests.mk
include ci.mk
