# Layout through placement, both levels

# The router's command line comes from tools/tools.mk (router_run)
OPENROAD ?= openroad
FLOW_HOOKS ?=
export FLOW_HOOKS

SLICE_DIR := build/hdr_slice
TOP_DIR := build/hdrcache
SLICE_VIEWS := $(SLICE_DIR)/views/hdr_slice.lef $(foreach corner,slow fast typical,$(SLICE_DIR)/views/hdr_slice_$(corner).lib)

FLOW_COMMON := flow/common.tcl flow/pins.tcl flow/scan.tcl constraints/common.sdc
SLICE_FLOW := $(FLOW_COMMON) flow/hdr_slice/settings.tcl flow/hdrcache/settings.tcl constraints/hdr_slice.func.sdc
TOP_FLOW := $(FLOW_COMMON) flow/hdrcache/settings.tcl constraints/hdrcache.func.sdc

# flow_stage(log, script, level, more environment): run one stage, keep its log, show its end on failure
flow_stage = @mkdir -p $(dir $(1)) && echo "layout: $(3) $(notdir $(basename $(1)))" && \
	LEVEL=$(3) $(4) $(call router_run,$(2)) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

.PHONY: slice-floorplan slice-place slice-views top-floorplan top-place top-congestion \
	layout-place layout-check layout-pictures

slice-floorplan: $(SLICE_DIR)/2_3_pdn.odb
slice-place: $(SLICE_DIR)/3_place.odb
slice-views: $(SLICE_VIEWS)
top-floorplan: $(TOP_DIR)/2_3_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-congestion: $(TOP_DIR)/reports/4_1_groute.south_band.rpt
layout-place: slice-place slice-views top-place top-congestion

# The early sign-off run and the equivalence check take the placed levels
EARLY_INPUT_hdr_slice := $(SLICE_DIR)/3_place.def
EARLY_INPUT_hdrcache := $(TOP_DIR)/3_place.def
LAST_NETLIST_hdr_slice := $(SLICE_DIR)/3_place.v
LAST_NETLIST_hdrcache := $(TOP_DIR)/3_place.v

# Slice
$(SLICE_DIR)/2_1_floorplan.odb: $(SLICE_DIR)/synth/synth.v flow/hdr_slice/floorplan.tcl $(SLICE_FLOW)
	$(call flow_stage,$(SLICE_DIR)/logs/2_1_floorplan.log,flow/hdr_slice/floorplan.tcl,hdr_slice)

$(SLICE_DIR)/2_2_scan.odb: $(SLICE_DIR)/2_1_floorplan.odb flow/swap_scan.tcl
	$(call flow_stage,$(SLICE_DIR)/logs/2_2_scan.log,flow/swap_scan.tcl,hdr_slice)

$(SLICE_DIR)/2_3_pdn.odb: $(SLICE_DIR)/2_2_scan.odb flow/hdr_slice/pdn.tcl
	$(call flow_stage,$(SLICE_DIR)/logs/2_3_pdn.log,flow/hdr_slice/pdn.tcl,hdr_slice)

$(SLICE_DIR)/3_place.odb $(SLICE_DIR)/3_place.def $(SLICE_DIR)/3_place.v &: $(SLICE_DIR)/2_3_pdn.odb flow/hdr_slice/place.tcl
	$(call flow_stage,$(SLICE_DIR)/logs/3_place.log,flow/hdr_slice/place.tcl,hdr_slice)

# Each corner's view in a session of its own, so that the fast view keeps the
# fast clock-to-output
$(SLICE_DIR)/views/hdr_slice.lef $(SLICE_DIR)/views/hdr_slice_slow.lib &: $(SLICE_DIR)/3_place.odb flow/hdr_slice/views.tcl
	$(call flow_stage,$(SLICE_DIR)/logs/views_slow.log,flow/hdr_slice/views.tcl,hdr_slice,CORNER=slow)

$(SLICE_DIR)/views/hdr_slice_%.lib: $(SLICE_DIR)/3_place.odb flow/hdr_slice/views.tcl
	$(call flow_stage,$(SLICE_DIR)/logs/views_$*.log,flow/hdr_slice/views.tcl,hdr_slice,CORNER=$*)

# Top
$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/synth/synth.v $(SLICE_VIEWS) flow/hdrcache/floorplan.tcl $(TOP_FLOW)
	$(call flow_stage,$(TOP_DIR)/logs/2_1_floorplan.log,flow/hdrcache/floorplan.tcl,hdrcache)

$(TOP_DIR)/2_2_scan.odb: $(TOP_DIR)/2_1_floorplan.odb flow/swap_scan.tcl
	$(call flow_stage,$(TOP_DIR)/logs/2_2_scan.log,flow/swap_scan.tcl,hdrcache)

$(TOP_DIR)/2_3_pdn.odb: $(TOP_DIR)/2_2_scan.odb flow/hdrcache/pdn.tcl
	$(call flow_stage,$(TOP_DIR)/logs/2_3_pdn.log,flow/hdrcache/pdn.tcl,hdrcache)

$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.v &: $(TOP_DIR)/2_3_pdn.odb flow/hdrcache/place.tcl
	$(call flow_stage,$(TOP_DIR)/logs/3_place.log,flow/hdrcache/place.tcl,hdrcache)

$(TOP_DIR)/reports/4_1_groute.south_band.rpt: $(TOP_DIR)/3_place.odb flow/hdrcache/congestion.tcl
	$(call flow_stage,$(TOP_DIR)/logs/4_1_groute.log,flow/hdrcache/congestion.tcl,hdrcache)

# Floorplan and scan targets of the placed levels
layout-check: $(SLICE_DIR)/3_place.def $(TOP_DIR)/3_place.def
	LEVEL=hdr_slice $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl
	LEVEL=hdrcache $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# Pictures of the placed levels, drawn from DEF
doc/images/%_placed.png: build/%/3_place.def flow/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF=$< IMAGE=$@ $(OPENROAD) -exit -no_splash flow/picture.tcl

layout-pictures: doc/images/hdr_slice_placed.png doc/images/hdrcache_placed.png
