# Tool calls

# Threads for every tool run, the top's layout on more, simulations single-threaded
THREADS := 4
TOP_THREADS := 8
SIM_THREADS := 1

export FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7

# Slow-corner Liberty of the three flavours, the SRAM macro last
SLOW_LIBS := $(foreach flavour,LVT RVT SLVT,\
	$(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(KIT)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(KIT)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
	$(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
	$(KIT)/lib/NLDM/fakeram7_64x256.lib

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1)
SYNTH_EFFORT := high
SYNTH_STAMP := $(SYNTH_VERSION) effort $(SYNTH_EFFORT)

# synth_run(level, constraints, sources, output folder, slice timing view or nothing)
synth_run = SYNTH_LEVEL=$(1) SYNTH_SDC=$(2) SYNTH_RTL="$(3)" SYNTH_OUT=$(4) SYNTH_SLICE_LIB="$(5)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) --run-record $(4)/run.json $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 \
	|| { tail -n 30 $(4)/synth.log; exit 1; }

# Lint of the RTL by the synthesis reader, with the models of kit cells and macros trusted
LINT_FLAGS := --rules chip --portable
lint_run = $(SYNTH) lint --top $(1) $(foreach model,$(2),--ours $(model)) $(LINT_FLAGS) $(3)

# Router: the layout flow runs OpenROAD's commands in it
ROUTER := laypnr
ROUTER_VERSION := $(shell $(ROUTER) -version 2>&1 | head -n 1)
router_run = $(ROUTER) -threads $(if $(2),$(2),$(THREADS)) -exit $(1)

# The router's own commands, which the layout scripts reach through their hooks
FLOW_HOOKS := tools/hooks.tcl

# Simulator
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>&1)
SIM_SCRIPT := tools/sim.sh
sim_run = SIM_WORK=$(1) SIM_THREADS=$(SIM_THREADS) bash $(SIM_SCRIPT)
SIM_FILES_COMMAND := $(SIM) sim --threads $(SIM_THREADS) -nospecify --seed 1 -f {files} --top {top}

# Equivalence check
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>&1)
EQUIV_SCRIPT := tools/equiv.sh

# equiv_run(level, netlist, synthesis folder, work folder, sources)
equiv_run = EQUIV_LEVEL=$(1) EQUIV_NETLIST=$(2) EQUIV_SYNTH=$(3) EQUIV_WORK=$(4) EQUIV_RTL="$(5)" \
	EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_THREADS=$(THREADS) bash $(EQUIV_SCRIPT)

# Versions that each stage's content stamp holds
TOOL_VERSIONS := $(SYNTH_VERSION) $(ROUTER_VERSION) $(SIM_VERSION) $(EQUIV_VERSION)
