VIEWS_DIR ?= $(PROJECT_DIR)/build/views
VIEWS_DB ?= $(FINAL_RESULTS)/6_final.odb
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift

WRITE_VIEW = FLOW_HOME=$(FLOW_HOME) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(PROJECT_DIR)/flow/write_views.tcl
VIEW_INPUTS = $(VIEWS_DB) $(PROJECT_DIR)/flow/write_views.tcl

.PHONY: views view-gds view-lef view-lib view-netlist view-spef view-sdc

views: view-gds view-lef view-lib view-netlist view-spef view-sdc

view-gds: $(VIEWS_DIR)/pipit_dpd.gds
view-lef: $(VIEWS_DIR)/pipit_dpd.lef
view-lib: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pipit_dpd_$(corner).lib)
view-netlist: $(VIEWS_DIR)/pipit_dpd.v $(VIEWS_DIR)/pipit_dpd_power.v
view-spef: $(VIEWS_DIR)/pipit_dpd.spef
view-sdc: $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/pipit_dpd_$(mode).sdc)

# LAYOUT
$(VIEWS_DIR)/pipit_dpd.gds: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/pipit_dpd.lef: $(VIEW_INPUTS)
	mkdir -p $(@D)
	VIEW=lef $(WRITE_VIEW)

$(VIEWS_DIR)/pipit_dpd.v $(VIEWS_DIR)/pipit_dpd_power.v &: $(VIEW_INPUTS)
	mkdir -p $(@D)
	VIEW=netlist $(WRITE_VIEW)

# PARASITICS AND TIMING
$(VIEWS_DIR)/pipit_dpd.spef: $(VIEW_INPUTS)
	mkdir -p $(@D)
	VIEW=spef $(WRITE_VIEW)

# One OpenROAD session a corner
$(VIEWS_DIR)/pipit_dpd_%.lib: $(VIEWS_DIR)/pipit_dpd.spef $(PROJECT_DIR)/constraints/func.sdc $(VIEW_INPUTS)
	VIEW=lib VIEWS_CORNER=$* $(WRITE_VIEW)

$(VIEWS_DIR)/pipit_dpd_%.sdc: $(VIEWS_DIR)/pipit_dpd.spef $(PROJECT_DIR)/constraints/%.sdc $(VIEW_INPUTS)
	VIEW=sdc VIEWS_MODE=$* $(WRITE_VIEW)
