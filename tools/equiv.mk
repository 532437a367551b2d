EQUIV_NETLIST ?= build/flow/5_stitch.v
EQUIV_BUILD ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 900

# the checker refuses paths through a link and inputs in its own folder, so it runs in the resolved
# folder and every input lies one level below it
EQUIV_WORK = $(shell realpath -m $(EQUIV_BUILD))

EQUIV_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_SRAM_LIB := $(EQUIV_BUILD)/lib/$(notdir $(SRAM_LIB))
EQUIV_SCAN_ENABLE := scan_en
EQUIV_SCAN_OUT := scan_out
EQUIV_CLOCKS = $(shell python3 -c 'import json, sys; print(", ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))

EQUIV_REFERENCE := $(EQUIV_BUILD)/reference/ref.v
EQUIV_STAGED := $(EQUIV_BUILD)/synth/1_synth.v

.PHONY: equiv equiv-fault

# run-time SRAM view, the same copy as the flow's, because the synthesis settings read it below FLOW_BUILD
$(EQUIV_SRAM_LIB): $(SRAM_LIB_SOURCE)
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# synthesis again, to keep its inner stages as hints; the script only lacks a variable for -stages, so
# synthesize is wrapped for this run and the netlist is the same as the flow's
$(EQUIV_STAGED): $(DESIGN_JSON) $(RTL_FILES) $(EQUIV_SRAM_LIB) tools/synth.tcl flow/settings.tcl $(CONSTRAINTS)
	@rm -rf $(EQUIV_BUILD)/stages $(dir $@)
	@mkdir -p $(dir $@)reports
	@echo "equiv synth: started"; SECONDS=0; \
	  FLOW_BUILD=$(EQUIV_BUILD) THREADS=$(EQUIV_THREADS) \
	  SYNTH_TOP="$(TOP)" SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	  SYNTH_OUT=$@ SYNTH_REPORTS=$(dir $@)reports \
	  $(SYNTH_TOOL) --run-record $(dir $@)synth.log.json -e \
	    'rename synthesize synthesize_flow' \
	    'proc synthesize {args} { synthesize_flow {*}$$args -stages $(EQUIV_WORK)/stages }' \
	    'source tools/synth.tcl' > $(dir $@)synth.log 2>&1 || { tail -n 30 $(dir $@)synth.log; exit 1; }; \
	  test -s $(EQUIV_BUILD)/stages/hints.lec || { echo "equiv synth: no stages written"; exit 1; }; \
	  echo "equiv synth: done in $${SECONDS} s"

# the RTL leaves the scan outputs tied low, so they are left out of both designs
$(EQUIV_REFERENCE): $(DESIGN_JSON) $(RTL_FILES) $(EQUIV_SRAM_LIB)
	@mkdir -p $(dir $@)
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(EQUIV_CELL_LIB) --lib $(EQUIV_SRAM_LIB) $(addprefix -I ,$(RTL_INCLUDES)) \
	  --remove-port $(EQUIV_SCAN_OUT) --findings $@.findings -o $@ $(RTL_FILES) > $@.log 2>&1 || { cat $@.log; exit 1; }

EQUIV_INPUTS := $(EQUIV_REFERENCE) $(EQUIV_STAGED) $(EQUIV_SRAM_LIB) tools/equiv_job.yaml

# $(1) run name, $(2) netlist; the line of $(1).result is written whatever the end. The checker refuses a net
# with several drivers, so the core clock's paralleled feed and trunk inverters are read as one cell each
define equiv_check
rm -rf $(EQUIV_WORK)/$(1) $(EQUIV_WORK)/$(1).*; mkdir -p $(EQUIV_WORK)/$(1); \
  refuse() { echo "NOT_RUN, $$1: $(2)" | tee $(EQUIV_WORK)/$(1).result; exit 1; }; \
  test -f $(2) || refuse "no netlist"; \
  perl -0777 -pe 's{^(module\s+\S+\s*\()([^;]*?)\);}{$$1 . join(",", grep { !/^\s*$(EQUIV_SCAN_OUT)\s*$$/ } split /,/, $$2) . ");"}me; \
    s{^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?$(EQUIV_SCAN_OUT);)}{$$1wire$$2}m' $(2) > $(EQUIV_WORK)/$(1).unfolded.v; \
  python3 scripts/fold_parallel_drivers.py $(EQUIV_WORK)/$(1).unfolded.v $(EQUIV_WORK)/$(1)/netlist.v \
    --nets $(PARALLEL_CLOCK_NETS) || refuse "parallel drivers that are not copies"; \
  ! grep -q -E '^\s*output\b.*\b$(EQUIV_SCAN_OUT)\b' $(EQUIV_WORK)/$(1)/netlist.v || refuse "$(EQUIV_SCAN_OUT) still an output"; \
  sed -e 's|@RUN@|$(1)|g' -e 's|@TOP@|$(TOP)|g' -e 's|@CELL_LIB@|$(EQUIV_CELL_LIB)|' \
    -e 's|@SRAM_LIB@|lib/$(notdir $(EQUIV_SRAM_LIB))|' -e 's|@CLOCKS@|$(EQUIV_CLOCKS)|' \
    -e 's|@SCAN_ENABLE@|$(EQUIV_SCAN_ENABLE)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
    tools/equiv_job.yaml > $(EQUIV_WORK)/$(1).yaml; \
  ! grep -n '@[A-Z_]*@' $(EQUIV_WORK)/$(1).yaml || refuse "job template not filled"; \
  echo "equiv $(1): started on $(2)"; cd $(EQUIV_WORK); SECONDS=0; status=0; \
  timeout $$(( $(EQUIV_WALL) + 120 )) $(call EQUIVALENCE,$(1).yaml) > $(1).log 2>&1 || status=$$?; \
  verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(1).json 2>/dev/null || echo NO_REPORT); \
  echo "$$verdict, exit $$status after $$SECONDS s: $(2) against the RTL of $(TOP)" | tee $(1).result; \
  test "$$status" = 0 && test "$$verdict" = EQUIVALENT || { tail -n 20 $(1).log; exit 1; }
endef

equiv: $(EQUIV_INPUTS)
	@$(call equiv_check,check,$(EQUIV_NETLIST))

# the same check on a copy with one AND gate turned into an OR, which must end as not equivalent
EQUIV_FAULT_CELL := sky130_fd_sc_hd__and2_1
EQUIV_FAULT_INTO := sky130_fd_sc_hd__or2_1

equiv-fault: $(EQUIV_INPUTS)
	@mkdir -p $(EQUIV_BUILD)
	sed '0,/^ *$(EQUIV_FAULT_CELL) /s// $(EQUIV_FAULT_INTO) /' $(EQUIV_NETLIST) > $(EQUIV_BUILD)/fault_netlist.v
	@! cmp -s $(EQUIV_NETLIST) $(EQUIV_BUILD)/fault_netlist.v || { echo "equiv-fault: no $(EQUIV_FAULT_CELL) to change"; exit 1; }
	@grep -m 1 '^ *$(EQUIV_FAULT_INTO) ' $(EQUIV_BUILD)/fault_netlist.v
	@if ( $(call equiv_check,fault,$(EQUIV_BUILD)/fault_netlist.v) ); then \
	  echo "equiv-fault: the changed netlist passed"; exit 1; fi
	@grep -q '^NOT-EQUIVALENT, exit 1 ' $(EQUIV_WORK)/fault.result || { echo "equiv-fault: not a clean failure"; exit 1; }
	@echo "equiv-fault: the changed netlist failed as it must"
