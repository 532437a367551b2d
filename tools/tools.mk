# the four tools and their command lines; the rest of the project reaches them only through these variables

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

THREADS ?= 8

# synthesis: the script reads its inputs from the SYNTH_* variables of the environment
SYNTHESIZE = $(SYNTH_TOOL) --run-record $(1).json tools/synth.tcl > $(1) 2>&1

# place and route: $(1) is the stage script, $(2) the log; the hooks are read ahead of the stage
PNR_RUN = FLOW_SCRIPT=$(1) $(PNR_TOOL) -threads $(THREADS) -no_splash -no_init -exit tools/pnr_stage.tcl > $(2) 2>&1
PNR_INPUTS := tools/tools.mk tools/pnr_stage.tcl tools/pnr_hooks.tcl

# simulation of a file list with a testbench top
SIMULATE = $(SIM_TOOL) sim --top $(2) -f $(1)

# the same, also writing the switching activity of instance $(4) (a dotted path) as SAIF to $(3), from time $(5)
# in ticks of the bench's precision to the end of the run. Cell models are leaves, so the dump holds nets only
SIMULATE_ACTIVITY = $(call SIMULATE,$(1),$(2)) --activity $(3) --activity-scope $(4) --activity-from $(5)

# file list of a netlist run from X with the kit's functional cell models and no specify blocks: $(1) the
# netlist, $(2) the testbench, $(3) the list
WRITE_NETLIST_FILES = { echo "--timescale 1ns/1ps"; echo "-nospecify"; echo "$(CELL_DEFINES)"; \
  for file in $(CELL_MODELS) $(SRAM_MODEL); do echo "-v $$file"; done; echo "$(1)"; echo "$(2)"; } > $(3)

# equivalence: $(1) is the job file
EQUIVALENCE = $(EQUIV_TOOL) --config $(1)

tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: tool-versions
