# shift-mode setup and hold of every chain hop between clock trees, on a routed layout with extracted parasitics

SCAN_HOPS_DB ?= $(BUILD)/final.odb
SCAN_HOPS_SLOW_SPEF ?= $(BUILD)/final_max.spef
SCAN_HOPS_FAST_SPEF ?= $(BUILD)/final_min.spef
SCAN_HOPS_SDC ?= constraints/shift.sdc
SCAN_HOPS_REPORTS ?= $(REPORTS)/scan_hops

.PHONY: scan-hops

scan_hops_corner = FLOW_INPUT=$(SCAN_HOPS_DB) FLOW_CORNER=$(1) FLOW_SPEF=$(2) FLOW_SDC=$(SCAN_HOPS_SDC) \
  FLOW_REPORTS=$(SCAN_HOPS_REPORTS) $(call PNR_RUN,scripts/scan_hops.tcl,$(LOGS)/scan_hops_$(1).log)

# both corners always run, each in a session of its own, and the target fails if either session or the table does
scan-hops: $(SRAM_LIB)
	@test -f "$(SCAN_HOPS_DB)" || { echo "scan-hops: SCAN_HOPS_DB must name a routed layout database"; exit 1; }
	@test -f "$(SCAN_HOPS_SLOW_SPEF)" || { echo "scan-hops: SCAN_HOPS_SLOW_SPEF must name the max-RC parasitics"; exit 1; }
	@test -f "$(SCAN_HOPS_FAST_SPEF)" || { echo "scan-hops: SCAN_HOPS_FAST_SPEF must name the min-RC parasitics"; exit 1; }
	@mkdir -p $(LOGS) $(SCAN_HOPS_REPORTS)
	@rm -f $(SCAN_HOPS_REPORTS)/scan_hops_slow.tsv $(SCAN_HOPS_REPORTS)/scan_hops_fast.tsv $(SCAN_HOPS_REPORTS)/scan_hops.txt
	@failed=""; \
	  $(call scan_hops_corner,slow,$(SCAN_HOPS_SLOW_SPEF)) || failed="$$failed slow"; \
	  $(call scan_hops_corner,fast,$(SCAN_HOPS_FAST_SPEF)) || failed="$$failed fast"; \
	  for corner in slow fast; do grep -hE '^(scan fault|scan hops|Error)' $(LOGS)/scan_hops_$$corner.log || true; done; \
	  python3 scripts/scan_hops_table.py $(SCAN_HOPS_REPORTS)/scan_hops_slow.tsv $(SCAN_HOPS_REPORTS)/scan_hops_fast.tsv \
	    --out $(SCAN_HOPS_REPORTS)/scan_hops.txt || failed="$$failed table"; \
	  if [ -n "$$failed" ]; then echo "scan-hops: failed:$$failed"; exit 1; fi; \
	  echo "scan-hops: every hop meets setup and hold at both corners"
