# Views for chip integration

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= SS FF
HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
HANDOFF_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_ENV = LEVEL=csa_top LAYOUT_DIR=$(TOP_LAYOUT) PORT_LAYOUT_DIR=$(PORT_LAYOUT)
HANDOFF_CASE = tests/cases/handoff_bad_views

# The routed databases that the views are taken from
HANDOFF_LAYOUT_FILES = $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.gds $(PORT_LAYOUT)/final.odb \
  $(PORT_LAYOUT)/final.gds $(PORT_VIEWS)/csa_port_ss.lib
HANDOFF_FLAT = $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/final.spef $(PORT_LAYOUT)/final.v $(PORT_LAYOUT)/final.spef

# With HANDOFF_KEEP_LAYOUT=1 the databases are taken as they are and make
# writes nothing into their folders, for a build that is kept as a record.
HANDOFF_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
  $(if $(filter 1,$(HANDOFF_KEEP_LAYOUT)),$(addprefix -o ,$(HANDOFF_LAYOUT_FILES)))

handoff_lower = $(subst S,s,$(subst F,f,$(subst T,t,$(1))))
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/csa_top_$(mode)_$(call handoff_lower,$(corner)).lib))
HANDOFF_SPEFS = $(foreach level,csa_top csa_port,$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/$(level)_$(call handoff_lower,$(corner)).spef))
HANDOFF_VIEWS = $(HANDOFF_DIR)/csa_top.gds $(HANDOFF_DIR)/csa_top.lef $(HANDOFF_DIR)/csa_port.lef \
  $(HANDOFF_LIBS) $(HANDOFF_DIR)/csa_top.v $(HANDOFF_SPEFS) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/csa_top_$(mode).sdc)

.PHONY: handoff handoff-views handoff-check handoff-check-run handoff-check-case handoff-check-case-run

handoff:
	@$(HANDOFF_MAKE) handoff-views

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/MANIFEST.txt
	@echo "handoff: views in $(HANDOFF_DIR)"

# Stream, with the partition's geometry checked and merged where it is missing
$(HANDOFF_DIR)/csa_top.gds: $(TOP_LAYOUT)/final.gds $(PORT_LAYOUT)/final.gds scripts/handoff_gds.py
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: stream of csa_top"
	@$(HANDOFF_PYTHON) scripts/handoff_gds.py --top-gds $(TOP_LAYOUT)/final.gds --block-gds $(PORT_LAYOUT)/final.gds \
	  --top csa_top --block csa_port --out $@.new
	@mv $@.new $@

# Abstracts, the top's with its notched outline
$(HANDOFF_DIR)/csa_top.lef: $(TOP_LAYOUT)/final.odb scripts/handoff_lef.tcl scripts/handoff_lef.py
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: abstract of csa_top"
	@LAYOUT_DIR=$(TOP_LAYOUT) LEF=$(HANDOFF_WORK)/csa_top_box.lef $(PNR) scripts/handoff_lef.tcl \
	  > $(HANDOFF_WORK)/lef.log 2>&1 || (tail -20 $(HANDOFF_WORK)/lef.log; exit 1)
	@$(HANDOFF_PYTHON) scripts/handoff_lef.py --def-file $(TOP_LAYOUT)/final.def \
	  --lef-in $(HANDOFF_WORK)/csa_top_box.lef --lef-out $@.new
	@mv $@.new $@

$(HANDOFF_DIR)/csa_port.lef: $(PORT_VIEWS)/csa_port.lef
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Constraints of each mode, and their copies without port drivers, delays or loads
$(HANDOFF_DIR)/csa_top_%.sdc: flow/sdc/csa_top_%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_WORK)/csa_top_%_model.sdc: flow/sdc/csa_top_%.sdc
	@mkdir -p $(HANDOFF_WORK)
	@grep -v -E '^ *set_driving_cell ' $< > $@

$(HANDOFF_WORK)/csa_top_%_ports.sdc: flow/sdc/csa_top_%.sdc
	@mkdir -p $(HANDOFF_WORK)
	@grep -v -E '^ *(set_driving_cell|set_input_delay|set_output_delay|set_load) ' $< > $@

