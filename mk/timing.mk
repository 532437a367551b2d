# the endpoints that each timing exception covers at ss in each sign-off mode, against sign-off's record

STA ?= sta
EXCEPTION_LAYOUT ?= $(BUILD)
EXCEPTION_NETLIST ?= $(EXCEPTION_LAYOUT)/final.v
EXCEPTION_SPEF ?= $(EXCEPTION_LAYOUT)/final_max.spef
EXCEPTION_LIBS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(EXCEPTION_LAYOUT)/lib/$(SRAM)_TT_1p8V_25C.lib
EXCEPTION_MODES ?= func shift
EXCEPTION_RECORD ?= runs/signoff.csv
EXCEPTION_RUN ?= r13
EXCEPTION_REPORTS ?= $(REPORTS)

exception_rows = $(EXCEPTION_REPORTS)/exception_table_$(1).tsv

.PHONY: exception-table

# every mode runs, each in a session of its own, and the target fails if any session or the table does
exception-table:
	@for input in $(EXCEPTION_NETLIST) $(EXCEPTION_SPEF) $(EXCEPTION_LIBS) $(EXCEPTION_RECORD); do \
	  test -f "$$input" || { echo "exception-table: $$input is missing"; exit 1; }; done
	@mkdir -p $(LOGS) $(EXCEPTION_REPORTS)
	@rm -f $(EXCEPTION_REPORTS)/exception_table.rst $(foreach mode,$(EXCEPTION_MODES),$(call exception_rows,$(mode)))
	@failed=""; \
	  for mode in $(EXCEPTION_MODES); do \
	    EXCEPTION_MODE=$$mode EXCEPTION_OUT=$(EXCEPTION_REPORTS)/exception_table_$$mode.tsv EXCEPTION_TOP="$(TOP)" \
	      EXCEPTION_NETLIST=$(EXCEPTION_NETLIST) EXCEPTION_SPEF=$(EXCEPTION_SPEF) EXCEPTION_LIBS="$(EXCEPTION_LIBS)" \
	      $(STA) -threads 2 -no_splash -exit scripts/exception_table.tcl > $(LOGS)/exception_table_$$mode.log 2>&1 \
	      || { failed="$$failed $$mode"; grep -E '^(Error|exception_table)' $(LOGS)/exception_table_$$mode.log; }; \
	  done; \
	  python3 scripts/exception_table.py $(foreach mode,$(EXCEPTION_MODES),$(call exception_rows,$(mode))) \
	    --record $(EXCEPTION_RECORD) --run $(EXCEPTION_RUN) --out $(EXCEPTION_REPORTS)/exception_table.rst || failed="$$failed table"; \
	  if [ -n "$$failed" ]; then echo "exception-table: failed:$$failed"; exit 1; fi
