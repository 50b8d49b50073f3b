# Layout stages for csa_port and csa_top

PORT_NETLIST ?= $(BUILD)/csa_port/synth/synth.v
TOP_NETLIST ?= $(BUILD)/csa_top/synth/synth.v
PORT_SDC ?= flow/sdc/csa_port_func.sdc
TOP_SDC ?= flow/sdc/csa_top_func.sdc
PORT_LAYOUT ?= $(BUILD)/csa_port/layout
TOP_LAYOUT ?= $(BUILD)/csa_top/layout
IMAGE_TOOL ?= openroad

# The router's command comes from tools/tools.mk
PNR ?= $(error PNR, the command that runs a router script, is not set)

FLOW_LIB := $(filter-out flow/lib/image.tcl,$(wildcard flow/lib/*.tcl))
PORT_SETUP := flow/csa_port/setup.tcl $(FLOW_LIB)
TOP_SETUP := flow/csa_top/setup.tcl $(FLOW_LIB)
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: floorplan place place-port place-top layout-images check-floorplan check-floorplan-case FORCE

floorplan: $(PORT_LAYOUT)/1_floorplan.odb $(TOP_LAYOUT)/1_floorplan.odb
place: place-port place-top
place-port: $(PORT_LAYOUT)/3_place.odb $(PORT_LAYOUT)/csa_port_ss.lib
place-top: $(TOP_LAYOUT)/3_place.odb

# A stage reruns only when the content of its inputs changes: each stage
# depends on a digest file that is rewritten only when the digest differs.
define stage_inputs
$(1).inputs: $(2) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_inputs,$(PORT_LAYOUT)/1_floorplan,$(PORT_NETLIST) $(PORT_SDC) flow/csa_port/floorplan.tcl $(PORT_SETUP)))
$(eval $(call stage_inputs,$(PORT_LAYOUT)/2_pdn,$(PORT_LAYOUT)/1_floorplan.odb flow/csa_port/pdn.tcl $(PORT_SETUP)))
$(eval $(call stage_inputs,$(PORT_LAYOUT)/3_place,$(PORT_LAYOUT)/2_pdn.odb $(PORT_SDC) flow/csa_port/place.tcl $(PORT_SETUP)))
$(eval $(call stage_inputs,$(PORT_LAYOUT)/views,$(PORT_LAYOUT)/3_place.odb $(PORT_SDC) flow/csa_port/views.tcl $(PORT_SETUP)))
$(eval $(call stage_inputs,$(TOP_LAYOUT)/1_floorplan,$(TOP_NETLIST) $(TOP_SDC) $(PORT_LAYOUT)/csa_port.lef $(PORT_LAYOUT)/csa_port_ss.lib flow/csa_top/floorplan.tcl $(TOP_SETUP)))
$(eval $(call stage_inputs,$(TOP_LAYOUT)/2_pdn,$(TOP_LAYOUT)/1_floorplan.odb flow/csa_top/pdn.tcl $(TOP_SETUP)))
$(eval $(call stage_inputs,$(TOP_LAYOUT)/3_place,$(TOP_LAYOUT)/2_pdn.odb $(TOP_SDC) flow/csa_top/place.tcl $(TOP_SETUP)))

PORT_ENV = LAYOUT_DIR=$(PORT_LAYOUT) NETLIST=$(PORT_NETLIST) SDC=$(PORT_SDC)
TOP_ENV = LAYOUT_DIR=$(TOP_LAYOUT) PORT_LAYOUT_DIR=$(PORT_LAYOUT) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC)

# Partition stages
$(PORT_LAYOUT)/1_floorplan.odb: $(PORT_LAYOUT)/1_floorplan.inputs
	$(PORT_ENV) $(PNR) flow/csa_port/floorplan.tcl > $(PORT_LAYOUT)/1_floorplan.log 2>&1 || (tail -20 $(PORT_LAYOUT)/1_floorplan.log; exit 1)

$(PORT_LAYOUT)/2_pdn.odb: $(PORT_LAYOUT)/2_pdn.inputs
	$(PORT_ENV) $(PNR) flow/csa_port/pdn.tcl > $(PORT_LAYOUT)/2_pdn.log 2>&1 || (tail -20 $(PORT_LAYOUT)/2_pdn.log; exit 1)

$(PORT_LAYOUT)/3_place.odb: $(PORT_LAYOUT)/3_place.inputs
	$(PORT_ENV) $(PNR) flow/csa_port/place.tcl > $(PORT_LAYOUT)/3_place.log 2>&1 || (tail -20 $(PORT_LAYOUT)/3_place.log; exit 1)

# Views of the placed partition for the top
$(PORT_LAYOUT)/csa_port_ss.lib: $(PORT_LAYOUT)/views.inputs
	$(PORT_ENV) CORNER=SS $(PNR) flow/csa_port/views.tcl > $(PORT_LAYOUT)/views.log 2>&1 || (tail -20 $(PORT_LAYOUT)/views.log; exit 1)

# Typical and fast views, each in a session of its own
$(PORT_LAYOUT)/csa_port_tt.lib $(PORT_LAYOUT)/csa_port_ff.lib: $(PORT_LAYOUT)/csa_port_%.lib: $(PORT_LAYOUT)/csa_port_ss.lib
	$(PORT_ENV) CORNER=$(shell echo $* | tr a-z A-Z) $(PNR) flow/csa_port/views.tcl > $(PORT_LAYOUT)/views_$*.log 2>&1 || (tail -20 $(PORT_LAYOUT)/views_$*.log; exit 1)

.PHONY: views-port
views-port: $(PORT_LAYOUT)/csa_port_ss.lib $(PORT_LAYOUT)/csa_port_tt.lib $(PORT_LAYOUT)/csa_port_ff.lib

$(PORT_LAYOUT)/csa_port.lef: $(PORT_LAYOUT)/csa_port_ss.lib

# Top stages, on the placed partition's abstract
$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_LAYOUT)/1_floorplan.inputs
	$(TOP_ENV) $(PNR) flow/csa_top/floorplan.tcl > $(TOP_LAYOUT)/1_floorplan.log 2>&1 || (tail -20 $(TOP_LAYOUT)/1_floorplan.log; exit 1)

$(TOP_LAYOUT)/2_pdn.odb: $(TOP_LAYOUT)/2_pdn.inputs
	$(TOP_ENV) $(PNR) flow/csa_top/pdn.tcl > $(TOP_LAYOUT)/2_pdn.log 2>&1 || (tail -20 $(TOP_LAYOUT)/2_pdn.log; exit 1)

$(TOP_LAYOUT)/3_place.odb: $(TOP_LAYOUT)/3_place.inputs
	$(TOP_ENV) $(PNR) flow/csa_top/place.tcl > $(TOP_LAYOUT)/3_place.log 2>&1 || (tail -20 $(TOP_LAYOUT)/3_place.log; exit 1)

# Pictures of the placed levels
layout-images: $(PORT_LAYOUT)/3_place.png $(TOP_LAYOUT)/3_place.png

$(PORT_LAYOUT)/3_place.png: $(PORT_LAYOUT)/3_place.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PORT_LAYOUT)/3_place.def IMAGE_FILE=$@ IMAGE_LEFS= IMAGE_RESOLUTION=0.1 \
	  $(IMAGE_TOOL) -exit flow/lib/image.tcl > $(PORT_LAYOUT)/3_place_image.log 2>&1

$(TOP_LAYOUT)/3_place.png: $(TOP_LAYOUT)/3_place.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_LAYOUT)/3_place.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.25 \
	  IMAGE_LEFS="$(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeram_256x128.lef $(PORT_LAYOUT)/csa_port.lef" \
	  $(IMAGE_TOOL) -exit flow/lib/image.tcl > $(TOP_LAYOUT)/3_place_image.log 2>&1

# Hold the placed levels to the floorplan and scan targets
check-floorplan: $(PORT_LAYOUT)/3_place.odb $(TOP_LAYOUT)/3_place.odb
	python3 scripts/check_floorplan.py --level csa_port --layout $(PORT_LAYOUT)
	python3 scripts/check_floorplan.py --level csa_top --layout $(TOP_LAYOUT) --port-lef $(PORT_LAYOUT)/csa_port.lef

# The check must refuse a partition with a pin on a side edge, and say so
check-floorplan-case:
	@mkdir -p $(PORT_LAYOUT)
	@python3 scripts/check_floorplan.py --level csa_port --layout tests/cases/floorplan_side_pin --only pins \
	  > $(PORT_LAYOUT)/check_floorplan_case.log 2>&1; status=$$?; cat $(PORT_LAYOUT)/check_floorplan_case.log; \
	if [ $$status -eq 1 ] && grep -q "chi_rxreqflit\[0\] on the left edge" $(PORT_LAYOUT)/check_floorplan_case.log; then \
	  echo "check-floorplan-case: the side-edge pin was caught"; \
	else echo "check-floorplan-case: the side-edge pin was not caught (exit $$status)"; exit 1; fi
