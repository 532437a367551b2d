# GDS of the routed block, and the views that the chip's integration reads

KLAYOUT ?= klayout

GDS_DEF ?= $(BUILD)/final.def
GDS_CELLS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# layout settings, read from the file the stages source so that the GDS uses the LEFs that the layout did
flow_setting = $(shell echo 'source flow/settings.tcl; puts $(1)' | FLOW_BUILD=$(BUILD) tclsh)
GDS_TECH := $(call flow_setting,$$platform/sky130hd.lyt)
GDS_LEFS := $(call flow_setting,"$$views(tech_lef) $$views(cell_lef) $$views(macro_lef)")

.PHONY: gds views views-check views-faults

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(GDS_DEF) scripts/write_gds.py $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS)
	@mkdir -p $(LOGS)
	@echo "gds: started"; SECONDS=0; \
	  $(KLAYOUT) -zz -r scripts/write_gds.py -rd def_file=$(GDS_DEF) -rd top=$(TOP) -rd tech_file=$(GDS_TECH) \
	    -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd out_file=$@ > $(LOGS)/gds.log 2>&1 \
	    || { tail -n 30 $(LOGS)/gds.log; exit 1; }; \
	  grep -h '^write_gds: [0-9]' $(LOGS)/gds.log; \
	  echo "gds: done in $${SECONDS} s"

# views of the final layout, one session a corner. The layout and its parasitics are stamped by their content
# and are not prerequisites, so that writing the views never starts a stage of the flow
VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CORNERS := slow typical fast

# each corner's parasitics as the final stage extracts them, and the kit's rules it extracts them with
EXTRACTION_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEWS_SPEF_slow ?= $(BUILD)/final_max.spef
VIEWS_SPEF_typical ?= $(BUILD)/final_nom.spef
VIEWS_SPEF_fast ?= $(BUILD)/final_min.spef
VIEWS_RULES_slow ?= $(EXTRACTION_RULES).max.calibre
VIEWS_RULES_typical ?= $(EXTRACTION_RULES).nom.calibre
VIEWS_RULES_fast ?= $(EXTRACTION_RULES).min.calibre

# views.tcl names each Liberty and SPEF after the conditions of the corner's cell library (ss_100C_1v60)
views_condition = $(call flow_setting,[regsub {^.*__(\w+)\.lib$$} [lindex $$views($(1)) 0] {\1}])
$(foreach corner,$(VIEWS_CORNERS),$(eval VIEWS_CONDITION_$(corner) := $(call views_condition,$(corner))))
views_of = $(addprefix $(VIEWS_DIR)/$(TOP)_$(VIEWS_CONDITION_$(1)),.lib .spef .spef.rules)
VIEWS_SLOW_ONLY := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v _pg.v _func.sdc _shift.sdc)
VIEWS_SCAN := $(VIEWS_DIR)/$(TOP)_scan.json
VIEWS := $(foreach corner,$(VIEWS_CORNERS),$(call views_of,$(corner))) $(VIEWS_SLOW_ONLY) $(VIEWS_SCAN)

views: $(VIEWS)

define views_corner
$(STAMPS)/views_$(1): $(SRAM_LIB) FORCE
	$$(call stamp,$(VIEWS_DB) $(VIEWS_SPEF_$(1)) $(VIEWS_RULES_$(1)) $(SRAM_LIB) $(FLOW_SETUP) $(CONSTRAINTS) flow/views.tcl,$(VIEWS_DIR))

$(call views_of,$(1)) $(if $(filter slow,$(1)),$(VIEWS_SLOW_ONLY)) &: $(STAMPS)/views_$(1)
	$$(call pnr_stage,views_$(1),flow/views.tcl,FLOW_INPUT=$(VIEWS_DB) FLOW_CORNER=$(1) FLOW_VIEWS=$(VIEWS_DIR) \
	  FLOW_SPEF=$(VIEWS_SPEF_$(1)) FLOW_RULES=$(VIEWS_RULES_$(1)))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# the scan chains as the database has them, traced from each scan input
