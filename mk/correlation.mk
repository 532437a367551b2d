# the flow's extraction against sign-off's on one routed layout, each corner timed in a session of its own

CORR_RUN ?=

# layout and extractions
CORR_DB ?= $(BUILD)/final.odb
CORR_DEF ?= $(BUILD)/final.def
CORR_FLOW_SPEF_MAX ?= $(BUILD)/final_max.spef
CORR_FLOW_SPEF_NOM ?= $(BUILD)/final_nom.spef
CORR_FLOW_SPEF_MIN ?= $(BUILD)/final_min.spef

# sign-off's files
CORR_SIGNOFF ?= build/signoff/$(TOP)
CORR_SIGNOFF_SPEF_MAX ?= $(CORR_SIGNOFF)/parasitics/ss_100C_1v60.spef
CORR_SIGNOFF_SPEF_NOM ?= $(CORR_SIGNOFF)/parasitics/tt_025C_1v80.spef
CORR_SIGNOFF_SPEF_MIN ?= $(CORR_SIGNOFF)/parasitics/ff_n40C_1v95.spef
CORR_SIGNOFF_REPORT ?= $(CORR_SIGNOFF)/report.json
CORR_REPORTS ?= $(REPORTS)

# margins of run record C02, in ns and percent
CORR_SLACK_MARGIN ?= 0.05
CORR_CLOCK_MARGIN ?= 2.5

correlation_folder = $(CORR_REPORTS)/correlation/$(1)
correlation_spef_flow_slow = $(CORR_FLOW_SPEF_MAX)
correlation_spef_flow_typical = $(CORR_FLOW_SPEF_NOM)
correlation_spef_flow_fast = $(CORR_FLOW_SPEF_MIN)
correlation_spef_signoff_slow = $(CORR_SIGNOFF_SPEF_MAX)
correlation_spef_signoff_typical = $(CORR_SIGNOFF_SPEF_NOM)
correlation_spef_signoff_fast = $(CORR_SIGNOFF_SPEF_MIN)
correlation_inputs = $(CORR_DB) $(CORR_DEF) $(CORR_SIGNOFF_REPORT) \
  $(foreach side,flow signoff,$(foreach corner,slow typical fast,$(correlation_spef_$(side)_$(corner))))

# $(1) flow or signoff, $(2) corner
define correlation_corner
	$(call pnr_stage,correlation_clock_$(1)_$(2),scripts/clock_report.tcl,FLOW_INPUT=$(CORR_DB) FLOW_CORNER=$(2) FLOW_REPORTS=$(call correlation_folder,$(1)) FLOW_SPEF=$(correlation_spef_$(1)_$(2)))
	$(call pnr_stage,correlation_slack_$(1)_$(2),scripts/correlation_slack.tcl,FLOW_INPUT=$(CORR_DB) FLOW_CORNER=$(2) FLOW_OUTPUT=$(call correlation_folder,$(1))/slack_$(2).tsv FLOW_SPEF=$(correlation_spef_$(1)_$(2)))

endef

.PHONY: correlation

# the clock report's target judges its limits and stops on a miss, so this one runs the report's sessions itself
correlation: $(SRAM_LIB)
	@test -n "$(CORR_RUN)" || { echo "correlation: CORR_RUN must name the run that made the layout"; exit 1; }
	@for input in $(correlation_inputs); do \
	  test -f "$$input" || { echo "correlation: $$input is missing"; exit 1; }; done
	@mkdir -p $(LOGS) $(call correlation_folder,flow) $(call correlation_folder,signoff)
	@rm -f $(CORR_REPORTS)/correlation.rst $(CORR_REPORTS)/correlation.json \
	  $(foreach side,flow signoff,$(foreach corner,slow typical fast,$(call correlation_folder,$(side))/clock_$(corner).tsv $(call correlation_folder,$(side))/slack_$(corner).tsv))
	$(foreach side,flow signoff,$(foreach corner,slow typical fast,$(call correlation_corner,$(side),$(corner))))
	python3 scripts/correlation.py --run $(CORR_RUN) --database $(CORR_DB) --def $(CORR_DEF) \
	  --signoff-report $(CORR_SIGNOFF_REPORT) --slack-margin $(CORR_SLACK_MARGIN) --clock-margin $(CORR_CLOCK_MARGIN) \
	  --out $(CORR_REPORTS)/correlation.rst $(call correlation_folder,flow) $(call correlation_folder,signoff)
