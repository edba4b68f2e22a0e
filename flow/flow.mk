# Layout, both levels

# The router's command line comes from tools/tools.mk (router_run)
OPENROAD ?= openroad
KLAYOUT ?= klayout
FLOW_HOOKS ?=
export FLOW_HOOKS

SLICE_DIR := build/hdr_slice
TOP_DIR := build/hdrcache
SLICE_VIEWS := $(SLICE_DIR)/views/hdr_slice.lef $(foreach corner,slow fast typical,$(SLICE_DIR)/views/hdr_slice_$(corner).lib)

FLOW_COMMON := flow/common.tcl flow/pins.tcl flow/scan.tcl flow/tree.tcl constraints/common.sdc $(FLOW_HOOKS)
SLICE_FLOW := $(FLOW_COMMON) flow/hdr_slice/settings.tcl flow/hdrcache/settings.tcl constraints/hdr_slice.func.sdc
TOP_FLOW := $(FLOW_COMMON) flow/hdrcache/settings.tcl constraints/hdrcache.func.sdc

# Threads of each level's stages, pinned so that runs repeat
LEVEL_THREADS_hdr_slice := $(THREADS)
LEVEL_THREADS_hdrcache := $(TOP_THREADS)

# flow_stage(log, script, level, more environment): run one stage, keep its log, show its end on failure
flow_stage = @mkdir -p $(dir $(1)) && echo "layout: $(3) $(notdir $(basename $(1)))" && \
	LEVEL=$(3) FLOW_THREADS=$(LEVEL_THREADS_$(3)) $(4) $(call router_run,$(2),$(LEVEL_THREADS_$(3))) > $(1) 2>&1 \
	|| { tail -n 30 $(1); exit 1; }

.PHONY: slice-floorplan slice-place slice-cts slice-groute slice-route slice-final slice-views slice-gds \
	top-floorplan top-place top-congestion top-cts top-groute top-route top-final top-gds \
	slice-b0 layout-place layout-route layout-final layout-check layout-pictures

slice-floorplan: $(SLICE_DIR)/2_3_pdn.odb
slice-place: $(SLICE_DIR)/3_place.odb
slice-cts: $(SLICE_DIR)/4_cts.odb
slice-groute: $(SLICE_DIR)/5_1_groute.odb
slice-route: $(SLICE_DIR)/5_2_route.odb
slice-final: $(SLICE_DIR)/final.def
slice-views: $(SLICE_VIEWS)
slice-gds: $(SLICE_DIR)/final.gds
slice-b0: $(SLICE_DIR)/b0/final.def $(SLICE_DIR)/b0/final.gds
top-floorplan: $(TOP_DIR)/2_3_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-congestion: $(TOP_DIR)/reports/3_4_congestion.south_band.rpt
top-cts: $(TOP_DIR)/4_cts.odb
top-groute: $(TOP_DIR)/5_1_groute.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-final: $(TOP_DIR)/final.def
top-gds: $(TOP_DIR)/final.gds

# CI runs each level as far as its layout goes: the slice through detailed
# routing and its views, the top through its clock tree, because the top's
# global routing does not close yet (see the README). The GDS and the
# pictures follow outside CI.
TOP_REACH ?= cts
layout-place: slice-place top-place top-congestion
layout-route: slice-final slice-views top-$(TOP_REACH)
layout-final: slice-final slice-views top-final slice-gds top-gds layout-pictures
LAYOUT_GOAL ?= layout-route

# The early sign-off run takes the placed levels, the equivalence check the
# last netlist that the layout wrote
EARLY_INPUT_hdr_slice := $(SLICE_DIR)/3_place.def
EARLY_INPUT_hdrcache := $(TOP_DIR)/3_place.def
LAST_NETLIST_hdr_slice := $(SLICE_DIR)/final.v
LAST_NETLIST_hdrcache := $(if $(filter cts,$(TOP_REACH)),$(TOP_DIR)/4_cts.v,$(TOP_DIR)/final.v)

