# Tool commands and synthesis targets

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy

SYNTH_THREADS ?= 3

# Router command that runs one layout script
PNR = $(LAYPNR) -no_init -exit

# The message with which hold repair stops at its buffer cap
HOLD_CAP_MESSAGE = RSZ-0060

# ASAP7 views at the slow corner
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
SYNTH_VT ?= RVT LVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# Every flavour, for netlists that layout repair has changed
SYNTH_LIBS_ALL_VT = $(foreach vt,RVT LVT SLVT,\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LIBS = $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib
SRAM_LEFS = $(ASAP7_DIR)/lef/fakeram7_64x256.lef $(ASAP7_DIR)/lef/fakeram_256x128.lef

# Cells kept out of synthesis
# Fractional drives and clock gates follow the platform. Every flip-flop must have a
# scan twin with the same clock edge, so DFFHQx4, the falling-edge flops and the
# asynchronous set and reset flop are kept out as well.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DFFASRHQN*

# RTL
RTL_COMMON = rtl/common/csa_pkg.sv $(filter-out rtl/common/csa_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_PORT = $(RTL_COMMON) $(sort $(wildcard rtl/port/*.sv))
RTL_TOP = $(RTL_PORT) $(sort $(wildcard rtl/top/*.sv))

PORT_SYNTH = $(BUILD)/csa_port/synth
TOP_SYNTH = $(BUILD)/csa_top/synth

# Timing view of the placed partition for the top's synthesis
# Left empty, the partition stays a black box whose pins are timed by a guess.
TOP_PORT_LIB ?=

# Synthesis
# One recipe for both levels: the settings go to the script through the environment.
define run_synth
	@mkdir -p $(2)
	@rm -f $(2)/synth.v
	@echo "synthesis of $(1) into $(2)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(5)" SYNTH_LEFS="$(SYNTH_LEFS) $(6)" \
	SYNTH_BLACKBOX="$(7)" SYNTH_RESETS="$(8)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -30 $(2)/synth.log; exit 1)
	@grep -h "FLOW-040\|FLOW-042\|PROOF-001\|SDC-002\|SDC-003" $(2)/synth.log
	@tclsh tools/cell_report.tcl $(2)/synth.v $(2)/cells.txt | tee $(2)/cell_report.txt
endef

.PHONY: synth synth-port synth-top
synth: synth-port synth-top

synth-port: $(PORT_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v

# Each level resynthesizes when its sources, constraints, script or settings change
$(eval $(call stage_settings,$(PORT_SYNTH)/settings.txt,$(SYNTH_LIBS) $(SYNTH_LEFS) $(SYNTH_DONT_USE)))
$(eval $(call stage_inputs,$(PORT_SYNTH)/synth,$(RTL_PORT) flow/sdc/csa_port_func.sdc tools/synth.tcl tools/cell_report.tcl $(PORT_SYNTH)/settings.txt))
$(eval $(call stage_settings,$(TOP_SYNTH)/settings.txt,$(SYNTH_LIBS) $(SYNTH_LEFS) $(SYNTH_DONT_USE) $(SRAM_LIBS) $(SRAM_LEFS) $(TOP_PORT_LIB)))
$(eval $(call stage_inputs,$(TOP_SYNTH)/synth,$(RTL_TOP) flow/sdc/csa_top_func.sdc tools/synth.tcl tools/cell_report.tcl $(TOP_SYNTH)/settings.txt))

$(PORT_SYNTH)/synth.v: $(PORT_SYNTH)/synth.inputs
	$(call run_synth,csa_port,$(PORT_SYNTH),flow/sdc/csa_port_func.sdc,$(RTL_PORT),,,,core_rst_n half_rst_n quarter_rst_n)

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/synth.inputs
	$(call run_synth,csa_top,$(TOP_SYNTH),flow/sdc/csa_top_func.sdc,$(RTL_TOP),$(SRAM_LIBS) $(TOP_PORT_LIB),$(SRAM_LEFS),$(if $(TOP_PORT_LIB),,csa_port),core_rst_n csr_rst_n)

# Equivalence of the partition's netlist with its RTL
# The checker refuses inputs in its working folder and paths through a link, so it
# runs in the build folder's real path with its inputs one folder below.
PORT_EQ = $(BUILD)/csa_port/eq
PORT_CLOCKS = core_clk half_clk quarter_clk
EQ_WALL_S ?= 3600

# One equivalence run of the partition against its RTL
# $(1) folder, $(2) what is compared, $(3) more reference options, $(4) the command
# that puts the netlist at $(1)/in/synth.v, $(5) libraries, $(6) a line more for the job
define run_eq_port
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@echo "reference of csa_port$(2)"
	@$(GATESYN) ref --top csa_port --lib "$(SYNTH_LIBS)" --findings $(1)/in/ref.found $(3) \
	    -o $(1)/in/ref.v $(RTL_PORT) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	@$(4)
	@cp -r $(PORT_SYNTH)/stages $(1)/in/stages
	@tclsh tools/eq_job.tcl csa_port "$(PORT_CLOCKS)" "$(5)" $(1)/in/ref.found $(EQ_WALL_S) > $(1)/job.yaml
	$(if $(6),@echo "$(6)" >> $(1)/job.yaml)
	@echo "equivalence of csa_port$(2): $(1)/eq.log"
	@cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eq.log 2>&1; \
	    status=$$?; tail -5 eq.log; echo "eqcheck exit $$status"; exit $$status
endef

.PHONY: eq-port
eq-port: $(PORT_SYNTH)/synth.v
	$(call run_eq_port,$(PORT_EQ),,,cp $(PORT_SYNTH)/synth.v $(PORT_EQ)/in/synth.v,$(SYNTH_LIBS),)

# Equivalence of the placed partition with its RTL
# The placed netlist has scan flops and stitched chains. The check holds scan_en
# and test_mode at 0 and takes scan_out off both sides, whose chains the RTL lacks.
PORT_EQ_PLACED = $(BUILD)/csa_port/eq_placed
PORT_PLACED_NETLIST = $(BUILD)/csa_port/layout/3_place.v
PORT_EQ_PLACED_CONSTANTS = constants: {scan_en: 0, test_mode: 0}

$(PORT_PLACED_NETLIST): $(BUILD)/csa_port/layout/3_place.odb flow/csa_port/netlist.tcl
	LAYOUT_DIR=$(BUILD)/csa_port/layout $(PNR) flow/csa_port/netlist.tcl > $(BUILD)/csa_port/layout/netlist.log 2>&1 || (tail -20 $(BUILD)/csa_port/layout/netlist.log; exit 1)

.PHONY: eq-port-placed
eq-port-placed: $(PORT_PLACED_NETLIST)
	$(call run_eq_port,$(PORT_EQ_PLACED), after placement without scan_out,--remove-port scan_out,python3 scripts/cut_port.py $(PORT_PLACED_NETLIST) $(PORT_EQ_PLACED)/in/synth.v scan_out,$(SYNTH_LIBS_ALL_VT),$(PORT_EQ_PLACED_CONSTANTS))

# Phase and four-state simulations
# Each ends in the option that names the top module. The simulator runs in four
# states, so every register starts unknown. One simulation thread runs beside
# the main thread.
SIM_RUN = $(POPPY) sim --threads 1 --build-threads 2 --top
SIM_4STATE = $(POPPY) sim --threads 1 --build-threads 2 --top

# Scan shift simulation
# A gate-level run in four states from unknown, with the cells' specify blocks left
# out, so that no timing is simulated. SCAN_SIM ends in the option that names the
# top module, and takes +define+, +incdir+ and source files after it. The run exits
# non-zero on $error. One simulation thread runs beside the main thread, so that a
# run takes two cores.
SCAN_SIM = $(POPPY) sim -nospecify --threads 1 --build-threads 2 --top
