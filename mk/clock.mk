# clock latency, skew, gating and gate enables of a layout database, each corner timed in a session of its own

CLOCK_DB ?=
CLOCK_REPORTS ?= $(REPORTS)

# the final database is timed on the final stage's extractions, the slow corner on maximum RC, the typical on
# nominal and the fast on minimum; any other database on estimated parasitics, unless all three are given
clock_final_db = $(filter $(abspath $(BUILD)/final.odb),$(abspath $(CLOCK_DB)))
CLOCK_SPEF_MAX ?= $(if $(clock_final_db),$(BUILD)/final_max.spef)
CLOCK_SPEF_NOM ?= $(if $(clock_final_db),$(BUILD)/final_nom.spef)
CLOCK_SPEF_MIN ?= $(if $(clock_final_db),$(BUILD)/final_min.spef)
clock_spef_slow = $(CLOCK_SPEF_MAX)
clock_spef_typical = $(CLOCK_SPEF_NOM)
clock_spef_fast = $(CLOCK_SPEF_MIN)

clock_corner = $(call pnr_stage,clock_report_$(1),scripts/clock_report.tcl,FLOW_INPUT=$(CLOCK_DB) FLOW_CORNER=$(1) FLOW_REPORTS=$(CLOCK_REPORTS) FLOW_SPEF=$(clock_spef_$(1)))

.PHONY: clock-report

# the database is no prerequisite, so that a report never starts a stage of the flow
clock-report:
	@test -f "$(CLOCK_DB)" || { echo "clock-report: CLOCK_DB must name a layout database"; exit 1; }
	@given="$(strip $(CLOCK_SPEF_MAX) $(CLOCK_SPEF_NOM) $(CLOCK_SPEF_MIN))"; \
	  if [ -n "$$given" ] && [ $$(echo $$given | wc -w) -ne 3 ]; then \
	    echo "clock-report: give CLOCK_SPEF_MAX, CLOCK_SPEF_NOM and CLOCK_SPEF_MIN together, or none of them"; exit 1; fi; \
	  for spef in $$given; do \
	    test -f "$$spef" || { echo "clock-report: parasitics file $$spef does not exist"; exit 1; }; done
	@mkdir -p $(LOGS) $(CLOCK_REPORTS)
	@rm -f $(addprefix $(CLOCK_REPORTS)/clock_,slow.tsv typical.tsv fast.tsv report.txt report.json)
	$(call clock_corner,slow)
	$(call clock_corner,typical)
	$(call clock_corner,fast)
	python3 scripts/clock_report.py --database $(CLOCK_DB) $(CLOCK_REPORTS)

# the pins over their slew limit at ss on maximum RC, grouped by the net that feeds them
SLEW_DB ?= $(BUILD)/final.odb
SLEW_SPEF_MAX ?= $(BUILD)/final_max.spef
SLEW_SPEF_MIN ?= $(BUILD)/final_min.spef
SLEW_REPORTS ?= $(REPORTS)/slew

.PHONY: slew-nets
slew-nets: $(SRAM_LIB)
	@for file in $(SLEW_DB) $(SLEW_SPEF_MAX) $(SLEW_SPEF_MIN); do \
	  test -f $$file || { echo "slew-nets: $$file does not exist"; exit 1; }; done
	@mkdir -p $(LOGS) $(SLEW_REPORTS)
	@rm -f $(SLEW_REPORTS)/slew_pins.txt $(SLEW_REPORTS)/slew_nets.tsv
	@SLEW_DB=$(SLEW_DB) SLEW_SPEF_MAX=$(SLEW_SPEF_MAX) SLEW_SPEF_MIN=$(SLEW_SPEF_MIN) SLEW_REPORTS=$(SLEW_REPORTS) \
	  $(call PNR_RUN,scripts/slew_nets.tcl,$(LOGS)/slew_nets.log) || { tail -n 20 $(LOGS)/slew_nets.log; exit 1; }
	@grep '^slew nets:' $(LOGS)/slew_nets.log
	@test -s $(SLEW_REPORTS)/slew_nets.tsv
	@grep -q '^slew nets: 0 pins' $(LOGS)/slew_nets.log || { echo "slew-nets: pins over the limit in $(SLEW_REPORTS)/slew_pins.txt"; exit 1; }

