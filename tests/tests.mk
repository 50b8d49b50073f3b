# Own simulations: divided-clock phase and four-state reset

TEST_BUILD ?= $(BUILD)/tests
TEST_LEVEL ?= top
TEST_SEED ?= 1

TEST_TOP_RTL := $(KIT_CELL_MODELS) rtl/common/csa_pkg.sv \
  $(filter-out rtl/common/csa_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/models/*.sv)) \
  $(sort $(wildcard rtl/port/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))

TEST_UNIT_RTL := $(KIT_CELL_MODELS) rtl/common/csa_clk_mux.sv \
  rtl/common/csa_clk_buf.sv \
  rtl/common/csa_sync.sv \
  rtl/top/csa_clkgen.sv \
  rtl/top/csa_rstgen.sv \
  rtl/top/csa_regport.sv \
  tests/common/csa_clock_units.sv

ifeq ($(TEST_LEVEL),units)
TEST_RTL := $(TEST_UNIT_RTL)
PHASE_DEFINES := +define+PHASE_UNITS
XPROP_DEFINES := +define+XPROP_UNITS
else ifeq ($(TEST_LEVEL),top)
TEST_RTL := $(TEST_TOP_RTL)
PHASE_DEFINES :=
XPROP_DEFINES :=
else
$(error TEST_LEVEL must be top or units, not $(TEST_LEVEL))
endif

PHASE_FILES := $(TEST_RTL) \
  tests/phase/phase_probe.sv \
  tests/phase/phase_scramble.sv \
  tests/phase/phase_tb.sv

XPROP_FILES := $(TEST_RTL) \
  tests/xprop/xprop_tb.sv

# Run a simulation from its own folder and keep its log
# $(1) folder, $(2) simulator command, $(3) top, $(4) defines, $(5) files. SIM_RUN and
# SIM_4STATE end in the option that names the top module, and take +define+, +incdir+
# and plusargs. SIM_4STATE must start every register unknown.
define test_sim
	@test -n "$(strip $(2))" || { echo "simulator command not set (tools/tools.mk defines SIM_RUN and SIM_4STATE)"; exit 1; }
	@mkdir -p $(1)
	cd $(1) && bash -o pipefail -c '$(strip $(2)) $(3) $(4) +incdir+$(CURDIR)/tests/common +seed=$(TEST_SEED) $(abspath $(5)) 2>&1 | tee run.log'
endef

.PHONY: phase
phase:
	$(call test_sim,$(TEST_BUILD)/phase-$(TEST_LEVEL),$(SIM_RUN),phase_tb,$(PHASE_DEFINES),$(PHASE_FILES))

.PHONY: xprop
xprop:
	$(call test_sim,$(TEST_BUILD)/xprop-$(TEST_LEVEL),$(SIM_4STATE),xprop_tb,$(XPROP_DEFINES),$(XPROP_FILES))

# Phase simulation of the final netlists
# The top's and the partition's final netlists run in zero delay with the kit's cell
# models. Every register starts unknown, as in the scan shift simulation.
PHASE_FINAL_DIR ?= $(TEST_BUILD)/phase-final
PHASE_FINAL_SIM ?= $(SCAN_SIM)
PHASE_FINAL_TOP ?= $(TOP_LAYOUT)/final.v
PHASE_FINAL_PORT ?= $(PORT_LAYOUT)/final.v
PHASE_FINAL_KIT = $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_CELL_DIR)/empty.v
PHASE_FINAL_FILES = $(sort $(wildcard rtl/models/*.sv)) $(PHASE_FINAL_TOP) $(PHASE_FINAL_PORT) \
  tests/phase/phase_final_probe.sv tests/phase/phase_final_tb.sv
PHASE_DOC ?= doc/results/phase.rst
PHASE_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff-index --quiet HEAD -- || echo ", with local changes")

.PHONY: phase-final phase-final-case

# Copy the kit's cell models once for each threshold voltage
# The kit has RVT models only, and the other flavours differ from them in name alone.
$(PHASE_FINAL_DIR)/models/models.f: $(PHASE_FINAL_KIT)
	@mkdir -p $(dir $@)
	@rm -f $@.new
	@for model in $(PHASE_FINAL_KIT); do \
	  for vt in R:RVT L:LVT SL:SLVT; do \
	    copy=$(abspath $(dir $@))/$$(basename $$model .v | sed "s/_RVT_/_$${vt#*:}_/")_$${vt%%:*}.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$${vt%%:*}/g" $$model > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@mv $@.new $@

# Run the phase testbench on the netlists
# $(1) run folder, $(2) plusargs
define phase_final_run
	@test -n "$(strip $(PHASE_FINAL_SIM))" || { echo "phase-final: FAIL, simulator command PHASE_FINAL_SIM not set"; exit 1; }
	@for netlist in $(PHASE_FINAL_TOP) $(PHASE_FINAL_PORT); do test -f $$netlist || { echo "phase-final: FAIL no netlist $$netlist"; exit 1; }; done
	@rm -rf $(1)
	@mkdir -p $(1)
	python3 tests/phase/find_dividers.py $(PHASE_FINAL_TOP) $(1)/dividers.svh
	@echo "phase-final: simulating $(PHASE_FINAL_TOP) with $(PHASE_FINAL_PORT), log in $(1)/run.log"
	cd $(1) && bash -o pipefail -c '$(PHASE_FINAL_SIM) phase_final_tb +incdir+$(abspath $(1)) +incdir+$(CURDIR)/tests/common \
	  +seed=$(TEST_SEED) $(2) $$(cat $(abspath $(PHASE_FINAL_DIR))/models/models.f) $(abspath $(PHASE_FINAL_FILES)) 2>&1 | tee run.log'
endef

phase-final: $(PHASE_FINAL_DIR)/models/models.f
	@test -n "$(RUN_ID)" || { echo "phase-final: FAIL, name the run of the netlists with RUN_ID="; exit 1; }
	$(call phase_final_run,$(PHASE_FINAL_DIR)/run,)
	@grep -q "^PHASE PASS" $(PHASE_FINAL_DIR)/run/run.log || { echo "phase-final: FAIL, no pass line in $(PHASE_FINAL_DIR)/run/run.log"; exit 1; }
	@mkdir -p $(dir $(PHASE_DOC))
	python3 tests/phase/phase_table.py --log $(PHASE_FINAL_DIR)/run/run.log --text $(PHASE_FINAL_DIR)/phase_table.txt \
	  --rst $(PHASE_DOC) --run "$(RUN_ID)" --commit "$(PHASE_COMMIT)" --target phase-final

# A quarter_clk divider that restarts a cycle behind half_clk must fail at every partition
phase-final-case: $(PHASE_FINAL_DIR)/models/models.f
	@if ($(MAKE) --no-print-directory phase-final-case-run > $(PHASE_FINAL_DIR)/case.log 2>&1); then \
	  tail -5 $(PHASE_FINAL_DIR)/case.log; echo "phase-final-case: FAIL, the wrong divider phase was not caught"; exit 1; \
	fi
	@grep "restart at .* rising alone" $(PHASE_FINAL_DIR)/case.log | head -8
	@test $$(grep -c "restart at .* with half_clk rising alone" $(PHASE_FINAL_DIR)/case.log) -eq 8 && \
	  grep -q "^PHASE FAIL" $(PHASE_FINAL_DIR)/case.log && echo "phase-final-case: the wrong divider phase was caught at 8 partitions" || \
	  { echo "phase-final-case: FAIL, the run failed for another reason"; tail -20 $(PHASE_FINAL_DIR)/case.log; exit 1; }

.PHONY: phase-final-case-run
phase-final-case-run: $(PHASE_FINAL_DIR)/models/models.f
	$(call phase_final_run,$(PHASE_FINAL_DIR)/case,+phase_wrong_start=2)
	@grep -q "^PHASE PASS" $(PHASE_FINAL_DIR)/case/run.log
