# Project checks of the targets that sign-off does not measure

CHECK_PYTHON ?= python3
CHECK_TCL ?= tclsh
CHECK_OUT := build/checks
CHECK_LEVELS := hdr_slice hdrcache
CHECK_SIGNOFF := build/signoff
CHECK_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

# The router and the simulator, as tools/tools.mk gives them
CHECK_ROUTER = $(call router_run,{script})
CHECK_SIM = $(SIM_FILES_COMMAND)

# Cell, macro and block views
CHECK_CELL_LEFS := $(foreach flavour,R L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(CHECK_LEF_DIR)/fakeram7_64x256.lef
CHECK_LEFS_hdr_slice := $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef $(CHECK_CELL_LEFS)
CHECK_LEFS_hdrcache := $(CHECK_LEFS_hdr_slice) build/hdr_slice/views/hdr_slice.lef
CHECK_LIBS_hdr_slice :=
CHECK_LIBS_hdrcache := --lib SS=build/hdr_slice/views/hdr_slice_slow.lib --lib FF=build/hdr_slice/views/hdr_slice_fast.lib
cell_options = $(foreach file,$(CHECK_CELL_LEFS),--lef $(file)) --block hdr_slice

# Layout and netlist of each level: the routed one once there is one, else the placed one
CHECK_LAYOUT_hdr_slice ?= $(firstword $(wildcard build/hdr_slice/final.def) build/hdr_slice/3_place.def)
CHECK_LAYOUT_hdrcache ?= $(firstword $(wildcard build/hdrcache/final.def) build/hdrcache/3_place.def)
CHECK_NETLIST_hdr_slice ?= $(firstword $(wildcard build/hdr_slice/final.v) build/hdr_slice/3_place.v)
CHECK_NETLIST_hdrcache ?= $(firstword $(wildcard build/hdrcache/final.v) build/hdrcache/3_place.v)

# Routed A0 levels as sign-off read them, with its parasitics and final netlists
CHECK_ROUTED_hdr_slice ?= build/hdr_slice/final.def
CHECK_ROUTED_hdrcache ?= build/hdrcache/final.def
signoff_spefs = $(foreach corner,SS FF,--$(2)spef $(corner)=$(CHECK_SIGNOFF)/$(1)/parasitics/$(corner).spef)
CHECK_FLAT := --slice-netlist $(CHECK_SIGNOFF)/hdr_slice/layout/final.v \
	--top-netlist $(CHECK_SIGNOFF)/hdrcache/layout/final.v \
	$(call signoff_spefs,hdr_slice,slice-) $(call signoff_spefs,hdrcache,top-) --top hdrcache

# expect_failure(command, pattern): the command must fail, on a FAIL line that matches the pattern
define expect_failure
	@status=0; $(1) > $(CHECK_OUT)/cases/$@.log 2>&1 || status=$$?; cat $(CHECK_OUT)/cases/$@.log; \
	if [ $$status -eq 0 ]; then echo "$@: the check passed a bad input"; exit 1; fi; \
	if ! grep -Eq 'FAIL: $(2)' $(CHECK_OUT)/cases/$@.log; then echo "$@: the check failed for another reason"; exit 1; fi; \
	echo "$@: failed as expected"
endef

.PHONY: checks checks-layout checks-routed checks-bad \
	$(foreach level,$(CHECK_LEVELS),check-slvt-$(level) check-hold-buffers-$(level) check-b0-exposure-$(level)) \
	check-clock-tree flat-timing check-ir-share four-state-rtl four-state-synth four-state-layout \
	scan-shift $(addprefix scan-shift-,$(CHECK_LEVELS)) \
	check-slvt-bad check-hold-buffers-bad check-b0-exposure-bad check-clock-tree-bad flat-timing-bad \
	check-ir-share-bad four-state-bad scan-shift-bad floorplan-check-bad

checks: checks-layout checks-routed
checks-layout: $(foreach level,$(CHECK_LEVELS),check-slvt-$(level) check-hold-buffers-$(level)) \
	four-state-rtl four-state-synth four-state-layout scan-shift
checks-routed: $(foreach level,$(CHECK_LEVELS),check-b0-exposure-$(level)) check-clock-tree flat-timing check-ir-share
checks-bad: check-slvt-bad check-hold-buffers-bad check-b0-exposure-bad check-clock-tree-bad flat-timing-bad \
	check-ir-share-bad four-state-bad scan-shift-bad floorplan-check-bad

# SLVT share and hold buffers of each level
$(addprefix check-slvt-,$(CHECK_LEVELS)): check-slvt-%:
	$(CHECK_PYTHON) scripts/check_slvt --level $* $(cell_options) $(CHECK_LAYOUT_$*)

$(addprefix check-hold-buffers-,$(CHECK_LEVELS)): check-hold-buffers-%:
	$(CHECK_PYTHON) scripts/check_hold_buffers --level $* $(cell_options) --limit 7 --aim 5 $(CHECK_LAYOUT_$*)

# B0 exposure of each routed A0 level, in both modes
$(addprefix check-b0-exposure-,$(CHECK_LEVELS)): check-b0-exposure-%:
	$(CHECK_PYTHON) scripts/check_b0_exposure --level $* --design $(CHECK_ROUTED_$*) \
		$(foreach file,$(CHECK_LEFS_$*),--lef $(file)) $(CHECK_LIBS_$*) $(call signoff_spefs,$*,) \
		--sdc func=constraints/$*.func.sdc --sdc shift=constraints/$*.shift.sdc \
		--router '$(CHECK_ROUTER)' --work $(CHECK_OUT)/$*/b0_exposure

# Flat clock tree and timing of both levels
check-clock-tree:
	$(CHECK_PYTHON) scripts/check_clock_tree $(CHECK_FLAT) --sdc constraints/hdrcache.func.sdc \
		--router '$(CHECK_ROUTER)' --work $(CHECK_OUT)/flat/clock_tree

flat-timing:
	$(CHECK_PYTHON) scripts/flat_timing $(CHECK_FLAT) \
		--sdc func=constraints/hdrcache.func.sdc --sdc shift=constraints/hdrcache.shift.sdc \
		--slice-report $(CHECK_SIGNOFF)/hdr_slice/report.json --top-report $(CHECK_SIGNOFF)/hdrcache/report.json \
		--router '$(CHECK_ROUTER)' --work $(CHECK_OUT)/flat/timing

# IR-drop shares from both levels' sign-off reports
check-ir-share:
	$(CHECK_PYTHON) scripts/check_ir_share --slice $(CHECK_SIGNOFF)/hdr_slice/report.json \
		--top $(CHECK_SIGNOFF)/hdrcache/report.json

# Four-state simulation of the RTL and of both levels' netlists
CHECK_NETLIST_MODELS := --kit-models --model rtl/macro/fakeram7_64x256.sv

# The design description may leave out the models of the SRAM and the clock-gate cell that the RTL
# instantiates, so every model in rtl/macro that it does not list is added.
CHECK_RTL_MODELS := $(foreach model,$(filter-out $(DESIGN_RTL),$(wildcard rtl/macro/*.sv)),--model $(model))

# Each run starts from power-up with the shortest resets that the integration notes allow (the
# testbench's defaults), once in each phase of axi_clken
FOUR_STATE_CASES := --case +clken_phase=0 --case +clken_phase=1

four-state-rtl:
	$(call need,$(DESIGN_RTL),design.json)
	$(CHECK_PYTHON) scripts/four_state_sim --label rtl --sim '$(CHECK_SIM)' --work $(CHECK_OUT)/four_state/rtl \
		$(FOUR_STATE_CASES) $(CHECK_RTL_MODELS) $(DESIGN_RTL)

four-state-synth:
	$(CHECK_PYTHON) scripts/four_state_sim --label synth --sim '$(CHECK_SIM)' --work $(CHECK_OUT)/four_state/synth \
		$(FOUR_STATE_CASES) $(CHECK_NETLIST_MODELS) $(TOP_SYNTH)/synth.v $(SLICE_SYNTH)/synth.v

four-state-layout:
	$(CHECK_PYTHON) scripts/four_state_sim --label layout --sim '$(CHECK_SIM)' --work $(CHECK_OUT)/four_state/layout \
		$(FOUR_STATE_CASES) $(CHECK_NETLIST_MODELS) $(CHECK_NETLIST_hdrcache) $(CHECK_NETLIST_hdr_slice)

# Scan shift of each level's netlist. The top takes the slice's netlist for its eight slices, so its
# chains 0 to 3 run through them.
CHECK_SCAN = $(CHECK_TCL) scripts/scan_shift_sim --kit-models --models rtl/macro/fakeram7_64x256.sv --sim '$(CHECK_SIM)'

scan-shift: $(addprefix scan-shift-,$(CHECK_LEVELS))

scan-shift-hdr_slice:
	$(CHECK_SCAN) --top hdr_slice --netlist $(CHECK_NETLIST_hdr_slice) --work $(CHECK_OUT)/scan_shift/hdr_slice

scan-shift-hdrcache:
	$(CHECK_SCAN) --top hdrcache --netlist $(CHECK_NETLIST_hdrcache) --netlist $(CHECK_NETLIST_hdr_slice) \
		--work $(CHECK_OUT)/scan_shift/hdrcache

# Bad inputs, each of which its check must fail
$(CHECK_OUT)/cases:
	@mkdir -p $@

check-slvt-bad: | $(CHECK_OUT)/cases
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_slvt --level slvt_heavy $(cell_options) \
		tests/cases/slvt_heavy.v,SLVT 50)

check-hold-buffers-bad: | $(CHECK_OUT)/cases
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_hold_buffers --level hold_heavy $(cell_options) \
		tests/cases/hold_heavy.def,hold buffers 24)

check-b0-exposure-bad: | $(CHECK_OUT)/cases
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_b0_exposure --level b0_exposed \
		--design tests/cases/b0_exposed.v --sdc func=tests/cases/b0_exposed.sdc \
		--spef SS=tests/cases/b0_exposed.spef --spef FF=tests/cases/b0_exposed.spef \
		--router '$(CHECK_ROUTER)' --work $(CHECK_OUT)/cases/b0_exposed,B0 exposure)

CHECK_SKEWED := --slice-netlist tests/cases/skew_slice.v --top-netlist tests/cases/skew_top.v --top skew_top \
	--slice-spef SS=tests/cases/skew_slice.spef --slice-spef FF=tests/cases/skew_slice.spef \
	--top-spef SS=tests/cases/skew_top.spef --top-spef FF=tests/cases/skew_top.spef

check-clock-tree-bad: | $(CHECK_OUT)/cases
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_clock_tree $(CHECK_SKEWED) --sdc tests/cases/skew.sdc \
		--router '$(CHECK_ROUTER)' --work $(CHECK_OUT)/cases/skew_clock_tree,SS skew)

flat-timing-bad: | $(CHECK_OUT)/cases
	$(call expect_failure,$(CHECK_PYTHON) scripts/flat_timing $(CHECK_SKEWED) --sdc func=tests/cases/skew.sdc \
		--slice-report tests/cases/skew_slice.report.json --top-report tests/cases/skew_top.report.json \
		--router '$(CHECK_ROUTER)' --work $(CHECK_OUT)/cases/skew_flat_timing,func SS hold)

check-ir-share-bad: | $(CHECK_OUT)/cases
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_ir_share --slice tests/cases/ir_share_bad_slice.json \
		--top tests/cases/ir_share_bad_top.json,top VDD)

four-state-bad: | $(CHECK_OUT)/cases
	$(CHECK_PYTHON) tests/cases/unreset_top.py rtl/top/hdrcache.sv $(CHECK_OUT)/cases/unreset_top.sv
	$(call expect_failure,$(CHECK_PYTHON) scripts/four_state_sim --label unreset --sim '$(CHECK_SIM)' \
		--work $(CHECK_OUT)/cases/four_state $(CHECK_OUT)/cases/unreset_top.sv,[0-9]+ unknown values)

scan-shift-bad: | $(CHECK_OUT)/cases
	$(CHECK_PYTHON) tests/cases/cut_chain.py $(CHECK_NETLIST_hdr_slice) $(CHECK_OUT)/cases/cut_chain_slice.v
	$(call expect_failure,$(CHECK_SCAN) --top hdr_slice --netlist $(CHECK_OUT)/cases/cut_chain_slice.v \
		--work $(CHECK_OUT)/cases/cut_chain,[0-9]+ of 4 chains did not shift)

# The floorplan and scan check on a slice with a bank turned the wrong way, a pin off its edge and no chains
floorplan-check-bad: | $(CHECK_OUT)/cases
	$(call expect_failure,LEVEL=hdr_slice DEF=tests/cases/floorplan_bad_slice.def $(OPENROAD) -exit -no_splash \
		scripts/check_floorplan.tcl,bank 1 is R0)
