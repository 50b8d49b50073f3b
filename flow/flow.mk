# Layout stages for csa_port and csa_top

PORT_NETLIST ?= $(BUILD)/csa_port/synth/synth.v
TOP_NETLIST ?= $(BUILD)/csa_top/synth/synth.v
PORT_SDC ?= flow/sdc/csa_port_func.sdc
PORT_SHIFT_SDC ?= flow/sdc/csa_port_shift.sdc
TOP_SDC ?= flow/sdc/csa_top_func.sdc
TOP_SHIFT_SDC ?= flow/sdc/csa_top_shift.sdc
PORT_LAYOUT ?= $(BUILD)/csa_port/layout
PORT_VIEWS ?= $(BUILD)/csa_port/views
TOP_LAYOUT ?= $(BUILD)/csa_top/layout

# The top reads the routed partition's views
TOP_PORT_VIEWS ?= $(PORT_VIEWS)
IMAGE_TOOL ?= openroad

# The router's command, and the message with which its hold repair stops at a
# buffer cap, come from tools/tools.mk
PNR ?= $(error PNR, the command that runs a router script, is not set)
HOLD_CAP_MESSAGE ?= $(error HOLD_CAP_MESSAGE is not set)

FLOW_LIB := $(filter-out flow/lib/image.tcl,$(wildcard flow/lib/*.tcl))
PORT_SETUP := flow/csa_port/setup.tcl $(FLOW_LIB)
TOP_SETUP := flow/csa_top/setup.tcl $(FLOW_LIB)
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: floorplan place place-port place-top layout-images layout-images-final check-floorplan check-floorplan-case FORCE

floorplan: $(PORT_LAYOUT)/1_floorplan.odb $(TOP_LAYOUT)/1_floorplan.odb
place: place-port place-top
place-port: $(PORT_LAYOUT)/3_place.odb $(PORT_LAYOUT)/csa_port_ss.lib
place-top: $(TOP_LAYOUT)/3_place.odb

# A stage reruns only when the content of its inputs changes: each stage
# depends on a digest file that is rewritten only when the digest differs.

$(eval $(call stage_inputs,$(PORT_LAYOUT)/1_floorplan,$(PORT_NETLIST) $(PORT_SDC) flow/csa_port/floorplan.tcl $(PORT_SETUP)))
$(eval $(call stage_inputs,$(PORT_LAYOUT)/2_pdn,$(PORT_LAYOUT)/1_floorplan.odb flow/csa_port/pdn.tcl $(PORT_SETUP)))
$(eval $(call stage_inputs,$(PORT_LAYOUT)/3_place,$(PORT_LAYOUT)/2_pdn.odb $(PORT_SDC) flow/csa_port/place.tcl $(PORT_SETUP)))
$(eval $(call stage_inputs,$(PORT_LAYOUT)/views,$(PORT_LAYOUT)/3_place.odb $(PORT_SDC) flow/csa_port/views.tcl $(PORT_SETUP)))
$(eval $(call stage_inputs,$(TOP_LAYOUT)/1_floorplan,$(TOP_NETLIST) $(TOP_SDC) $(TOP_PORT_VIEWS)/csa_port.lef $(TOP_PORT_VIEWS)/csa_port_ss.lib flow/csa_top/floorplan.tcl $(TOP_SETUP)))
$(eval $(call stage_inputs,$(TOP_LAYOUT)/2_pdn,$(TOP_LAYOUT)/1_floorplan.odb flow/csa_top/pdn.tcl $(TOP_SETUP)))
$(eval $(call stage_inputs,$(TOP_LAYOUT)/3_place,$(TOP_LAYOUT)/2_pdn.odb $(TOP_SDC) flow/csa_top/place.tcl $(TOP_SETUP)))

PORT_ENV = LAYOUT_DIR=$(PORT_LAYOUT) NETLIST=$(PORT_NETLIST) SDC=$(PORT_SDC) SHIFT_SDC=$(PORT_SHIFT_SDC)
TOP_ENV = LAYOUT_DIR=$(TOP_LAYOUT) PORT_LAYOUT_DIR=$(TOP_PORT_VIEWS) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
  HOLD_CAP_MESSAGE=$(HOLD_CAP_MESSAGE)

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

.PHONY: views-port-placed
views-port-placed: $(PORT_LAYOUT)/csa_port_ss.lib $(PORT_LAYOUT)/csa_port_tt.lib $(PORT_LAYOUT)/csa_port_ff.lib

$(PORT_LAYOUT)/csa_port.lef: $(PORT_LAYOUT)/csa_port_ss.lib

# Partition from the clock tree to GDS
PORT_SCENES := flow/csa_port/corners.tcl
ASAP7_GDS := $(FLOW_HOME)/platforms/asap7/gds
PORT_GDS_CELLS := $(foreach vt,R L SL,$(ASAP7_GDS)/asap7sc7p5t_28_$(vt)_220121a.gds)
PORT_GDS_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_TOOL ?= klayout

.PHONY: cts-port route-port final-port gds-port views-port layout-port
cts-port: $(PORT_LAYOUT)/4_cts.odb
route-port: $(PORT_LAYOUT)/5_route.odb
final-port: $(PORT_LAYOUT)/final.odb
gds-port: $(PORT_LAYOUT)/final.gds
views-port: $(foreach view,ss tt ff,$(PORT_VIEWS)/csa_port_$(view).lib)
layout-port: gds-port views-port

$(eval $(call stage_inputs,$(PORT_LAYOUT)/4_cts,$(PORT_LAYOUT)/3_place.odb $(PORT_SDC) $(PORT_SHIFT_SDC) flow/csa_port/clock.tcl $(PORT_SCENES) $(PORT_SETUP)))
$(eval $(call stage_inputs,$(PORT_LAYOUT)/5_route,$(PORT_LAYOUT)/4_cts.odb $(PORT_SDC) flow/csa_port/route.tcl $(PORT_SCENES) $(PORT_SETUP)))
$(eval $(call stage_inputs,$(PORT_LAYOUT)/final,$(PORT_LAYOUT)/5_route.odb $(PORT_SDC) flow/csa_port/final.tcl $(PORT_SCENES) $(PORT_SETUP)))
$(eval $(call stage_inputs,$(PORT_LAYOUT)/gds,$(PORT_LAYOUT)/final.def flow/lib/gds.py $(PORT_GDS_CELLS)))
$(eval $(call stage_inputs,$(PORT_VIEWS)/views,$(PORT_LAYOUT)/final.odb $(PORT_LAYOUT)/final.spef $(PORT_SDC) flow/csa_port/views.tcl $(PORT_SETUP)))

$(PORT_LAYOUT)/4_cts.odb: $(PORT_LAYOUT)/4_cts.inputs
	$(PORT_ENV) $(PNR) flow/csa_port/clock.tcl > $(PORT_LAYOUT)/4_cts.log 2>&1 || (tail -20 $(PORT_LAYOUT)/4_cts.log; exit 1)

$(PORT_LAYOUT)/5_route.odb: $(PORT_LAYOUT)/5_route.inputs
	$(PORT_ENV) $(PNR) flow/csa_port/route.tcl > $(PORT_LAYOUT)/5_route.log 2>&1 || (tail -20 $(PORT_LAYOUT)/5_route.log; exit 1)

# Fill, the netlist and extracted timing
$(PORT_LAYOUT)/final.odb: $(PORT_LAYOUT)/final.inputs
	$(PORT_ENV) $(PNR) flow/csa_port/final.tcl > $(PORT_LAYOUT)/final.log 2>&1 || (tail -20 $(PORT_LAYOUT)/final.log; exit 1)

$(PORT_LAYOUT)/final.def $(PORT_LAYOUT)/final.spef $(PORT_LAYOUT)/final.v: $(PORT_LAYOUT)/final.odb

# Stream the routed layout with the kit's cells
$(PORT_LAYOUT)/final.gds: $(PORT_LAYOUT)/gds.inputs
	$(GDS_TOOL) -zz -r flow/lib/gds.py -rd def_file=$(PORT_LAYOUT)/final.def -rd gds_file=$@ \
	  -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd top_name=csa_port \
	  -rd lef_files="$(PORT_GDS_LEFS)" -rd cell_gds="$(PORT_GDS_CELLS)" > $(PORT_LAYOUT)/gds.log 2>&1 || (tail -20 $(PORT_LAYOUT)/gds.log; exit 1)

# Views of the routed partition, each corner in a session of its own
$(PORT_VIEWS)/csa_port_ss.lib: $(PORT_VIEWS)/views.inputs
	$(PORT_ENV) VIEW_STAGE=final VIEW_DIR=$(PORT_VIEWS) CORNER=SS $(PNR) flow/csa_port/views.tcl > $(PORT_VIEWS)/views_ss.log 2>&1 || (tail -20 $(PORT_VIEWS)/views_ss.log; exit 1)

$(PORT_VIEWS)/csa_port_tt.lib $(PORT_VIEWS)/csa_port_ff.lib: $(PORT_VIEWS)/csa_port_%.lib: $(PORT_VIEWS)/csa_port_ss.lib
	$(PORT_ENV) VIEW_STAGE=final VIEW_DIR=$(PORT_VIEWS) CORNER=$(shell echo $* | tr a-z A-Z) $(PNR) flow/csa_port/views.tcl > $(PORT_VIEWS)/views_$*.log 2>&1 || (tail -20 $(PORT_VIEWS)/views_$*.log; exit 1)

$(PORT_VIEWS)/csa_port.lef: $(PORT_VIEWS)/csa_port_ss.lib

# Top stages
$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_LAYOUT)/1_floorplan.inputs
	$(TOP_ENV) $(PNR) flow/csa_top/floorplan.tcl > $(TOP_LAYOUT)/1_floorplan.log 2>&1 || (tail -20 $(TOP_LAYOUT)/1_floorplan.log; exit 1)

$(TOP_LAYOUT)/2_pdn.odb: $(TOP_LAYOUT)/2_pdn.inputs
	$(TOP_ENV) $(PNR) flow/csa_top/pdn.tcl > $(TOP_LAYOUT)/2_pdn.log 2>&1 || (tail -20 $(TOP_LAYOUT)/2_pdn.log; exit 1)

$(TOP_LAYOUT)/3_place.odb: $(TOP_LAYOUT)/3_place.inputs
	$(TOP_ENV) $(PNR) flow/csa_top/place.tcl > $(TOP_LAYOUT)/3_place.log 2>&1 || (tail -20 $(TOP_LAYOUT)/3_place.log; exit 1)

# Top from the clock tree to GDS
TOP_SCENES := flow/csa_top/corners.tcl
TOP_GDS_LEFS := $(PORT_GDS_LEFS) $(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeram_256x128.lef $(abspath $(TOP_PORT_VIEWS)/csa_port.lef)

.PHONY: cts-top route-top eco-top final-top gds-top
cts-top: $(TOP_LAYOUT)/4_cts.odb
route-top: $(TOP_LAYOUT)/5_route.odb
eco-top: $(TOP_LAYOUT)/5_eco.odb
final-top: $(TOP_LAYOUT)/final.odb
gds-top: $(TOP_LAYOUT)/final.gds

$(eval $(call stage_inputs,$(TOP_LAYOUT)/4_cts,$(TOP_LAYOUT)/3_place.odb $(TOP_SDC) $(TOP_SHIFT_SDC) flow/csa_top/clock.tcl flow/csa_top/clock_pads.tcl $(TOP_SCENES) $(TOP_PORT_VIEWS)/csa_port_ff.lib $(TOP_SETUP)))
$(eval $(call stage_inputs,$(TOP_LAYOUT)/5_route,$(TOP_LAYOUT)/4_cts.odb $(TOP_SDC) flow/csa_top/route.tcl flow/csa_top/clock_pads.tcl $(TOP_SCENES) $(TOP_SETUP)))
$(eval $(call stage_inputs,$(TOP_LAYOUT)/5_eco,$(TOP_LAYOUT)/5_route.odb $(TOP_SDC) $(TOP_SHIFT_SDC) flow/csa_top/extract.tcl flow/csa_top/eco.tcl flow/csa_top/clock_pads.tcl $(TOP_SCENES) $(TOP_SETUP)))
$(eval $(call stage_inputs,$(TOP_LAYOUT)/final,$(TOP_LAYOUT)/5_eco.odb $(TOP_SDC) flow/csa_top/final.tcl $(TOP_SCENES) $(TOP_SETUP)))
$(eval $(call stage_inputs,$(TOP_LAYOUT)/gds,$(TOP_LAYOUT)/final.def $(PORT_LAYOUT)/final.gds $(TOP_PORT_VIEWS)/csa_port.lef flow/lib/gds.py $(PORT_GDS_CELLS)))

$(TOP_LAYOUT)/4_cts.odb: $(TOP_LAYOUT)/4_cts.inputs
	$(TOP_ENV) $(PNR) flow/csa_top/clock.tcl > $(TOP_LAYOUT)/4_cts.log 2>&1 || (tail -20 $(TOP_LAYOUT)/4_cts.log; exit 1)

$(TOP_LAYOUT)/5_route.odb: $(TOP_LAYOUT)/5_route.inputs
	$(TOP_ENV) $(PNR) flow/csa_top/route.tcl > $(TOP_LAYOUT)/5_route.log 2>&1 || (tail -20 $(TOP_LAYOUT)/5_route.log; exit 1)

# Size up the drivers of nets that routing took over the slew limit
$(TOP_LAYOUT)/5_eco.odb: $(TOP_LAYOUT)/5_eco.inputs
	$(TOP_ENV) STAGE=5_route $(PNR) flow/csa_top/extract.tcl > $(TOP_LAYOUT)/5_route_extract.log 2>&1 || (tail -20 $(TOP_LAYOUT)/5_route_extract.log; exit 1)
	$(TOP_ENV) $(PNR) flow/csa_top/eco.tcl > $(TOP_LAYOUT)/5_eco.log 2>&1 || (tail -20 $(TOP_LAYOUT)/5_eco.log; exit 1)

$(TOP_LAYOUT)/final.odb: $(TOP_LAYOUT)/final.inputs
	$(TOP_ENV) $(PNR) flow/csa_top/final.tcl > $(TOP_LAYOUT)/final.log 2>&1 || (tail -20 $(TOP_LAYOUT)/final.log; exit 1)

$(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.spef $(TOP_LAYOUT)/final.v: $(TOP_LAYOUT)/final.odb

# Stream the top with the kit's cells and the routed partition's own stream.
# The kit's SRAMs have no layout and stay black boxes.
$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/gds.inputs
	$(GDS_TOOL) -zz -r flow/lib/gds.py -rd def_file=$(TOP_LAYOUT)/final.def -rd gds_file=$@ \
	  -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd top_name=csa_top \
	  -rd lef_files="$(TOP_GDS_LEFS)" -rd cell_gds="$(PORT_GDS_CELLS)" \
	  -rd block_gds=$(PORT_LAYOUT)/final.gds -rd black_boxes='fakeram.*' > $(TOP_LAYOUT)/gds.log 2>&1 || (tail -20 $(TOP_LAYOUT)/gds.log; exit 1)

# Write the top's bump feed points into its sign-off configuration
.PHONY: bump-sources
bump-sources: $(TOP_LAYOUT)/2_pdn.odb
	python3 scripts/bump_sources.py $(TOP_LAYOUT)/bumps.txt signoff/csa_top.bumps.toml

# Pictures of the placed levels
layout-images: $(PORT_LAYOUT)/3_place.png $(TOP_LAYOUT)/3_place.png

# A picture of any stage's DEF, written with the stage's database
$(PORT_LAYOUT)/%.png: $(PORT_LAYOUT)/%.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PORT_LAYOUT)/$*.def IMAGE_FILE=$@ IMAGE_LEFS= IMAGE_RESOLUTION=0.1 \
	  $(IMAGE_TOOL) -exit flow/lib/image.tcl > $(PORT_LAYOUT)/$*_image.log 2>&1

$(TOP_LAYOUT)/%.png: $(TOP_LAYOUT)/%.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_LAYOUT)/$*.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.25 \
	  IMAGE_LEFS="$(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeram_256x128.lef $(TOP_PORT_VIEWS)/csa_port.lef" \
	  $(IMAGE_TOOL) -exit flow/lib/image.tcl > $(TOP_LAYOUT)/$*_image.log 2>&1

# Pictures of the routed levels
layout-images-final: $(PORT_LAYOUT)/final.png $(TOP_LAYOUT)/final.png

# Hold the placed levels to the floorplan and scan targets
check-floorplan: $(PORT_LAYOUT)/3_place.odb $(TOP_LAYOUT)/3_place.odb
	python3 scripts/check_floorplan.py --level csa_port --layout $(PORT_LAYOUT)
	python3 scripts/check_floorplan.py --level csa_top --layout $(TOP_LAYOUT) --port-lef $(TOP_PORT_VIEWS)/csa_port.lef

# The check must refuse a partition with a pin on a side edge, and say so
check-floorplan-case:
	@mkdir -p $(PORT_LAYOUT)
	@python3 scripts/check_floorplan.py --level csa_port --layout tests/cases/floorplan_side_pin --only pins \
	  > $(PORT_LAYOUT)/check_floorplan_case.log 2>&1; status=$$?; cat $(PORT_LAYOUT)/check_floorplan_case.log; \
	if [ $$status -eq 1 ] && grep -q "chi_rxreqflit\[0\] on the left edge" $(PORT_LAYOUT)/check_floorplan_case.log; then \
	  echo "check-floorplan-case: the side-edge pin was caught"; \
	else echo "check-floorplan-case: the side-edge pin was not caught (exit $$status)"; exit 1; fi

# Small pictures for the README, made from the layout pictures
# ImageMagick shrinks them and cuts their palette, so they stay small enough to commit.
.PHONY: readme-images
# $(1) stage, $(2) the name the pictures take
define readme_images
	@mkdir -p doc/images
	convert $(TOP_LAYOUT)/$(1).png -resize 900x -colors 48 doc/images/csa_top_$(2).png
	convert $(PORT_LAYOUT)/$(1).png -resize 360x -colors 48 doc/images/csa_port_$(2).png
endef

readme-images:
	$(call readme_images,3_place,place)

# The same for the routed levels
.PHONY: readme-images-final
readme-images-final: layout-images-final
	$(call readme_images,final,final)
