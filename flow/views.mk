VIEWS_DIR ?= $(PROJECT_DIR)/build/views
VIEWS_DB ?= $(FINAL_RESULTS)/6_final.odb
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift

WRITE_VIEW = FLOW_HOME=$(FLOW_HOME) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(PROJECT_DIR)/flow/write_views.tcl
VIEW_INPUTS = $(VIEWS_DB) $(PROJECT_DIR)/flow/write_views.tcl
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pipit_dpd_$(corner).spef)
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pipit_dpd_$(corner).lib)

.PHONY: views view-gds view-lef view-lib view-netlist view-spef view-sdc views-commit

views: view-gds view-lef view-lib view-netlist view-spef view-sdc

view-gds: $(VIEWS_DIR)/pipit_dpd.gds
view-lef: $(VIEWS_DIR)/pipit_dpd.lef $(VIEWS_DIR)/pipit_dpd_lef_check.txt
view-lib: $(VIEW_LIBS)
view-netlist: $(VIEWS_DIR)/pipit_dpd.v $(VIEWS_DIR)/pipit_dpd_power.v
view-spef: $(VIEW_SPEFS)
view-sdc: $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/pipit_dpd_$(mode).sdc $(VIEWS_DIR)/pipit_dpd_$(mode)_sdc_check.txt)

# LAYOUT
$(VIEWS_DIR)/pipit_dpd.gds: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/pipit_dpd.lef: $(VIEW_INPUTS)
	mkdir -p $(@D)
	VIEW=lef $(WRITE_VIEW)

# The report is kept only when the check passes, so a failing LEF is checked again on the next run
$(VIEWS_DIR)/pipit_dpd_lef_check.txt: $(VIEWS_DIR)/pipit_dpd.lef $(PROJECT_DIR)/scripts/check_lef.tcl
	FLOW_HOME=$(FLOW_HOME) CHECK_LEF=$< openroad -no_init -no_splash -exit $(PROJECT_DIR)/scripts/check_lef.tcl \
		> $@.partial; status=$$?; cat $@.partial; [ $$status -eq 0 ] && mv $@.partial $@

$(VIEWS_DIR)/pipit_dpd.v $(VIEWS_DIR)/pipit_dpd_power.v &: $(VIEW_INPUTS)
	mkdir -p $(@D)
	VIEW=netlist $(WRITE_VIEW)

# PARASITICS AND TIMING
# One extraction, scaled to each corner
$(VIEW_SPEFS) &: $(VIEW_INPUTS) $(PROJECT_DIR)/flow/spef_scale.awk
	mkdir -p $(@D)
	VIEW=spef $(WRITE_VIEW)

# One OpenROAD session a corner
$(VIEWS_DIR)/pipit_dpd_%.lib: $(VIEWS_DIR)/pipit_dpd_%.spef $(PROJECT_DIR)/constraints/func.sdc $(VIEW_INPUTS)
	VIEW=lib VIEWS_CORNER=$* $(WRITE_VIEW)

$(VIEWS_DIR)/pipit_dpd_%.sdc: $(VIEW_SPEFS) $(PROJECT_DIR)/constraints/%.sdc $(VIEW_INPUTS)
	VIEW=sdc VIEWS_MODE=$* $(WRITE_VIEW)

# Each mode's SDC alone, on the netlist with the kit's Liberty in a fresh OpenSTA session
$(VIEWS_DIR)/pipit_dpd_%_sdc_check.txt: $(VIEWS_DIR)/pipit_dpd_%.sdc $(VIEWS_DIR)/pipit_dpd.v $(PROJECT_DIR)/scripts/check_sdc.tcl
	FLOW_HOME=$(FLOW_HOME) CHECK_SDC=$< CHECK_NETLIST=$(VIEWS_DIR)/pipit_dpd.v sta -no_init -exit $(PROJECT_DIR)/scripts/check_sdc.tcl \
		> $@.partial; status=$$?; cat $@.partial; [ $$status -eq 0 ] && mv $@.partial $@

# COMMITTED VIEWS
# The hand-off's Liberty views are kept in views/, and sign-off compares them with a fresh build
# ([[rebuilt]])
VIEWS_COMMIT_DIR ?= $(PROJECT_DIR)/views

views-commit: $(VIEW_LIBS)
	mkdir -p $(VIEWS_COMMIT_DIR)
	cp $(VIEW_LIBS) $(VIEWS_COMMIT_DIR)/
