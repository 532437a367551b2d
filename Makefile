SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include mk/checks.mk

.DEFAULT_GOAL := flow

DESIGN_JSON ?= design.json
BUILD ?= build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB := $(BUILD)/lib/$(SRAM)_TT_1p8V_25C.lib

design = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(v if isinstance(v, str) else " ".join(v))' $(DESIGN_JSON) $(1))
TOP = $(call design,top)
RTL_FILES = $(call design,files)
RTL_INCLUDES = $(call design,inc)

FLOW_SETUP := flow/settings.tcl flow/common.tcl $(PNR_INPUTS)
CONSTRAINTS := constraints/common.tcl constraints/derates.tcl constraints/func.sdc constraints/shift.sdc

# the core clock's feed and trunk stages whose inverters are paralleled; logic checks read each group as one cell
PARALLEL_CLOCK_NETS := 'clock_feed_*_out' 'clock_trunk_*_out'

export FLOW_BUILD := $(BUILD)
export THREADS

# a stamp holds the sum of its inputs' content and changes only with it, so a stage reruns only when an input has changed
define stamp
@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) stage name, $(2) script, $(3) the variables that name its input and output
define pnr_stage
@echo "$(1): started"; SECONDS=0; \
  $(3) $(call PNR_RUN,$(2),$(LOGS)/$(1).log) || { tail -n 30 $(LOGS)/$(1).log; exit 1; }; \
  echo "$(1): done in $${SECONDS} s"
endef

.PHONY: flow synth floorplan pdn scan place groute place-check stitch stitch-check cts route eco final clean FORCE

flow: synth floorplan pdn scan place place-check stitch stitch-check cts groute route eco final gds

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb
stitch: $(BUILD)/5_stitch.odb
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/9_eco.odb
final: $(BUILD)/final.odb

# run-time copy of the SRAM view without the 0.04 ns pin limit that stops repair
$(STAMPS)/sram_lib: FORCE
	$(call stamp,$(SRAM_LIB_SOURCE))

$(SRAM_LIB): $(STAMPS)/sram_lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $(SRAM_LIB_SOURCE) > $@

$(STAMPS)/synth: $(SRAM_LIB) FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(SRAM_LIB) tools/synth.tcl flow/settings.tcl $(CONSTRAINTS),$(TOP) $(RTL_INCLUDES))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@echo "synth: started"; SECONDS=0; \
	  SYNTH_TOP="$(TOP)" SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	  SYNTH_OUT=$@ SYNTH_REPORTS=$(REPORTS) $(call SYNTHESIZE,$(LOGS)/synth.log) || { tail -n 30 $(LOGS)/synth.log; exit 1; }; \
	  echo "synth: done in $${SECONDS} s"

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(FLOW_SETUP) flow/floorplan.tcl,$(TOP))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call pnr_stage,floorplan,flow/floorplan.tcl,FLOW_TOP="$(TOP)" FLOW_NETLIST=$(BUILD)/1_synth.v FLOW_OUTPUT=$@ FLOW_FIGURES=$(REPORTS)/floorplan.json)

$(STAMPS)/pdn: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) flow/pdn.tcl)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(call pnr_stage,pdn,flow/pdn.tcl,FLOW_INPUT=$(BUILD)/2_floorplan.odb FLOW_OUTPUT=$@)

$(STAMPS)/scan: $(BUILD)/3_pdn.odb $(SRAM_LIB) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SETUP) $(CONSTRAINTS) flow/scan.tcl)

$(BUILD)/4_scan.odb: $(STAMPS)/scan
	$(call pnr_stage,scan,flow/scan.tcl,FLOW_INPUT=$(BUILD)/3_pdn.odb FLOW_OUTPUT=$@ FLOW_DEF=$(BUILD)/4_scan.def FLOW_FIGURES=$(REPORTS)/scan.json)

$(STAMPS)/place: $(BUILD)/4_scan.odb $(SRAM_LIB) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SETUP) $(CONSTRAINTS) flow/place.tcl)

