# Phecda-HdrCache build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

BUILD := build
SIGNOFF := signoff run -j $(THREADS)

# Sources, as the design descriptions list them; the SRAM model is for simulation only
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)["files"]))' $(1) 2>/dev/null)
DESIGN_RTL := $(call json_files,design.json)
BENCH_FILES := $(call json_files,design.json,["bench"])
TOP_RTL := $(filter-out rtl/macro/%,$(DESIGN_RTL))
SLICE_RTL := $(filter-out rtl/macro/%,$(call json_files,designs/hdr_slice.json))

# The top is built with the slice as a black box, so of the slice it reads only the ports
TOP_SYNTH_RTL := $(filter-out $(filter-out rtl/slice/hdr_slice.sv,$(filter rtl/slice/%,$(TOP_RTL))),$(TOP_RTL))

# need(list, what): stop a recipe whose sources are missing
need = @test -n "$(strip $(1))" || { echo "$(2) lists no sources"; exit 1; }

# stamp(file, inputs, settings): rewrite the file only when the contents of the inputs or the settings change,
# so that a stage is redone for a change of content and not of date
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

FORCE:

.PHONY: all lint sim model synth synth-slice synth-top eq eq-slice eq-top eq-slice-b0 \
	signoff-early signoff-early-slice signoff-early-top signoff signoff-slice signoff-top power-sources \
	ci ci-checks signoff-routed signoff-routed-slice signoff-routed-top progress-probe clean

all: synth eq