# one register-to-register path at ss on maximum RC, with its clock tree expanded
PATH_DB ?= $(BUILD)/final.odb
PATH_SPEF_MAX ?= $(BUILD)/final_max.spef
PATH_SPEF_MIN ?= $(BUILD)/final_min.spef
PATH_OUT ?= $(REPORTS)/path.txt

.PHONY: path-report
path-report: $(SRAM_LIB)
	@test -n "$(PATH_FROM)" && test -n "$(PATH_TO)" || { echo "path-report: give PATH_FROM and PATH_TO"; exit 1; }
	@mkdir -p $(LOGS) $(dir $(PATH_OUT))
	@PATH_DB=$(PATH_DB) PATH_SPEF_MAX=$(PATH_SPEF_MAX) PATH_SPEF_MIN=$(PATH_SPEF_MIN) PATH_FROM='$(PATH_FROM)' PATH_TO='$(PATH_TO)' \
	  $(call PNR_RUN,scripts/path_report.tcl,$(PATH_OUT)) || { tail -n 20 $(PATH_OUT); exit 1; }
	@grep -E '^path_report:|slack \(' $(PATH_OUT)

# the feed's and trunk's planned stages on drawn wires of the measured capacitance, timed at ss, tt and ff
TRUNK_BUDGET_DEF ?= $(BUILD)/4_scan.def
TRUNK_BUDGET_REPORTS ?= $(REPORTS)/trunk_budget

.PHONY: trunk-budget
trunk-budget: $(SRAM_LIB)
	@test -f $(TRUNK_BUDGET_DEF) || { echo "trunk-budget: $(TRUNK_BUDGET_DEF) does not exist"; exit 1; }
	@mkdir -p $(LOGS) $(TRUNK_BUDGET_REPORTS)
	@rm -f $(TRUNK_BUDGET_REPORTS)/*
	python3 scripts/trunk_budget.py build --def-file $(TRUNK_BUDGET_DEF) --out $(TRUNK_BUDGET_REPORTS)
	$(call pnr_stage,trunk_budget_ss,scripts/trunk_budget.tcl,FLOW_REPORTS=$(TRUNK_BUDGET_REPORTS) FLOW_CORNER=ss)
	$(call pnr_stage,trunk_budget_tt,scripts/trunk_budget.tcl,FLOW_REPORTS=$(TRUNK_BUDGET_REPORTS) FLOW_CORNER=tt)
	$(call pnr_stage,trunk_budget_ff,scripts/trunk_budget.tcl,FLOW_REPORTS=$(TRUNK_BUDGET_REPORTS) FLOW_CORNER=ff)
	python3 scripts/trunk_budget.py table --out $(TRUNK_BUDGET_REPORTS)

# the feed's and trunk's stages on the routed extraction of each corner, beside the trunk budget
TRUNK_DB ?= $(BUILD)/final.odb
TRUNK_SPEF_MAX ?= $(BUILD)/final_max.spef
TRUNK_SPEF_NOM ?= $(BUILD)/final_nom.spef
TRUNK_SPEF_MIN ?= $(BUILD)/final_min.spef

.PHONY: trunk-stages
trunk-stages: trunk-budget
	@for file in $(TRUNK_DB) $(TRUNK_SPEF_MAX) $(TRUNK_SPEF_NOM) $(TRUNK_SPEF_MIN); do test -f $$file || { echo "trunk-stages: $$file does not exist"; exit 1; }; done
	@rm -f $(REPORTS)/trunk_stages_*.tsv $(REPORTS)/trunk_stages.txt
	$(call pnr_stage,trunk_stages_ss,scripts/trunk_stages.tcl,FLOW_INPUT=$(TRUNK_DB) FLOW_SPEF=$(TRUNK_SPEF_MAX) FLOW_CORNER=ss FLOW_REPORTS=$(REPORTS))
	$(call pnr_stage,trunk_stages_tt,scripts/trunk_stages.tcl,FLOW_INPUT=$(TRUNK_DB) FLOW_SPEF=$(TRUNK_SPEF_NOM) FLOW_CORNER=tt FLOW_REPORTS=$(REPORTS))
	$(call pnr_stage,trunk_stages_ff,scripts/trunk_stages.tcl,FLOW_INPUT=$(TRUNK_DB) FLOW_SPEF=$(TRUNK_SPEF_MIN) FLOW_CORNER=ff FLOW_REPORTS=$(REPORTS))
	python3 scripts/trunk_budget.py compare --out $(TRUNK_BUDGET_REPORTS) --measured $(REPORTS) --report $(REPORTS)/trunk_stages.txt

