# scan shift of the stitched netlist and reset X check of the RTL

SIM_BUILD ?= build/sim
SIM_SEED ?= 1
SIM_THREADS ?= 2
SCAN_TIMEOUT ?= 900
XCHECK_TIMEOUT ?= 120
SIM_OPTIONS = --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v
CELL_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
SRAM_MODEL := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

.PHONY: scan-sim xcheck

# scan shift
SCAN_NETLIST ?= build/flow/5_stitch.v
SCAN_CHAINS ?= build/flow/reports/scan_chains.tsv
SCAN_RUN := $(SIM_BUILD)/scan

# the flow may rewrite its netlist during the run, so the netlist and its chain table are copied first
scan-sim:
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan-sim: no chain table $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(SCAN_RUN)
	cp $(SCAN_NETLIST) $(SCAN_RUN)/netlist.v
	cp $(SCAN_CHAINS) $(SCAN_RUN)/scan_chains.tsv
	{ echo "--timescale 1ns/1ps"; echo "-nospecify"; echo "$(CELL_DEFINES)"; \
	  for file in $(CELL_MODELS); do echo "-v $$file"; done; \
	  echo "-v $(SRAM_MODEL)"; echo "$(SCAN_RUN)/netlist.v"; echo "tb/tb_scan_shift.sv"; } > $(SCAN_RUN)/files.f
	@scan_flops=$$(grep -cE '^\s*sky130_fd_sc_hd__(sdf|sedf)[a-z]*_[0-9]+\s' $(SCAN_RUN)/netlist.v || true); \
	  plain_flops=$$(grep -cE '^\s*sky130_fd_sc_hd__(df|edf)[a-z]*_[0-9]+\s' $(SCAN_RUN)/netlist.v || true); \
	  lockups=$$(grep -cE '^\s*sky130_fd_sc_hd__dlxtn_[0-9]+\s+\\?scan_lockup_' $(SCAN_RUN)/netlist.v || true); \
	  echo "scan-sim: $$scan_flops scan flops, $$plain_flops other flops, $$lockups lockup latches in $(SCAN_NETLIST)"; \
	  SECONDS=0; status=0; \
	  timeout $(SCAN_TIMEOUT) $(call SIMULATE,$(SCAN_RUN)/files.f,tb_scan_shift) $(SIM_OPTIONS) \
	    +scan_chains=$(SCAN_RUN)/scan_chains.tsv +scan_flops=$$scan_flops +plain_flops=$$plain_flops \
	    +lockup_latches=$$lockups > $(SCAN_RUN)/sim.log 2>&1 || status=$$?; \
	  grep -E '^SCAN|^ERROR: tb/' $(SCAN_RUN)/sim.log | head -n 40 || true; \
	  echo "scan-sim: $$(grep -c '^ERROR' $(SCAN_RUN)/sim.log || true) error lines"; \
	  echo "scan-sim: simulator exit $$status after $${SECONDS} s, log $(SCAN_RUN)/sim.log"; \
	  test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_RUN)/sim.log

# reset X check of the RTL; XCHECK_RTL names another tree that holds the same rtl/ files
XCHECK_RTL ?= .
XCHECK_RUN := $(SIM_BUILD)/xcheck

xcheck:
	@mkdir -p $(XCHECK_RUN)
	{ echo "--timescale 1ns/1ps"; echo "$(CELL_DEFINES)"; \
	  for file in $(CELL_MODELS); do echo "-v $$file"; done; \
	  echo "-v $(SRAM_MODEL)"; for file in $(RTL_FILES); do echo "$(XCHECK_RTL)/$$file"; done; \
	  echo "tb/tb_reset_xcheck.sv"; } > $(XCHECK_RUN)/files.f
	@SECONDS=0; status=0; \
	  timeout $(XCHECK_TIMEOUT) $(call SIMULATE,$(XCHECK_RUN)/files.f,tb_reset_xcheck) $(SIM_OPTIONS) > $(XCHECK_RUN)/sim.log 2>&1 || status=$$?; \
	  grep -E '^XCHECK|^ERROR: tb/' $(XCHECK_RUN)/sim.log | head -n 40 || true; \
	  echo "xcheck: $$(grep -c '^ERROR' $(XCHECK_RUN)/sim.log || true) error lines"; \
	  echo "xcheck: simulator exit $$status after $${SECONDS} s, log $(XCHECK_RUN)/sim.log"; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_RUN)/sim.log
