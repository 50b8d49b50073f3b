# Scan shift simulation through every chain

SCAN_OUT = $(BUILD)/scan
SCAN_MODELS = $(SCAN_OUT)/models

# Netlists: the final one of a level once routing has written it, else the placed one
SCAN_PORT_NETLIST ?= $(firstword $(wildcard $(PORT_LAYOUT)/final.v) $(PORT_PLACED_NETLIST))
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_LAYOUT)/final.v) $(SCAN_OUT)/netlist/csa_top/3_place.v)

SCAN_KIT_MODELS = $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_CELL_DIR)/empty.v
SCAN_SRAM_MODELS = $(sort $(wildcard rtl/models/*.sv))
SCAN_PORT_RUN ?= csa_port
SCAN_CASE = tests/cases/scan_flop_not_enabled

.PHONY: scan scan-port scan-top scan-port-case
scan: scan-port scan-top

# Copy the kit's cell models once for each threshold voltage
# The kit has RVT models only. The LVT and SLVT cells differ from them in name and
# timing alone, so each copy only changes the suffix.
$(SCAN_MODELS)/models.f: $(SCAN_KIT_MODELS) tests/scan/scan.mk
	@mkdir -p $(SCAN_MODELS)
	@rm -f $@.new
	@for model in $(SCAN_KIT_MODELS); do \
	  for vt in R:RVT L:LVT SL:SLVT; do \
	    copy=$(abspath $(SCAN_MODELS))/$$(basename $$model .v | sed "s/_RVT_/_$${vt#*:}_/")_$${vt%%:*}.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$${vt%%:*}/g" $$model > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@mv $@.new $@

# Write the top's placed netlist
$(SCAN_OUT)/netlist/csa_top/3_place.v: $(TOP_LAYOUT)/3_place.odb tests/scan/netlist.tcl
	@mkdir -p $(dir $@)
	SCAN_DATABASE=$< SCAN_NETLIST=$@ $(PNR) tests/scan/netlist.tcl > $(SCAN_OUT)/netlist/csa_top/netlist.log 2>&1 || (tail -20 $(SCAN_OUT)/netlist/csa_top/netlist.log; exit 1)

# Trace the chains of a netlist, then shift through them
# $(1) run folder, $(2) top module, $(3) netlists, $(4) defines. The chain lengths
# and inversions come from the trace, never from the chain order that the layout wrote.
define scan_run
	@test -n "$(strip $(SCAN_SIM))" || { echo "scan: the simulator command SCAN_SIM is not set (tools/tools.mk)"; exit 1; }
	@for netlist in $(3); do test -f $$netlist || { echo "scan: FAIL no netlist $$netlist"; exit 1; }; done
	@rm -rf $(1)
	@mkdir -p $(1)
	python3 tests/scan/trace_chains.py --top $(2) $(addprefix --netlist ,$(3)) \
	  --models $$(cat $(SCAN_MODELS)/models.f) $(SCAN_SRAM_MODELS) --svh $(1)/chains.svh --report $(1)/chains.txt
	@echo "scan: shifting through every chain of $(2), log in $(1)/run.log"
	cd $(1) && bash -o pipefail -c '$(SCAN_SIM) scan_tb $(4) +incdir+$(abspath $(1)) $$(cat $(abspath $(SCAN_MODELS))/models.f) \
	  $(abspath $(SCAN_SRAM_MODELS) $(3) tests/scan/scan_tb.sv) 2>&1 | tee run.log'
	@grep -q "^SCAN PASS" $(1)/run.log || { echo "scan: FAIL, no pass line in $(1)/run.log"; exit 1; }
endef

scan-port: $(SCAN_MODELS)/models.f $(SCAN_PORT_NETLIST)
	$(call scan_run,$(SCAN_OUT)/$(SCAN_PORT_RUN),csa_port,$(SCAN_PORT_NETLIST),)

scan-top: $(SCAN_MODELS)/models.f $(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST)
	$(call scan_run,$(SCAN_OUT)/csa_top,csa_top,$(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST),+define+SCAN_TOP)

# The shift must fail on a partition in which one scan flop is not enabled
scan-port-case: $(SCAN_MODELS)/models.f $(SCAN_PORT_NETLIST)
	@mkdir -p $(SCAN_OUT)
	@sed -f $(SCAN_CASE)/edit.sed $(SCAN_PORT_NETLIST) > $(SCAN_OUT)/case.v
	@cmp -s $(SCAN_PORT_NETLIST) $(SCAN_OUT)/case.v && { echo "scan-port-case: the edit changed nothing"; exit 1; } || true
	@if ($(MAKE) --no-print-directory scan-port SCAN_PORT_NETLIST=$(SCAN_OUT)/case.v SCAN_PORT_RUN=csa_port_case > $(SCAN_OUT)/case.log 2>&1); then \
	  tail -5 $(SCAN_OUT)/case.log; echo "scan-port-case: FAIL, the unenabled flop was not caught"; exit 1; \
	fi
	@grep "^scan: chain\|SCAN FAIL" $(SCAN_OUT)/case.log
	@grep -q "SCAN FAIL: 1 of 4 chains" $(SCAN_OUT)/case.log && echo "scan-port-case: the unenabled flop was caught" || \
	  { echo "scan-port-case: FAIL, the run failed for another reason"; tail -20 $(SCAN_OUT)/case.log; exit 1; }