# Lint
lint:
	$(call need,$(TOP_RTL),design.json)
	$(call lint_run,hdrcache,$(wildcard rtl/macro/*.sv),$(TOP_RTL))

# Testbench in the simulator, every run that design.json lists
sim: $(BUILD)/sim/pass

$(BUILD)/sim/inputs.sha: FORCE
	$(call need,$(BENCH_FILES),the bench in design.json)
	$(call stamp,$@,design.json $(DESIGN_RTL) $(BENCH_FILES) $(SIM_SCRIPT),$(SIM_VERSION))

$(BUILD)/sim/pass: $(BUILD)/sim/inputs.sha
	@rm -f $@
	@$(call sim_run,$(BUILD)/sim)
	@touch $@

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# Synthesis
SLICE_SYNTH := $(BUILD)/hdr_slice/synth
TOP_SYNTH := $(BUILD)/hdrcache/synth

# The top takes the slice as a black box. Name a timing view of the placed slice here to time the top's paths
# into it; without one, synthesis guesses the slice's pin times.
TOP_SLICE_VIEW ?=

synth: synth-slice synth-top
synth-slice: $(SLICE_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v

$(SLICE_SYNTH)/inputs.sha: FORCE
	$(call need,$(SLICE_RTL),designs/hdr_slice.json)
	$(call stamp,$@,$(SLICE_RTL) constraints/hdr_slice.func.sdc constraints/common.sdc /opt/signoff/sdc.tcl \
		$(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_STAMP))

$(SLICE_SYNTH)/synth.v: $(SLICE_SYNTH)/inputs.sha
	@echo "synthesis: hdr_slice"
	@rm -f $@
	@$(call synth_run,hdr_slice,constraints/hdr_slice.func.sdc,$(SLICE_RTL),$(SLICE_SYNTH),)
	@cat $(SLICE_SYNTH)/summary.txt

$(TOP_SYNTH)/inputs.sha: FORCE
	$(call need,$(TOP_RTL),design.json)
	$(call stamp,$@,$(TOP_SYNTH_RTL) $(TOP_SLICE_VIEW) constraints/hdrcache.func.sdc constraints/common.sdc /opt/signoff/sdc.tcl \
		$(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_STAMP))

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sha
	@echo "synthesis: hdrcache"
	@rm -f $@
	@$(call synth_run,hdrcache,constraints/hdrcache.func.sdc,$(TOP_SYNTH_RTL),$(TOP_SYNTH),$(TOP_SLICE_VIEW))
	@cat $(TOP_SYNTH)/summary.txt

# Equivalence of each level's last netlist with its RTL; the layout names its newer netlists in LAST_NETLIST_<level>
LAST_NETLIST_hdr_slice ?= $(SLICE_SYNTH)/synth.v
LAST_NETLIST_hdrcache ?= $(TOP_SYNTH)/synth.v

eq: eq-slice eq-top
eq-slice: $(BUILD)/hdr_slice/eq/pass
eq-top: $(BUILD)/hdrcache/eq/pass

$(BUILD)/hdr_slice/eq/inputs.sha: $(LAST_NETLIST_hdr_slice) FORCE
	$(call stamp,$@,$(LAST_NETLIST_hdr_slice) $(SLICE_RTL) $(EQUIV_SCRIPT) tools/tools.mk,$(EQUIV_VERSION) $(SYNTH_VERSION))

$(BUILD)/hdr_slice/eq/pass: $(BUILD)/hdr_slice/eq/inputs.sha
	@rm -f $@
	@$(call equiv_run,hdr_slice,$(LAST_NETLIST_hdr_slice),$(SLICE_SYNTH),$(BUILD)/hdr_slice/eq/work,$(SLICE_RTL))
	@touch $@

$(BUILD)/hdrcache/eq/inputs.sha: $(LAST_NETLIST_hdrcache) FORCE
	$(call stamp,$@,$(LAST_NETLIST_hdrcache) $(TOP_SYNTH_RTL) $(EQUIV_SCRIPT) tools/tools.mk,$(EQUIV_VERSION) $(SYNTH_VERSION))

$(BUILD)/hdrcache/eq/pass: $(BUILD)/hdrcache/eq/inputs.sha
	@rm -f $@
	@$(call equiv_run,hdrcache,$(LAST_NETLIST_hdrcache),$(TOP_SYNTH),$(BUILD)/hdrcache/eq/work,$(TOP_SYNTH_RTL))
	@touch $@

# Equivalence of the slice's B0 netlist with the RTL
eq-slice-b0: $(BUILD)/hdr_slice/b0/eq/pass

$(BUILD)/hdr_slice/b0/eq/inputs.sha: $(SLICE_DIR)/b0/final.v FORCE
	$(call stamp,$@,$(SLICE_DIR)/b0/final.v $(SLICE_RTL) $(EQUIV_SCRIPT) tools/tools.mk,$(EQUIV_VERSION) $(SYNTH_VERSION))

$(BUILD)/hdr_slice/b0/eq/pass: $(BUILD)/hdr_slice/b0/eq/inputs.sha
	@rm -f $@
	@$(call equiv_run,hdr_slice,$(SLICE_DIR)/b0/final.v,$(SLICE_SYNTH),$(BUILD)/hdr_slice/b0/eq/work,$(SLICE_RTL))
	@touch $@

# Constraints and taps before routing, on the placed DEF where the layout names one, else on the netlist
EARLY_INPUT_hdr_slice ?= $(SLICE_SYNTH)/synth.v
EARLY_INPUT_hdrcache ?= $(TOP_SYNTH)/synth.v

signoff-early: signoff-early-slice signoff-early-top

signoff-early-slice: $(EARLY_INPUT_hdr_slice)
	$(SIGNOFF) signoff/hdr_slice.toml --early $< --out $(BUILD)/signoff/hdr_slice.early

signoff-early-top: $(EARLY_INPUT_hdrcache)
	$(SIGNOFF) signoff/hdrcache.toml --early $< --out $(BUILD)/signoff/hdrcache.early

# Feed points for static IR drop, from the top's power grid. The files are
# committed, because the sign-off configuration includes them.
power-sources: signoff/hdr_slice.power.toml signoff/hdrcache.power.toml

signoff/%.power.toml: $(TOP_DIR)/3_place.def scripts/power_sources.tcl
	LEVEL=$* DEF=$< OUT=$@ $(OPENROAD) -exit -no_splash scripts/power_sources.tcl

# Whole sign-off of every level from GDS, the slice before the top, then the
# project's own checks on the routed levels
signoff: signoff-slice signoff-top checks

signoff-slice: slice-final slice-views slice-gds power-sources
	$(SIGNOFF) signoff/hdr_slice.toml --record --out $(BUILD)/signoff/hdr_slice

signoff-top: signoff-slice layout-final
	$(SIGNOFF) signoff/hdrcache.toml --record --out $(BUILD)/signoff/hdrcache

# Routed levels in CI: placement, macros, supplies, routing and slack by the
# sign-off command, on each level that the layout routed. The early run has
# already judged the constraints on the placed level.
ROUTED_CHECKS := placement,macros,grid,routing,parasitics,slack

signoff-routed: signoff-routed-slice $(if $(filter cts,$(TOP_REACH)),,signoff-routed-top)

signoff-routed-slice: $(SLICE_DIR)/final.def
	$(SIGNOFF) signoff/hdr_slice.toml --only $(ROUTED_CHECKS) --out $(BUILD)/signoff/hdr_slice.routed

signoff-routed-top: $(TOP_DIR)/final.def
	$(SIGNOFF) signoff/hdrcache.toml --only $(ROUTED_CHECKS) --out $(BUILD)/signoff/hdrcache.routed

# Continuous integration. The bench, its mutants and the lock run beside the
# build chain, and every step of the chain runs even after one fails.
CHECK_GOAL ?= layout-check
CI_STEPS := progress-probe synth $(LAYOUT_GOAL) signoff-early signoff-routed eq $(CHECK_GOAL) checks-bad checks-layout

ci:
	@mkdir -p $(BUILD)/ci
	@echo "ci: bench, coverage, mutants and lock, in $(BUILD)/ci/ci-checks.log"
	@$(MAKE) --no-print-directory ci-checks > $(BUILD)/ci/ci-checks.log 2>&1 & checks=$$!; \
	failed=""; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait $$checks || failed="$$failed ci-checks"; \
	echo "ci: ci-checks"; cat $(BUILD)/ci/ci-checks.log; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: passed"

# The function checks of both levels, with coverage
ci-checks:
	$(SIGNOFF) signoff/hdr_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/hdr_slice.ci
	$(SIGNOFF) signoff/hdrcache.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/hdrcache.ci

# Slice progress under bank traffic: a fill beat and a commit line under READs of their bank in every
# cycle, and every line beat's wait from the slice pins to its bank write under random traffic
PROGRESS_CASES := fill commit random
progress-probe:
	@mkdir -p $(BUILD)/progress
	@{ echo +define+PROGRESS_INTERNALS; ls rtl/macro/*.sv $(SLICE_RTL) tests/progress_tb.sv; } > $(BUILD)/progress/files.f
	@failed=""; for case in $(PROGRESS_CASES); do \
		echo "progress-probe: case $$case"; \
		$(subst {top},progress_tb,$(subst {files},$(BUILD)/progress/files.f,$(SIM_FILES_COMMAND))) +case=$$case \
			> $(BUILD)/progress/$$case.log 2>&1 || failed="$$failed $$case"; \
		grep -q '^BENCH PASS' $(BUILD)/progress/$$case.log || failed="$$failed $$case"; \
		grep -E '^progress_tb|ERROR' $(BUILD)/progress/$$case.log; \
	done; \
	if [ -n "$$failed" ]; then echo "progress-probe: failed:$$failed"; exit 1; fi; echo "progress-probe: passed"

clean:
	rm -rf $(BUILD)/*
