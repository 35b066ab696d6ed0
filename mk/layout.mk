# Layout of both levels: floorplan, placement, clock tree, routing, GDS, the engine's views, pictures
# and the floorplan check

ENGINE_LAYOUT ?= $(BUILD)/ldpc_engine/layout
TOP_LAYOUT ?= $(BUILD)/ldpc_top/layout
ENGINE_VIEWS ?= $(BUILD)/ldpc_engine/views

ENGINE_NETLIST ?= $(BUILD)/ldpc_engine/synth/ldpc_engine.v
TOP_NETLIST ?= $(BUILD)/ldpc_top/synth/ldpc_top.v
ENGINE_SDC ?= constraints/ldpc_engine.func.sdc
TOP_SDC ?= constraints/ldpc_top.func.sdc

# Synthesis targets that make the netlists; empty when a netlist is given by hand
ENGINE_NETLIST_TARGET ?= synth-engine
TOP_NETLIST_TARGET ?= synth-top

FLOW_LIBRARY := flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/scan.tcl flow/lib/array.tcl $(PNR_HOOKS)
SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

CI_LAYOUT_TARGETS := gpl-engine
CI_LAYOUT_CHECKS := floorplan-check-engine floorplan-check-fails flat-timing-boundary

# layout_run(block, script, log, variables)
layout_run = mkdir -p $($(1)_LAYOUT)/logs && \
  env LAYOUT_DIR=$($(1)_LAYOUT) LAYOUT_HOOKS=$(PNR_HOOKS) $(4) $(PNR) flow/$(2) > $($(1)_LAYOUT)/logs/$(3).log 2>&1 || \
  { tail -40 $($(1)_LAYOUT)/logs/$(3).log; echo "layout step $(3) failed, see $($(1)_LAYOUT)/logs/$(3).log"; exit 1; }

ENGINE_RUN := NETLIST=$(ENGINE_NETLIST) SDC_FILES=$(ENGINE_SDC)
TOP_RUN := NETLIST=$(TOP_NETLIST) SDC_FILES=$(TOP_SDC) ENGINE_VIEWS=$(ENGINE_VIEWS)

.PHONY: floorplan-engine gpl-engine place-engine clock-engine abstract-engine picture-engine
.PHONY: route-engine eco-engine finish-engine gds-engine views-engine picture-route-engine
.PHONY: floorplan-top place-top picture-top clock-top route-top eco-top finish-top gds-top picture-route-top
.PHONY: floorplan-check floorplan-check-engine floorplan-check-fails

# Engine

floorplan-engine: $(ENGINE_NETLIST_TARGET)
	$(call stage,$(ENGINE_LAYOUT)/stamps/floorplan,$(ENGINE_NETLIST) $(ENGINE_SDC) $(FLOW_LIBRARY) flow/ldpc_engine/setup.tcl flow/ldpc_engine/floorplan.tcl,$(ENGINE_LAYOUT)/1_floorplan.odb $(ENGINE_LAYOUT)/1_floorplan.def,$(call layout_run,ENGINE,ldpc_engine/floorplan.tcl,1_floorplan,$(ENGINE_RUN)))

gpl-engine: floorplan-engine
	$(call stage,$(ENGINE_LAYOUT)/stamps/global,$(ENGINE_LAYOUT)/1_floorplan.odb $(ENGINE_SDC) $(FLOW_LIBRARY) flow/ldpc_engine/setup.tcl flow/ldpc_engine/place.tcl,$(ENGINE_LAYOUT)/2_1_global.odb $(ENGINE_LAYOUT)/2_1_global.def $(ENGINE_LAYOUT)/2_1_global.v,$(call layout_run,ENGINE,ldpc_engine/place.tcl,2_1_global,$(ENGINE_RUN) PLACE_STEP=global))