# Content stamps of the scripts that each stage reads, so that a stage is
# redone when their contents change and not their dates
STAGE_INPUTS_2_2_scan := flow/swap_scan.tcl flow/scan.tcl
STAGE_INPUTS_5_1_groute := flow/groute.tcl
STAGE_INPUTS_5_2_route := flow/droute.tcl
STAGE_INPUTS_6_final := flow/finish.tcl
STAGE_INPUTS_7_gds := flow/gds.py
STAGE_INPUTS_b0 := flow/b0.tcl constraints/b0.sdc
STAGE_INPUTS_hdr_slice_2_1_floorplan := flow/hdr_slice/floorplan.tcl $(SLICE_FLOW)
STAGE_INPUTS_hdr_slice_2_3_pdn := flow/hdr_slice/pdn.tcl
STAGE_INPUTS_hdr_slice_3_place := flow/hdr_slice/place.tcl
STAGE_INPUTS_hdr_slice_4_cts := flow/hdr_slice/clock.tcl
STAGE_INPUTS_hdr_slice_views := flow/hdr_slice/views.tcl
STAGE_INPUTS_hdr_slice_5_3_eco := flow/hdr_slice/eco.tcl
STAGE_INPUTS_hdrcache_2_1_floorplan := flow/hdrcache/floorplan.tcl $(TOP_FLOW)
STAGE_INPUTS_hdrcache_2_3_pdn := flow/hdrcache/pdn.tcl
STAGE_INPUTS_hdrcache_3_place := flow/hdrcache/place.tcl flow/hdrcache/regions.tcl
STAGE_INPUTS_hdrcache_4_cts := flow/hdrcache/clock.tcl
STAGE_INPUTS_hdrcache_3_4_congestion := flow/hdrcache/congestion.tcl

$(SLICE_DIR)/stamps/%.sha: FORCE
	$(call stamp,$@,$(or $(STAGE_INPUTS_hdr_slice_$*),$(STAGE_INPUTS_$*)),$(ROUTER_VERSION))

$(TOP_DIR)/stamps/%.sha: FORCE
	$(call stamp,$@,$(or $(STAGE_INPUTS_hdrcache_$*),$(STAGE_INPUTS_$*)),$(ROUTER_VERSION))

# The slice's final stage starts from its ECO, the top's from its route
FINAL_FROM_hdr_slice := 5_3_eco
FINAL_FROM_hdrcache := 5_2_route

# Stages shared by both levels, each from the database of the one before
define level_stages
$(1)/2_2_scan.odb: $(1)/2_1_floorplan.odb $(1)/stamps/2_2_scan.sha
	$$(call flow_stage,$(1)/logs/2_2_scan.log,flow/swap_scan.tcl,$(2))

$(1)/5_1_groute.odb: $(1)/4_cts.odb $(1)/stamps/5_1_groute.sha
	$$(call flow_stage,$(1)/logs/5_1_groute.log,flow/groute.tcl,$(2))

$(1)/5_2_route.odb: $(1)/5_1_groute.odb $(1)/stamps/5_2_route.sha
	$$(call flow_stage,$(1)/logs/5_2_route.log,flow/droute.tcl,$(2))

$(1)/final.odb $(1)/final.def $(1)/final.v &: $(1)/$(FINAL_FROM_$(2)).odb $(1)/stamps/6_final.sha
	$$(call flow_stage,$(1)/logs/6_final.log,flow/finish.tcl,$(2),FINAL_FROM=$(FINAL_FROM_$(2)))

$(1)/b0/final.odb $(1)/b0/final.def $(1)/b0/final.v &: $(1)/final.odb $(1)/stamps/b0.sha
	$$(call flow_stage,$(1)/logs/b0.log,flow/b0.tcl,$(2))

$(1)/b0/final.gds: $(1)/b0/final.def $(1)/stamps/7_gds.sha
	@echo "layout: $(2) B0 gds"
	@QT_QPA_PLATFORM=offscreen $$(KLAYOUT) -zz -r flow/gds.py -rd level=$(2) -rd def=$(1)/b0/final.def \
		-rd out=$$@ > $(1)/logs/b0_gds.log 2>&1 || { tail -n 30 $(1)/logs/b0_gds.log; exit 1; }
	@tail -n 3 $(1)/logs/b0_gds.log

$(1)/final.gds: $(1)/final.def $(1)/stamps/7_gds.sha
	@echo "layout: $(2) gds"
	@QT_QPA_PLATFORM=offscreen $$(KLAYOUT) -zz -r flow/gds.py -rd level=$(2) -rd def=$(1)/final.def \
		-rd out=$$@ > $(1)/logs/7_gds.log 2>&1 || { tail -n 30 $(1)/logs/7_gds.log; exit 1; }
	@tail -n 3 $(1)/logs/7_gds.log
endef
$(eval $(call level_stages,$(SLICE_DIR),hdr_slice))
$(eval $(call level_stages,$(TOP_DIR),hdrcache))

# Slice
$(SLICE_DIR)/2_1_floorplan.odb: $(SLICE_DIR)/synth/synth.v $(SLICE_DIR)/stamps/2_1_floorplan.sha
	$(call flow_stage,$(SLICE_DIR)/logs/2_1_floorplan.log,flow/hdr_slice/floorplan.tcl,hdr_slice)