$(BUILD)/5_place.odb: $(STAMPS)/place
	$(call pnr_stage,place,flow/place.tcl,FLOW_INPUT=$(BUILD)/4_scan.odb FLOW_OUTPUT=$@ FLOW_DEF=$(BUILD)/5_place.def FLOW_REPORTS=$(REPORTS))

place-check: $(BUILD)/5_place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --before-place $(BUILD)/4_scan.def $(BUILD)/5_place.def

# the chains are stitched by location once placed
$(STAMPS)/stitch: $(BUILD)/5_place.odb $(SRAM_LIB) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SETUP) $(CONSTRAINTS) flow/stitch.tcl)

$(BUILD)/5_stitch.odb: $(STAMPS)/stitch
	$(call pnr_stage,stitch,flow/stitch.tcl,FLOW_INPUT=$(BUILD)/5_place.odb FLOW_OUTPUT=$@ FLOW_DEF=$(BUILD)/5_stitch.def FLOW_NETLIST=$(BUILD)/5_stitch.v FLOW_REPORTS=$(REPORTS))

stitch-check: $(BUILD)/5_stitch.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --before-place $(BUILD)/4_scan.def $(BUILD)/5_stitch.def

$(STAMPS)/cts: $(BUILD)/5_stitch.odb $(SRAM_LIB) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SETUP) $(CONSTRAINTS) flow/cts.tcl flow/leaf_trees.tcl)

$(BUILD)/6_cts.odb: $(STAMPS)/cts
	$(call pnr_stage,cts,flow/cts.tcl,FLOW_INPUT=$(BUILD)/5_stitch.odb FLOW_OUTPUT=$@ FLOW_DEF=$(BUILD)/6_cts.def FLOW_REPORTS=$(REPORTS))

$(STAMPS)/groute: $(BUILD)/6_cts.odb $(SRAM_LIB) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SETUP) $(CONSTRAINTS) flow/groute.tcl)

$(BUILD)/7_groute.odb: $(STAMPS)/groute
	$(call pnr_stage,groute,flow/groute.tcl,FLOW_INPUT=$(BUILD)/6_cts.odb FLOW_OUTPUT=$@ FLOW_GUIDE=$(BUILD)/7_groute.guide FLOW_REPORTS=$(REPORTS))

$(STAMPS)/route: $(BUILD)/7_groute.odb $(SRAM_LIB) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(BUILD)/7_groute.guide $(FLOW_SETUP) $(CONSTRAINTS) flow/route.tcl)

$(BUILD)/8_route.odb: $(STAMPS)/route
	$(call pnr_stage,route,flow/route.tcl,FLOW_INPUT=$(BUILD)/7_groute.odb FLOW_GUIDE=$(BUILD)/7_groute.guide FLOW_OUTPUT=$@ FLOW_REPORTS=$(REPORTS))

$(STAMPS)/eco: $(BUILD)/8_route.odb $(SRAM_LIB) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SETUP) $(CONSTRAINTS) flow/eco.tcl)

$(BUILD)/9_eco.odb: $(STAMPS)/eco
	$(call pnr_stage,eco,flow/eco.tcl,FLOW_INPUT=$(BUILD)/8_route.odb FLOW_OUTPUT=$@ FLOW_REPORTS=$(REPORTS))

$(STAMPS)/final: $(BUILD)/9_eco.odb $(SRAM_LIB) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SETUP) $(CONSTRAINTS) flow/final.tcl)

$(BUILD)/final.odb: $(STAMPS)/final
	$(call pnr_stage,final,flow/final.tcl,FLOW_INPUT=$(BUILD)/9_eco.odb FLOW_OUTPUT=$@ FLOW_DEF=$(BUILD)/final.def FLOW_NETLIST=$(BUILD)/final.v FLOW_SPEF_PREFIX=$(BUILD)/final FLOW_REPORTS=$(REPORTS))

clean:
	rm -rf $(BUILD)

# checks of the project's own, read last because they use the names above
include tools/sim.mk
include tools/equiv.mk
include mk/clock.mk
include mk/views.mk
include mk/scan.mk
include mk/power.mk
include mk/timing.mk
include mk/correlation.mk