place-engine: gpl-engine
	$(call stage,$(ENGINE_LAYOUT)/stamps/place,$(ENGINE_LAYOUT)/2_1_global.odb $(ENGINE_SDC) $(FLOW_LIBRARY) flow/ldpc_engine/setup.tcl flow/ldpc_engine/place.tcl,$(ENGINE_LAYOUT)/2_place.odb $(ENGINE_LAYOUT)/2_place.def $(ENGINE_LAYOUT)/2_place.v,$(call layout_run,ENGINE,ldpc_engine/place.tcl,2_place,$(ENGINE_RUN) PLACE_STEP=detail))

ENGINE_STEP = $(ENGINE_SDC) $(FLOW_LIBRARY) flow/ldpc_engine/setup.tcl

clock-engine: place-engine
	$(call stage,$(ENGINE_LAYOUT)/stamps/clock,$(ENGINE_LAYOUT)/2_place.odb $(ENGINE_STEP) flow/ldpc_engine/clock.tcl,$(ENGINE_LAYOUT)/3_clock.odb $(ENGINE_LAYOUT)/3_clock.def $(ENGINE_LAYOUT)/3_clock.v,$(call layout_run,ENGINE,ldpc_engine/clock.tcl,3_clock,$(ENGINE_RUN)))

# Global route with repair, which stops on overflow or a setup miss, then detailed route
route-engine: clock-engine
	$(call stage,$(ENGINE_LAYOUT)/stamps/global_route,$(ENGINE_LAYOUT)/3_clock.odb $(ENGINE_STEP) flow/ldpc_engine/route.tcl,$(ENGINE_LAYOUT)/4_1_global_route.odb $(ENGINE_LAYOUT)/4_1_global_route.def,$(call layout_run,ENGINE,ldpc_engine/route.tcl,4_1_global_route,$(ENGINE_RUN) ROUTE_STEP=global))
	$(call stage,$(ENGINE_LAYOUT)/stamps/route,$(ENGINE_LAYOUT)/4_1_global_route.odb $(ENGINE_STEP) flow/ldpc_engine/route.tcl,$(ENGINE_LAYOUT)/4_2_route.odb $(ENGINE_LAYOUT)/4_2_route.def,$(call layout_run,ENGINE,ldpc_engine/route.tcl,4_2_route,$(ENGINE_RUN) ROUTE_STEP=detail))

eco-engine: route-engine
	$(call stage,$(ENGINE_LAYOUT)/stamps/eco,$(ENGINE_LAYOUT)/4_2_route.odb $(ENGINE_STEP) flow/ldpc_engine/eco.tcl,$(ENGINE_LAYOUT)/4_3_eco.odb $(ENGINE_LAYOUT)/4_3_eco.def,$(call layout_run,ENGINE,ldpc_engine/eco.tcl,4_3_eco,$(ENGINE_RUN)))

ENGINE_FINAL := $(foreach type,odb def v spef,$(ENGINE_LAYOUT)/final.$(type))

finish-engine: eco-engine
	$(call stage,$(ENGINE_LAYOUT)/stamps/finish,$(ENGINE_LAYOUT)/4_3_eco.odb $(ENGINE_STEP) flow/ldpc_engine/finish.tcl,$(ENGINE_FINAL),$(call layout_run,ENGINE,ldpc_engine/finish.tcl,5_final,$(ENGINE_RUN)))

# GDS
# The DEF is streamed with the platform's layer map, and the cells' own GDS fills their outlines.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# gds_run(block, design, lefs, gds files, cells that may stay empty)
gds_run = klayout -zz -r flow/lib/merge_gds.py -rd design=$(2) -rd layout_def=$($(1)_LAYOUT)/final.def \
  -rd lefs="$(3)" -rd gds="$(4)" -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd out=$($(1)_LAYOUT)/final.gds \
  -rd allow_empty='$(5)' > $($(1)_LAYOUT)/logs/gds.log 2>&1 || \
  { tail -20 $($(1)_LAYOUT)/logs/gds.log; echo "GDS of $(2) failed, see $($(1)_LAYOUT)/logs/gds.log"; exit 1; }

