# clock latency, skew and gating of a layout database, with extracted parasitics where CLOCK_SPEF names them

CLOCK_DB ?=
CLOCK_SPEF ?=
CLOCK_REPORTS ?= $(REPORTS)

.PHONY: clock-report

# the database is no prerequisite, so that a report never starts a stage of the flow
clock-report:
	@test -f "$(CLOCK_DB)" || { echo "clock-report: CLOCK_DB must name a layout database"; exit 1; }
	@mkdir -p $(LOGS) $(CLOCK_REPORTS)
	$(call pnr_stage,clock_report,scripts/clock_report.tcl,FLOW_INPUT=$(CLOCK_DB) FLOW_REPORTS=$(CLOCK_REPORTS) FLOW_SPEF=$(CLOCK_SPEF))
	@grep -h '^clock ' $(LOGS)/clock_report.log