# Timing models of the flat top, and its port arcs for the check, each mode
# and corner in a session of its own
# $(1) mode, $(2) corner
define handoff_sessions
$(HANDOFF_DIR)/csa_top_$(1)_$(call handoff_lower,$(2)).lib: $(HANDOFF_WORK)/csa_top_$(1)_model.sdc $(HANDOFF_FLAT) \
    scripts/handoff_model.tcl scripts/timing_session.tcl
	@echo "handoff: timing model of csa_top, $(1) at $(2)"
	@$(HANDOFF_ENV) MODE=$(1) CORNER=$(2) SDC=$(HANDOFF_WORK)/csa_top_$(1)_model.sdc MODEL=$$@ \
	  REPORT=$(HANDOFF_WORK)/model_$(1)_$(2).txt $(PNR) scripts/handoff_model.tcl > $(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1 \
	  || (grep -E '^(handoff|Error)' $(HANDOFF_WORK)/model_$(1)_$(2).log; rm -f $$@; exit 1)
	@grep -h 'wall time' $(HANDOFF_WORK)/model_$(1)_$(2).txt

$(HANDOFF_WORK)/arcs_$(1)_$(2).txt: $(HANDOFF_WORK)/csa_top_$(1)_ports.sdc $(HANDOFF_FLAT) \
    scripts/handoff_arcs.tcl scripts/timing_session.tcl
	@echo "handoff: flat port arcs of csa_top, $(1) at $(2)"
	@$(HANDOFF_ENV) MODE=$(1) CORNER=$(2) SDC=$(HANDOFF_WORK)/csa_top_$(1)_ports.sdc ARCS=$$@.new \
	  REPORT=$(HANDOFF_WORK)/arcs_$(1)_$(2)_session.txt $(PNR) scripts/handoff_arcs.tcl > $(HANDOFF_WORK)/arcs_$(1)_$(2).log 2>&1 \
	  || (grep -E '^(handoff|Error)' $(HANDOFF_WORK)/arcs_$(1)_$(2).log; exit 1)
	@mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sessions,$(mode),$(corner)))))

# Netlist with the partition's module defined once
$(HANDOFF_DIR)/csa_top.v: $(TOP_LAYOUT)/final.v $(PORT_LAYOUT)/final.v
	@mkdir -p $(HANDOFF_DIR)
	@cat $(PORT_LAYOUT)/final.v $(TOP_LAYOUT)/final.v > $@.new
	@modules=$$(grep -c -E '^module csa_port( |\()' $@.new); tops=$$(grep -c -E '^module csa_top( |\()' $@.new); \
	copies=$$(grep -c -E '^ *csa_port ' $@.new); \
	echo "handoff: netlist with $$modules csa_port module, $$tops csa_top module, $$copies partition copies"; \
	if [ $$modules -ne 1 ] || [ $$tops -ne 1 ] || [ $$copies -ne 8 ]; then rm $@.new; exit 1; fi
	@mv $@.new $@

# Parasitics of each level at each corner
# ASAP7 has one set of extraction rules, so each level's single extraction
# serves every corner, and the files of one level are copies.
$(HANDOFF_DIR)/csa_top_%.spef: $(TOP_LAYOUT)/final.spef
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/csa_port_%.spef: $(PORT_LAYOUT)/final.spef
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# List each view with the database that it comes from
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS)
	@{ echo "Ballet-CSA hand-off views of csa_top, from $(abspath $(BUILD))"; echo; \
	  echo "csa_top.gds: $(TOP_LAYOUT)/final.gds, with csa_port checked against $(PORT_LAYOUT)/final.gds"; \
	  echo "csa_top.lef: $(TOP_LAYOUT)/final.odb, notched outline from $(TOP_LAYOUT)/final.def"; \
	  echo "csa_port.lef: $(PORT_VIEWS)/csa_port.lef"; \
	  $(foreach lib,$(HANDOFF_LIBS),echo "$(notdir $(lib)): flat $(TOP_LAYOUT)/final.v and $(PORT_LAYOUT)/final.v with both final.spef, flow/sdc/csa_top_$(word 3,$(subst _, ,$(notdir $(lib)))).sdc without set_driving_cell";) \
	  echo "csa_top.v: $(PORT_LAYOUT)/final.v and $(TOP_LAYOUT)/final.v"; \
	  $(foreach spef,$(HANDOFF_SPEFS),echo "$(notdir $(spef)): $(if $(findstring csa_top,$(spef)),$(TOP_LAYOUT),$(PORT_LAYOUT))/final.spef (one extraction rule set serves every corner)";) \
	  $(foreach mode,$(HANDOFF_MODES),echo "csa_top_$(mode).sdc: flow/sdc/csa_top_$(mode).sdc";) \
	} > $@
	@cat $@

# Check the views: the models' port arcs against flat timing, and the abstract
# against the stream. Every step runs, and the target fails if any failed.
HANDOFF_ARCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arcs_$(mode)_$(corner).txt))

handoff-check:
	@$(HANDOFF_MAKE) handoff-check-run