gds-engine: finish-engine
	$(call stage,$(ENGINE_LAYOUT)/stamps/gds,$(ENGINE_LAYOUT)/final.def flow/lib/merge_gds.py,$(ENGINE_LAYOUT)/final.gds,$(call gds_run,ENGINE,ldpc_engine,$(KIT_LEFS),$(KIT_GDS),))

# Views of the routed engine for the top
# One session for the LEF, then one for each corner's Liberty with only that corner loaded.
# The SDC is read without its driving cells, which the top times itself.
ENGINE_VIEW_FILES := $(ENGINE_VIEWS)/ldpc_engine.lef $(foreach tag,SS TT FF,$(ENGINE_VIEWS)/ldpc_engine_$(tag).lib)
abstract_run = $(call layout_run,ENGINE,lib/abstract.tcl,abstract_$(1),$(ENGINE_RUN) DESIGN=ldpc_engine \
  DESIGN_ODB=$(ENGINE_LAYOUT)/final.odb DESIGN_SPEF=$(ENGINE_LAYOUT)/final.spef VIEWS_DIR=$(ENGINE_VIEWS) VIEW=$(1) SDC_NO_DRIVING_CELL=1)

abstract-engine: finish-engine
	$(call stage,$(ENGINE_LAYOUT)/stamps/abstract,$(ENGINE_LAYOUT)/final.odb $(ENGINE_LAYOUT)/final.spef $(ENGINE_SDC) $(FLOW_LIBRARY) flow/lib/abstract.tcl,$(ENGINE_VIEW_FILES),$(call abstract_run,lef) && $(call abstract_run,slow) && $(call abstract_run,typical) && $(call abstract_run,fast))

views-engine: abstract-engine gds-engine

# The picture is drawn wide enough for the cells to show, then cut down to 64 colours.
# picture_run(folder, width, lefs, stage)
picture_run = PICTURE_DEF=$(1)/$(4).def PICTURE_LEFS="$(3)" PICTURE_PNG=$(1)/$(4).full.png PICTURE_WIDTH=$(2) \
  $(PICTURE) flow/lib/picture.tcl > $(1)/logs/picture_$(4).log 2>&1 && \
  python3 flow/lib/shrink_png.py $(1)/$(4).full.png $(1)/$(4).png || \
  { tail -5 $(1)/logs/picture_$(4).log; echo "picture of $(1)/$(4) failed"; exit 1; }

picture-engine: place-engine
	$(call stage,$(ENGINE_LAYOUT)/stamps/picture,$(ENGINE_LAYOUT)/2_place.def flow/lib/picture.tcl flow/lib/shrink_png.py,$(ENGINE_LAYOUT)/2_place.png,$(call picture_run,$(ENGINE_LAYOUT),400,,2_place))

picture-route-engine: finish-engine
	$(call stage,$(ENGINE_LAYOUT)/stamps/picture_route,$(ENGINE_LAYOUT)/final.def flow/lib/picture.tcl flow/lib/shrink_png.py,$(ENGINE_LAYOUT)/final.png,$(call picture_run,$(ENGINE_LAYOUT),400,,final))

# Top

floorplan-top: $(TOP_NETLIST_TARGET) abstract-engine
	$(call stage,$(TOP_LAYOUT)/stamps/floorplan,$(TOP_NETLIST) $(TOP_SDC) $(ENGINE_VIEW_FILES) $(FLOW_LIBRARY) flow/ldpc_top/setup.tcl flow/ldpc_top/floorplan.tcl,$(TOP_LAYOUT)/1_floorplan.odb $(TOP_LAYOUT)/1_floorplan.def,$(call layout_run,TOP,ldpc_top/floorplan.tcl,1_floorplan,$(TOP_RUN)))