$(SLICE_DIR)/2_3_pdn.odb: $(SLICE_DIR)/2_2_scan.odb $(SLICE_DIR)/stamps/2_3_pdn.sha
	$(call flow_stage,$(SLICE_DIR)/logs/2_3_pdn.log,flow/hdr_slice/pdn.tcl,hdr_slice)

$(SLICE_DIR)/3_place.odb $(SLICE_DIR)/3_place.def $(SLICE_DIR)/3_place.v &: $(SLICE_DIR)/2_3_pdn.odb $(SLICE_DIR)/stamps/3_place.sha
	$(call flow_stage,$(SLICE_DIR)/logs/3_place.log,flow/hdr_slice/place.tcl,hdr_slice)

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/3_place.odb $(SLICE_DIR)/stamps/4_cts.sha
	$(call flow_stage,$(SLICE_DIR)/logs/4_cts.log,flow/hdr_slice/clock.tcl,hdr_slice)

$(SLICE_DIR)/5_3_eco.odb: $(SLICE_DIR)/5_2_route.odb $(SLICE_DIR)/stamps/5_3_eco.sha
	$(call flow_stage,$(SLICE_DIR)/logs/5_3_eco.log,flow/hdr_slice/eco.tcl,hdr_slice)

# Views of the routed slice, each corner in a session of its own, so that the
# fast view keeps the fast clock-to-output
$(SLICE_DIR)/views/hdr_slice.lef $(SLICE_DIR)/views/hdr_slice_slow.lib &: $(SLICE_DIR)/final.odb $(SLICE_DIR)/stamps/views.sha
	$(call flow_stage,$(SLICE_DIR)/logs/views_slow.log,flow/hdr_slice/views.tcl,hdr_slice,CORNER=slow)

$(SLICE_DIR)/views/hdr_slice_%.lib: $(SLICE_DIR)/final.odb $(SLICE_DIR)/stamps/views.sha
	$(call flow_stage,$(SLICE_DIR)/logs/views_$*.log,flow/hdr_slice/views.tcl,hdr_slice,CORNER=$*)

# Top
$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/synth/synth.v $(SLICE_VIEWS) $(TOP_DIR)/stamps/2_1_floorplan.sha
	$(call flow_stage,$(TOP_DIR)/logs/2_1_floorplan.log,flow/hdrcache/floorplan.tcl,hdrcache)

$(TOP_DIR)/2_3_pdn.odb: $(TOP_DIR)/2_2_scan.odb $(TOP_DIR)/stamps/2_3_pdn.sha
	$(call flow_stage,$(TOP_DIR)/logs/2_3_pdn.log,flow/hdrcache/pdn.tcl,hdrcache)

$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.v &: $(TOP_DIR)/2_3_pdn.odb $(TOP_DIR)/stamps/3_place.sha
	$(call flow_stage,$(TOP_DIR)/logs/3_place.log,flow/hdrcache/place.tcl,hdrcache)

$(TOP_DIR)/reports/3_4_congestion.south_band.rpt: $(TOP_DIR)/3_place.odb $(TOP_DIR)/stamps/3_4_congestion.sha
	$(call flow_stage,$(TOP_DIR)/logs/3_4_congestion.log,flow/hdrcache/congestion.tcl,hdrcache)

$(TOP_DIR)/4_cts.odb $(TOP_DIR)/4_cts.v &: $(TOP_DIR)/3_place.odb $(TOP_DIR)/stamps/4_cts.sha
	$(call flow_stage,$(TOP_DIR)/logs/4_cts.log,flow/hdrcache/clock.tcl,hdrcache)

# Floorplan and scan targets of the placed levels
layout-check: $(SLICE_DIR)/3_place.def $(TOP_DIR)/3_place.def
	LEVEL=hdr_slice $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl
	LEVEL=hdrcache $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# Pictures of the placed and routed levels, drawn from DEF
doc/images/%_placed.png: build/%/3_place.def flow/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF=$< IMAGE=$@ $(OPENROAD) -exit -no_splash flow/picture.tcl

doc/images/%_routed.png: build/%/final.def flow/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF=$< IMAGE=$@ PIXELS=600 $(OPENROAD) -exit -no_splash flow/picture.tcl

layout-pictures: doc/images/hdr_slice_placed.png doc/images/hdrcache_placed.png \
	doc/images/hdr_slice_routed.png doc/images/hdrcache_routed.png