handoff-check-run: $(HANDOFF_LIBS) $(HANDOFF_ARCS) $(HANDOFF_DIR)/csa_top.lef $(HANDOFF_DIR)/csa_top.gds
	@started=$$(date +%s); status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(HANDOFF_PYTHON) scripts/handoff_compare_arcs.py --model $(HANDOFF_DIR)/csa_top_$${mode}_$$lower.lib \
	    --flat $(HANDOFF_WORK)/arcs_$${mode}_$$corner.txt --sdc flow/sdc/csa_top_$$mode.sdc --label "$$mode $$corner" \
	    --table $(HANDOFF_WORK)/check_arcs_$${mode}_$$lower.txt > $(HANDOFF_WORK)/check_arcs_$${mode}_$$lower.log 2>&1 || status=1; \
	  grep -v -E '^(FAIL|arcs: .*: reading)' $(HANDOFF_WORK)/check_arcs_$${mode}_$$lower.log; \
	  grep -E '^FAIL' $(HANDOFF_WORK)/check_arcs_$${mode}_$$lower.log | head -5; \
	done; done; \
	$(HANDOFF_PYTHON) scripts/handoff_check_lef.py --lef $(HANDOFF_DIR)/csa_top.lef --gds $(HANDOFF_DIR)/csa_top.gds \
	  --tech $(HANDOFF_TECH) --top csa_top --table $(HANDOFF_WORK)/check_lef.txt || status=1; \
	echo "handoff-check: $$(grep -h -E '^arcs: .*(PASS|FAIL)' $(HANDOFF_WORK)/check_arcs_*.log | wc -l) arc tables, \
	$$(( $$(date +%s) - started )) s for the comparisons"; \
	if [ $$status -ne 0 ]; then echo "handoff-check: FAIL"; exit 1; fi; echo "handoff-check: PASS"

# The check must refuse a model with one arc shifted by 50 ps, a pin moved by
# one track and an obstruction that covers the notch
HANDOFF_CASE_MODE = $(firstword $(HANDOFF_MODES))
HANDOFF_CASE_CORNER = $(firstword $(HANDOFF_CORNERS))

handoff-check-case:
	@$(HANDOFF_MAKE) handoff-check-case-run

handoff-check-case-run: $(HANDOFF_WORK)/arcs_$(HANDOFF_CASE_MODE)_$(HANDOFF_CASE_CORNER).txt \
    $(HANDOFF_DIR)/csa_top_$(HANDOFF_CASE_MODE)_$(call handoff_lower,$(HANDOFF_CASE_CORNER)).lib \
    $(HANDOFF_DIR)/csa_top.lef $(HANDOFF_DIR)/csa_top.gds
	@mkdir -p $(HANDOFF_WORK)/case
	@$(HANDOFF_PYTHON) scripts/handoff_case.py --edits $(HANDOFF_CASE)/edits.txt \
	  --lib-in $(HANDOFF_DIR)/csa_top_$(HANDOFF_CASE_MODE)_$(call handoff_lower,$(HANDOFF_CASE_CORNER)).lib \
	  --lib-out $(HANDOFF_WORK)/case/csa_top.lib --lef-in $(HANDOFF_DIR)/csa_top.lef --lef-out $(HANDOFF_WORK)/case/csa_top.lef
	@$(HANDOFF_PYTHON) scripts/handoff_compare_arcs.py --model $(HANDOFF_WORK)/case/csa_top.lib \
	  --flat $(HANDOFF_WORK)/arcs_$(HANDOFF_CASE_MODE)_$(HANDOFF_CASE_CORNER).txt --sdc flow/sdc/csa_top_$(HANDOFF_CASE_MODE).sdc \
	  --label "case" --table $(HANDOFF_WORK)/case/arcs.txt > $(HANDOFF_WORK)/case/arcs.log 2>&1; arcs=$$?; \
	$(HANDOFF_PYTHON) scripts/handoff_check_lef.py --lef $(HANDOFF_WORK)/case/csa_top.lef --gds $(HANDOFF_DIR)/csa_top.gds \
	  --tech $(HANDOFF_TECH) --top csa_top --table $(HANDOFF_WORK)/case/lef.txt > $(HANDOFF_WORK)/case/lef.log 2>&1; lef=$$?; \
	grep -h -E '^(FAIL|arcs:|lef:)' $(HANDOFF_WORK)/case/arcs.log $(HANDOFF_WORK)/case/lef.log | sort -u; \
	if [ $$arcs -eq 1 ] && [ $$lef -eq 1 ] \
	  && grep -q -E '^FAIL input chi0_rxdatflitv setup (rise|fall) core_clk: .*difference 50\.' $(HANDOFF_WORK)/case/arcs.log \
	  && grep -q -E '^arcs: case: FAIL, [0-9]+ arcs compared, 2 outside tolerance, ' $(HANDOFF_WORK)/case/arcs.log \
	  && grep -q -F 'FAIL pin chi0_rxreqflit[0] on M5 is at' $(HANDOFF_WORK)/case/lef.log \
	  && grep -q -F 'FAIL obstruction on M4 differs from the die outline' $(HANDOFF_WORK)/case/lef.log \
	  && grep -q -F 'lef: FAIL, 2 failed' $(HANDOFF_WORK)/case/lef.log; then \
	  echo "handoff-check-case: the shifted arc, the moved pin and the covered notch were caught"; \
	else echo "handoff-check-case: FAIL, the bad views were not all caught (exit $$arcs and $$lef)"; exit 1; fi