place-top: floorplan-top
	$(call stage,$(TOP_LAYOUT)/stamps/global,$(TOP_LAYOUT)/1_floorplan.odb $(TOP_SDC) $(ENGINE_VIEW_FILES) $(FLOW_LIBRARY) flow/ldpc_top/setup.tcl flow/ldpc_top/place.tcl,$(TOP_LAYOUT)/2_1_global.odb $(TOP_LAYOUT)/2_1_global.def,$(call layout_run,TOP,ldpc_top/place.tcl,2_1_global,$(TOP_RUN) PLACE_STEP=global))
	$(call stage,$(TOP_LAYOUT)/stamps/place,$(TOP_LAYOUT)/2_1_global.odb $(TOP_SDC) $(ENGINE_VIEW_FILES) $(FLOW_LIBRARY) flow/ldpc_top/setup.tcl flow/ldpc_top/place.tcl,$(TOP_LAYOUT)/2_place.odb $(TOP_LAYOUT)/2_place.def,$(call layout_run,TOP,ldpc_top/place.tcl,2_place,$(TOP_RUN) PLACE_STEP=detail))

TOP_STEP = $(TOP_SDC) $(ENGINE_VIEW_FILES) $(FLOW_LIBRARY) flow/ldpc_top/setup.tcl

clock-top: place-top
	$(call stage,$(TOP_LAYOUT)/stamps/clock,$(TOP_LAYOUT)/2_place.odb $(TOP_STEP) flow/ldpc_top/clock.tcl,$(TOP_LAYOUT)/3_clock.odb $(TOP_LAYOUT)/3_clock.def,$(call layout_run,TOP,ldpc_top/clock.tcl,3_clock,$(TOP_RUN)))

route-top: clock-top
	$(call stage,$(TOP_LAYOUT)/stamps/global_route,$(TOP_LAYOUT)/3_clock.odb $(TOP_STEP) flow/ldpc_top/route.tcl flow/ldpc_top/route_aids.tcl $(ROUTE_HOOKS),$(TOP_LAYOUT)/4_1_global_route.odb $(TOP_LAYOUT)/4_1_global_route.def,$(call layout_run,TOP,ldpc_top/route.tcl,4_1_global_route,$(TOP_RUN) ROUTE_HOOKS=$(ROUTE_HOOKS) ROUTE_STEP=global))
	$(call stage,$(TOP_LAYOUT)/stamps/route,$(TOP_LAYOUT)/4_1_global_route.odb $(TOP_STEP) flow/ldpc_top/route.tcl flow/ldpc_top/route_aids.tcl $(ROUTE_HOOKS),$(TOP_LAYOUT)/4_2_route.odb $(TOP_LAYOUT)/4_2_route.def,$(call layout_run,TOP,ldpc_top/route.tcl,4_2_route,$(TOP_RUN) ROUTE_HOOKS=$(ROUTE_HOOKS) ROUTE_STEP=detail))

eco-top: route-top
	$(call stage,$(TOP_LAYOUT)/stamps/eco,$(TOP_LAYOUT)/4_2_route.odb $(TOP_STEP) flow/ldpc_top/eco.tcl flow/ldpc_top/route_aids.tcl $(ROUTE_HOOKS),$(TOP_LAYOUT)/4_3_eco.odb $(TOP_LAYOUT)/4_3_eco.def,$(call layout_run,TOP,ldpc_top/eco.tcl,4_3_eco,$(TOP_RUN) ROUTE_HOOKS=$(ROUTE_HOOKS)))

TOP_FINAL := $(foreach type,odb def v spef,$(TOP_LAYOUT)/final.$(type))

finish-top: eco-top
	$(call stage,$(TOP_LAYOUT)/stamps/finish,$(TOP_LAYOUT)/4_3_eco.odb $(TOP_STEP) flow/ldpc_top/finish.tcl flow/ldpc_top/route_aids.tcl $(ROUTE_HOOKS),$(TOP_FINAL),$(call layout_run,TOP,ldpc_top/finish.tcl,5_final,$(TOP_RUN) ROUTE_HOOKS=$(ROUTE_HOOKS)))

