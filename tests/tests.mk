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
