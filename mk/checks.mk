# checks run by continuous integration and before a landing

SIGNOFF_CONFIG := signoff/limmat_cmb.toml
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 8

.PHONY: ci bench early flow-check signoff fold-fault

# the bench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_ONLY) -j $(SIGNOFF_CORES)

# constraints and taps on the placed and stitched design, every mode and corner, with the chains' lockup latches
# and hops in place
early: stitch stitch-check
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_stitch.def --out $(BUILD)/signoff_early -j $(SIGNOFF_CORES)

# slack at every stage, global route overflow and the router's violations, each either met or listed as open
flow-check: final
	python3 scripts/check_flow.py --groute-log $(LOGS)/groute.log --route-log $(LOGS)/eco.log \
	  --slew-report $(REPORTS)/eco_slew_pins.txt \
	  place=$(REPORTS)/place_timing.txt stitch=$(REPORTS)/stitch_timing.txt cts=$(REPORTS)/cts_timing.txt \
	  groute=$(REPORTS)/groute_timing.txt final=$(REPORTS)/final_timing.txt

ci: bench flow stitch-check flow-check early xcheck
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD)/final.v
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/final.v
	$(MAKE) fold-fault
	$(MAKE) scan-hops
	$(MAKE) views-check

# the folding of paralleled clock inverters for the equivalence check, on a copy in which one copy's input is
# moved to another net: the folding must refuse it, since the two cells are then no copies
FOLD_FAULT_DIR = $(BUILD)/fold_fault
fold-fault: final
	@mkdir -p $(FOLD_FAULT_DIR)
	sed -E 's/^( *sky130_fd_sc_hd__clkinv_16 clock_feed_1_copy1 \(\.A\()clock_feed_0_out\)/\1core_clk)/' \
	  $(BUILD)/final.v > $(FOLD_FAULT_DIR)/netlist.v
	@! cmp -s $(BUILD)/final.v $(FOLD_FAULT_DIR)/netlist.v || { echo "fold-fault: no clock_feed_1_copy1 to change"; exit 1; }
	@if python3 scripts/fold_parallel_drivers.py $(FOLD_FAULT_DIR)/netlist.v $(FOLD_FAULT_DIR)/folded.v \
	    --nets $(PARALLEL_CLOCK_NETS) 2> $(FOLD_FAULT_DIR)/fold.log; then \
	  echo "fold-fault: the changed netlist was folded"; exit 1; fi
	@grep -q 'clock_feed_1_out keeps 2 drivers' $(FOLD_FAULT_DIR)/fold.log || { cat $(FOLD_FAULT_DIR)/fold.log; exit 1; }
	@echo "fold-fault: the changed netlist was refused as it must be: $$(cat $(FOLD_FAULT_DIR)/fold.log)"

# the whole sign-off on the routed layout and the project's own scripts; every one runs, and the target fails
# if any of them failed. Outside continuous integration. SIGNOFF_ARGS=--release applies the release bars, under
# which an item listed as open fails; SIGNOFF_RUN names the run in the exception table and the correlation
SIGNOFF_RUN ?= latest
SIGNOFF_STEPS = flow-check views-check scan-hops power plan-pictures scan-sim xcheck trunk-stages \
  "exception-table EXCEPTION_RUN=$(SIGNOFF_RUN)" "correlation CORR_RUN=$(SIGNOFF_RUN)" \
  "equiv EQUIV_NETLIST=$(BUILD)/final.v" "scan-sim SCAN_NETLIST=$(BUILD)/final.v" \
  "clock-report CLOCK_DB=$(BUILD)/6_cts.odb CLOCK_REPORTS=$(REPORTS)/clock_cts" \
  "clock-report CLOCK_DB=$(BUILD)/final.odb CLOCK_REPORTS=$(REPORTS)/clock_final"

signoff: flow
	@failed=""; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	  for step in $(SIGNOFF_STEPS); do $(MAKE) $$step || failed="$$failed [$$step]"; done; \
	  if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	  echo "make signoff: every check passed"