# The fakeregfile has no layout in the platform, so it stays an empty cell.
gds-top: finish-top gds-engine
	$(call stage,$(TOP_LAYOUT)/stamps/gds,$(TOP_LAYOUT)/final.def $(ENGINE_LAYOUT)/final.gds $(ENGINE_VIEWS)/ldpc_engine.lef flow/lib/merge_gds.py,$(TOP_LAYOUT)/final.gds,$(call gds_run,TOP,ldpc_top,$(KIT_LEFS) $(SRAM_LEF) $(ENGINE_VIEWS)/ldpc_engine.lef,$(KIT_GDS) $(ENGINE_LAYOUT)/final.gds,fakeregfile_.*))

picture-route-top: finish-top
	$(call stage,$(TOP_LAYOUT)/stamps/picture_route,$(TOP_LAYOUT)/final.def $(ENGINE_VIEWS)/ldpc_engine.lef flow/lib/picture.tcl flow/lib/shrink_png.py,$(TOP_LAYOUT)/final.png,$(call picture_run,$(TOP_LAYOUT),1600,$(SRAM_LEF) $(ENGINE_VIEWS)/ldpc_engine.lef,final))

picture-top: place-top
	$(call stage,$(TOP_LAYOUT)/stamps/picture,$(TOP_LAYOUT)/2_place.def $(ENGINE_VIEWS)/ldpc_engine.lef flow/lib/picture.tcl flow/lib/shrink_png.py,$(TOP_LAYOUT)/2_place.png,$(call picture_run,$(TOP_LAYOUT),1600,$(SRAM_LEF) $(ENGINE_VIEWS)/ldpc_engine.lef,2_place))

# Floorplan check
# The engine alone after global placement (CI), both levels once the top is placed, and a
# bad floorplan that the check must turn down.
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --platform $(FLOW_HOME)/platforms/asap7

floorplan-check-engine: gpl-engine
	$(CHECK_FLOORPLAN) --engine-def $(ENGINE_LAYOUT)/2_1_global.def

floorplan-check: place-engine place-top
	$(CHECK_FLOORPLAN) --engine-def $(ENGINE_LAYOUT)/2_place.def --top-def $(TOP_LAYOUT)/2_place.def \
	  --engine-lef $(ENGINE_VIEWS)/ldpc_engine.lef

BAD_FLOORPLAN_LOG := $(BUILD)/floorplan_check/bad_top.log

floorplan-check-fails:
	@mkdir -p $(dir $(BAD_FLOORPLAN_LOG))
	@if $(CHECK_FLOORPLAN) --top-def tests/cases/floorplan_bad_top.def \
	    --engine-lef tests/cases/floorplan_bad_engine.lef > $(BAD_FLOORPLAN_LOG) 2>&1; then \
	  cat $(BAD_FLOORPLAN_LOG); echo "the floorplan check passed a bad floorplan"; exit 1; \
	fi
	@for fault in 'orientation' 'channel'; do \
	  grep -q "^FAIL: $$fault" $(BAD_FLOORPLAN_LOG) || \
	    { cat $(BAD_FLOORPLAN_LOG); echo "the floorplan check missed the bad $$fault"; exit 1; }; \
	done
	@echo "the floorplan check turned down the bad floorplan, as it must"

# Model of the band's static drop for the grid before and after the SRAMs got their own
# straps (flow/ldpc_top/ir_band_model.tcl); prints each grid's worst drop.
.PHONY: ir-band-model
IR_MODEL_DIR := $(BUILD)/ldpc_top/ir_band_model
ir-band-model:
	@for grid in before after; do \
	  mkdir -p $(IR_MODEL_DIR)/$$grid; \
	  env GRID=$$grid OUT=$(IR_MODEL_DIR)/$$grid $(PNR) flow/ldpc_top/ir_band_model.tcl > $(IR_MODEL_DIR)/$$grid/log.txt 2>&1 || \
	    { tail -20 $(IR_MODEL_DIR)/$$grid/log.txt; echo "ir-band-model: $$grid failed"; exit 1; }; \
	  line=$$(grep 'Percentage drop' $(IR_MODEL_DIR)/$$grid/log.txt) || \
	    { echo "ir-band-model: no drop figure for $$grid"; exit 1; }; \
	  echo "ir-band-model: grid $$grid: $$line"; \
	done
