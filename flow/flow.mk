PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(PROJECT_DIR)/build/flow
NUM_CORES ?= 4

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) $(FLOW_ARGS)
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/pipit_dpd/base
FINAL_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/pipit_dpd/eco3
LOGS = $(WORK_HOME)/logs/ihp-sg13g2/pipit_dpd/base

.PHONY: flow-synth flow-floorplan flow-global-place flow-place flow-cts flow-grt flow-route flow-final flow-eco flow-clock flow-check flow-ci flow-timing flow-clean

# STAGES
flow-synth:
	$(ORFS) synth

flow-floorplan: flow-synth
	$(ORFS) floorplan

flow-global-place: flow-floorplan
	$(ORFS) 3_3_place_gp

flow-place: flow-global-place
	$(ORFS) place

flow-cts: flow-place
	$(ORFS) cts

flow-grt: flow-cts
	$(ORFS) grt

flow-route: flow-grt
	$(ORFS) route

flow-final: flow-route
	$(ORFS) finish

# ECO on the routed database, in three rounds: each repairs against the extraction of the one before,
# routes again, and writes the fill stage of its own variant (eco, eco2, eco3), whose report and GDS the
# flow then makes. Each later round mends what the round before it moved by routing every net again: in
# run release-1.3 the second round's route left one SRAM address pin 2% over its slew limit.
VARIANTS = $(WORK_HOME)/results/ihp-sg13g2/pipit_dpd

ECO_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,eco.tcl macro_hold.tcl fastroute.tcl global_route_pre.tcl port_diodes.tcl spef_scale.awk) \
	$(PROJECT_DIR)/constraints/func.sdc

flow-eco: flow-final $(VARIANTS)/eco3/6_final.odb

# A round is made again only when its input database or the ECO's scripts change
$(VARIANTS)/eco/6_final.odb: $(VARIANTS)/base/6_final.odb $(ECO_SCRIPTS)
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk flow-redo-eco ECO_FROM=base ECO_VARIANT=eco

$(VARIANTS)/eco2/6_final.odb: $(VARIANTS)/eco/6_final.odb $(ECO_SCRIPTS)
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk flow-redo-eco ECO_FROM=eco ECO_VARIANT=eco2

$(VARIANTS)/eco3/6_final.odb: $(VARIANTS)/eco2/6_final.odb $(ECO_SCRIPTS)
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk flow-redo-eco ECO_FROM=eco2 ECO_VARIANT=eco3

ECO_FROM ?= base
ECO_VARIANT ?= eco
ECO_RESULTS = $(VARIANTS)/$(ECO_VARIANT)
ECO_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/pipit_dpd/$(ECO_VARIANT)
ECO_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/pipit_dpd/$(ECO_VARIANT)

flow-redo-eco:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	ECO_IN=$(VARIANTS)/$(ECO_FROM)/6_final.odb ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb ECO_REPORTS=$(ECO_REPORTS) \
		FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(PROJECT_DIR)/flow PIPIT_SDC=$(PROJECT_DIR)/constraints/func.sdc \
		FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(PROJECT_DIR)/flow/eco.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	cp $(VARIANTS)/$(ECO_FROM)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# One step again from the database that the step before it saved, e.g. make flow-redo-3_3_place_gp
flow-redo-%:
	$(ORFS) do-$*

# CHECKS
# CHECK_DB names the placed database; the global placement's by default
CHECK_DB ?= $(RESULTS)/3_3_place_gp.odb

flow-check:
	CHECK_DB=$(CHECK_DB) FLOW_CONFIG=$(PROJECT_DIR)/flow/config.mk \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(PROJECT_DIR)/scripts/check_placed.tcl

# Worst paths of the placed design at the slow corner, with placement parasitics
TIMING_DB ?= $(RESULTS)/3_place.odb
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

flow-timing:
	SLOW_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)" \
		TIMING_DB=$(TIMING_DB) TIMING_SDC=$(PROJECT_DIR)/constraints/func.sdc FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(PROJECT_DIR)/flow/report_slow.tcl \
		| tee $(WORK_HOME)/reports/timing_slow.txt

# Clock arrivals, skew and timing of a database after the tree, one OpenROAD run a corner.
# CLOCK_SPEF_slow and CLOCK_SPEF_fast name each corner's extraction (for a final database, the
# sign-off run's parasitics); without them the estimate is used.
CLOCK_DB ?= $(RESULTS)/5_1_grt.odb

flow-clock:
	$(foreach corner,slow fast,FLOW_HOME=$(FLOW_HOME) TIMING_CORNER=$(corner) TIMING_DB=$(CLOCK_DB) \
		$(if $(CLOCK_SPEF_$(corner)),TIMING_SPEF=$(CLOCK_SPEF_$(corner))) TIMING_SDC=$(PROJECT_DIR)/constraints/func.sdc \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(PROJECT_DIR)/flow/report_clock.tcl \
		> $(WORK_HOME)/reports/clock_$(basename $(notdir $(CLOCK_DB)))_$(corner).txt || exit 1;)

# CI: synthesis through global placement, then the floorplan and scan check
flow-ci: flow-global-place
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk flow-check

flow-clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects
