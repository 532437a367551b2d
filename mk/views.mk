# GDS of the routed block, and the views that the chip's integration reads

KLAYOUT ?= klayout

GDS_DEF ?= $(BUILD)/final.def
GDS_CELLS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_SPEF ?= $(BUILD)/final_max.spef
VIEWS_DIR ?= $(BUILD)/views

# layout settings, read from the file the stages source so that the GDS uses the LEFs that the layout did
flow_setting = $(shell echo 'source flow/settings.tcl; puts $(1)' | FLOW_BUILD=$(BUILD) tclsh)
GDS_TECH := $(call flow_setting,$$platform/sky130hd.lyt)
GDS_LEFS := $(call flow_setting,"$$views(tech_lef) $$views(cell_lef) $$views(macro_lef)")

# views.tcl names each Liberty after the conditions of the corner's cell library (ss_100C_1v60)
views_condition = $(call flow_setting,[regsub {^.*__(\w+)\.lib$$} [lindex $$views($(1)) 0] {\1}])
VIEWS_SLOW := $(addprefix $(VIEWS_DIR)/$(TOP),_$(call views_condition,slow).lib .lef .v _pg.v _func.sdc _shift.sdc \
  $(if $(VIEWS_SPEF),.spef))
VIEWS_FAST := $(VIEWS_DIR)/$(TOP)_$(call views_condition,fast).lib

.PHONY: gds views

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(GDS_DEF) scripts/write_gds.py $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS)
	@mkdir -p $(LOGS)
	@echo "gds: started"; SECONDS=0; \
	  $(KLAYOUT) -zz -r scripts/write_gds.py -rd def_file=$(GDS_DEF) -rd top=$(TOP) -rd tech_file=$(GDS_TECH) \
	    -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd out_file=$@ > $(LOGS)/gds.log 2>&1 \
	    || { tail -n 30 $(LOGS)/gds.log; exit 1; }; \
	  grep -h '^write_gds: [0-9]' $(LOGS)/gds.log; \
	  echo "gds: done in $${SECONDS} s"

views: $(VIEWS_SLOW) $(VIEWS_FAST)

$(STAMPS)/views: $(VIEWS_DB) $(SRAM_LIB) FORCE
	$(call stamp,$(VIEWS_DB) $(VIEWS_SPEF) $(SRAM_LIB) $(FLOW_SETUP) $(CONSTRAINTS) flow/views.tcl,$(VIEWS_DIR))

# one session a corner, because with both corners loaded the fast model takes part of the slow corner's delays
views_stage = $(call pnr_stage,views_$(1),flow/views.tcl,FLOW_INPUT=$(VIEWS_DB) FLOW_CORNER=$(1) FLOW_VIEWS=$(VIEWS_DIR) FLOW_SPEF=$(VIEWS_SPEF))

$(VIEWS_SLOW) &: $(STAMPS)/views
	$(call views_stage,slow)

$(VIEWS_FAST): $(STAMPS)/views
	$(call views_stage,fast)

# the layout picture of the README, committed with the run that it shows
PICTURE_WIDTH ?= 1600

.PHONY: picture plan-pictures

picture: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/layout_picture.py $< $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp doc/layout.png $(PICTURE_WIDTH)

# the placement by fence with the clock trunk, gates and leaf drivers, and the global route's congestion
plan-pictures: $(BUILD)/final.def
	$(PYTHON_EXE) scripts/plan_picture.py fences $< doc/plan.png --lef $(GDS_LEFS) --width $(PICTURE_WIDTH)
	$(PYTHON_EXE) scripts/plan_picture.py congestion $< doc/congestion.png --lef $(GDS_LEFS) \
	  --congestion $(REPORTS)/groute_congestion.rpt --width $(PICTURE_WIDTH)
