# power of the routed netlist at the typical corner, on switching activity simulated from the power workloads

POWER_NETLIST ?= $(BUILD)/final.v
POWER_DB ?= $(BUILD)/final.odb
POWER_SPEF ?= $(BUILD)/final_nom.spef
POWER_CELL_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_SRAM_LIB ?= $(SRAM_LIB)
POWER_RUN ?= $(BUILD)/power
POWER_REPORTS ?= $(REPORTS)/power
POWER_SIM_TIMEOUT ?= 900
POWER_SIM_THREADS ?= 1
POWER_THREADS ?= 1

# the set-up ends near 9 us and every workload has settled by 25 us
POWER_FROM_NS ?= 25000
POWER_WINDOW_NS ?= 50000

# one gate a channel and one for the merge and output region
POWER_GATES := 9

# workloads, each run once with the regional gates working and once with every gate held open
POWER_WORKLOADS := full half idle unmarked dark off
power_args_full :=
power_args_half := +enabled=55
power_args_idle := +stop_ns=15000
power_args_unmarked := +stop_ns=15000 +quiet=0
power_args_dark := +load=0
power_args_off := +disable_ns=15000

POWER_OPEN := $(addsuffix _open,$(POWER_WORKLOADS))
POWER_CASES := $(POWER_WORKLOADS) $(POWER_OPEN)
POWER_BENCH := tb/tb_power.sv

.PHONY: power

power: $(POWER_REPORTS)/power.json

# the design side and the layout side are stamped apart, so that a new extraction reruns no simulation
POWER_DESIGN_INPUTS = $(POWER_NETLIST) $(POWER_BENCH) $(CELL_MODELS) $(SRAM_MODEL) scripts/hold_gates_open.py \
  tools/tools.mk tools/sim.mk
POWER_DESIGN_SETTINGS = $(POWER_FROM_NS) $(POWER_WINDOW_NS) \
  $(foreach workload,$(POWER_WORKLOADS),$(workload):$(power_args_$(workload)))
POWER_LAYOUT_INPUTS = $(POWER_DB) $(POWER_SPEF) $(POWER_CELL_LIB) $(POWER_SRAM_LIB) $(CONSTRAINTS) $(FLOW_SETUP) \
  scripts/power.tcl

$(STAMPS)/power_design: FORCE
	$(call stamp,$(POWER_DESIGN_INPUTS),$(POWER_DESIGN_SETTINGS))

$(STAMPS)/power_layout: $(POWER_SRAM_LIB) FORCE
	$(call stamp,$(POWER_LAYOUT_INPUTS))

# the flow may rewrite its netlist during the run, so the simulations read a copy
$(POWER_RUN)/netlist.v: $(STAMPS)/power_design
	@mkdir -p $(dir $@)
	cp $(POWER_NETLIST) $@

$(POWER_RUN)/netlist_open.v: $(POWER_RUN)/netlist.v
	python3 scripts/hold_gates_open.py --netlist $< --out $@ --gates $(POWER_GATES)

$(POWER_RUN)/files.f: $(POWER_RUN)/netlist.v
	$(call WRITE_NETLIST_FILES,$<,$(POWER_BENCH),$@)

$(POWER_RUN)/files_open.f: $(POWER_RUN)/netlist_open.v
	$(call WRITE_NETLIST_FILES,$<,$(POWER_BENCH),$@)

# the bench reports the gate shares of the window and checks its own counters. The dump starts with the window
define power_simulation
@echo "power $*: simulation started"; SECONDS=0; status=0; \
  timeout $(POWER_SIM_TIMEOUT) $(call SIMULATE_ACTIVITY,$<,tb_power,$@.part,tb_power.dut,$$(($(POWER_FROM_NS) * 1000))) \
    $(SIM_OPTIONS) +window_from_ns=$(POWER_FROM_NS) +window_ns=$(POWER_WINDOW_NS) $(power_args_$(patsubst %_open,%,$*)) \
    > $(POWER_RUN)/$*.log 2>&1 || status=$$?; \
  echo "POWER simulation $${SECONDS} s, exit $$status" >> $(POWER_RUN)/$*.log; \
  grep -E '^POWER (ERROR|FAIL|PASS|simulation)' $(POWER_RUN)/$*.log | head -n 20 || true; \
  test $$status -eq 0 && grep -q '^POWER PASS' $(POWER_RUN)/$*.log && test -s $@.part
@mv $@.part $@
endef

$(POWER_WORKLOADS:%=$(POWER_RUN)/%.saif): $(POWER_RUN)/%.saif: $(POWER_RUN)/files.f $(STAMPS)/power_design
	$(power_simulation)

$(POWER_OPEN:%=$(POWER_RUN)/%.saif): $(POWER_RUN)/%.saif: $(POWER_RUN)/files_open.f $(STAMPS)/power_design
	$(power_simulation)

$(POWER_CASES:%=$(POWER_RUN)/%.saif): SIM_THREADS = $(POWER_SIM_THREADS)

# the layout tool reads activity by pin, so each net's activity is given to the pins on it. The held-open cases
# take the pins of the unchanged netlist too, because that is the one the database holds
$(POWER_RUN)/%.pins.saif: $(POWER_RUN)/%.saif $(POWER_RUN)/netlist.v scripts/saif_pins.py
	python3 scripts/saif_pins.py --netlist $(POWER_RUN)/netlist.v --saif $< --scope tb_power/dut --out $@

$(POWER_CASES:%=$(POWER_REPORTS)/%.power.json): $(POWER_REPORTS)/%.power.json: $(POWER_RUN)/%.pins.saif $(STAMPS)/power_layout
	@mkdir -p $(dir $@)
	$(call pnr_stage,power_$*,scripts/power.tcl,FLOW_WORKLOAD=$* FLOW_INPUT=$(POWER_DB) FLOW_SPEF=$(POWER_SPEF) \
	  FLOW_CELL_LIB=$(POWER_CELL_LIB) FLOW_SRAM_LIB=$(POWER_SRAM_LIB) FLOW_ACTIVITY=$< FLOW_ACTIVITY_SCOPE=tb_power/dut \
	  FLOW_REPORTS=$(POWER_REPORTS))

$(POWER_CASES:%=$(POWER_REPORTS)/%.power.json): THREADS = $(POWER_THREADS)

$(POWER_REPORTS)/power.json: $(POWER_CASES:%=$(POWER_REPORTS)/%.power.json) $(POWER_CASES:%=$(POWER_RUN)/%.pins.saif) \
  scripts/power_table.py signoff/limmat_cmb.limits.toml
	python3 scripts/power_table.py --run $(POWER_RUN) --reports $(POWER_REPORTS) --workloads "$(POWER_WORKLOADS)" \
	  --limits signoff/limmat_cmb.limits.toml --corner $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(POWER_CELL_LIB)))