$(STAMPS)/views_scan: $(SRAM_LIB) FORCE
	$(call stamp,$(VIEWS_DB) $(SRAM_LIB) $(FLOW_SETUP) $(CONSTRAINTS) flow/scan_view.tcl,$(VIEWS_SCAN))

$(VIEWS_SCAN): $(STAMPS)/views_scan
	$(call pnr_stage,views_scan,flow/scan_view.tcl,FLOW_INPUT=$(VIEWS_DB) FLOW_OUTPUT=$@)

# checks of the views: the timing model's port arcs against the flat layout's timing at each corner, in a
# session like the one that wrote the model, then pins, ports, parasitics and scan chains
VIEWS_CHECK_DIR ?= $(BUILD)/views_check
VIEWS_GDS ?= $(BUILD)/final.gds
PORT_CHECK_TOLERANCE ?= 0.002
PORT_DELAY_TOLERANCE ?= 0.015
port_timing = $(VIEWS_CHECK_DIR)/port_timing_$(VIEWS_CONDITION_$(1)).tsv

define port_timing_corner
$(call port_timing,$(1)): $(call views_of,$(1)) scripts/port_timing.tcl $(FLOW_SETUP)
	@mkdir -p $(VIEWS_CHECK_DIR)
	$$(call pnr_stage,port_timing_$(1),scripts/port_timing.tcl,FLOW_INPUT=$(VIEWS_DB) FLOW_CORNER=$(1) \
	  FLOW_SPEF=$(VIEWS_SPEF_$(1)) FLOW_MODEL_SDC=$(BUILD)/views_sdc/$(1) FLOW_OUTPUT=$$@)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call port_timing_corner,$(corner))))

VIEWS_CHECK_ARGS = --top $(TOP) --views $(VIEWS_DIR) --gds $(VIEWS_GDS) --tech $(GDS_TECH) --settings flow/settings.tcl \
  --check-tolerance $(PORT_CHECK_TOLERANCE) --delay-tolerance $(PORT_DELAY_TOLERANCE) \
  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner)=$(VIEWS_CONDITION_$(corner)):$(call port_timing,$(corner)))
VIEWS_CHECK_INPUTS = $(VIEWS) $(VIEWS_GDS) $(foreach corner,$(VIEWS_CORNERS),$(call port_timing,$(corner)))

views-check: $(VIEWS_CHECK_INPUTS)
	python3 scripts/check_views.py $(VIEWS_CHECK_ARGS)

# wrong copies of the views, each of which must fail exactly the checks that it names
VIEWS_FAULT_JOBS ?= 4
views-faults: $(VIEWS_CHECK_INPUTS)
	python3 scripts/check_views_faults.py --work $(VIEWS_CHECK_DIR)/faults --jobs $(VIEWS_FAULT_JOBS) $(VIEWS_CHECK_ARGS)

# the layout picture of the README, committed with the run that it shows
PICTURE_WIDTH ?= 1600

.PHONY: picture plan-pictures pin-table

picture: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/layout_picture.py $< $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp doc/layout.png $(PICTURE_WIDTH)

# the placement by fence with the clock trunk, gates and leaf drivers, and the global route's congestion
plan-pictures: $(BUILD)/final.def
	$(PYTHON_EXE) scripts/plan_picture.py fences $< doc/plan.png --lef $(GDS_LEFS) --width $(PICTURE_WIDTH)
	$(PYTHON_EXE) scripts/plan_picture.py congestion $< doc/congestion.png --lef $(GDS_LEFS) \
	  --congestion $(REPORTS)/groute_congestion.rpt --width $(PICTURE_WIDTH)

# the pin table of the integration notes, from the final DEF; RUN names the run it records
pin-table: $(BUILD)/final.def
	python3 scripts/pin_table.py $< doc/pins.rst --run $(RUN)
