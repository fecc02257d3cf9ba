# RELEASE 1.2: LANE EXCHANGE, A FUNCTIONAL ECO ON RELEASE 1.1'S ROUTED DATABASE
# The patched copy of rtl/, model/ and tb/ is made in build/lane_swap/src, synthesized with the base's
# settings, compared with the base's synthesized netlist, and the changed cones are copied into the
# final database of eco2 as the variant lane_swap.
LANE_SWAP = $(PROJECT_DIR)/build/lane_swap
LANE_SWAP_DESIGN = $(LANE_SWAP)/src/design.json
LANE_SWAP_WORK = $(LANE_SWAP)/flow
LANE_SWAP_SYNTH = $(LANE_SWAP_WORK)/results/ihp-sg13g2/pipit_dpd/base/1_2_yosys.v
LANE_SWAP_RESULTS = $(VARIANTS)/lane_swap
LANE_SWAP_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/pipit_dpd/lane_swap
LANE_SWAP_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/pipit_dpd/lane_swap
LANE_SWAP_PATCH = $(LANE_SWAP)/patch/patch.tcl

# Modules that the RTL patch changes, and of those the ones with logic of their own, which are compared
# with the base by equivalence rather than by structure
LANE_SWAP_CHANGED = $(basename $(notdir $(shell sed -n 's|^+++ b/rtl/||p' $(PROJECT_DIR)/eco/lane_swap/rtl.patch)))
LANE_SWAP_PROVE = pipit_config pipit_drive_port

CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FLATTEN = read_liberty -lib $(CELL_LIB); read_liberty -lib $(SRAM_LIB); read_verilog $<; hierarchy -top pipit_dpd; \
	setattr -mod -unset keep_hierarchy *; flatten -separator /; write_json $@

.PHONY: lane-swap-copy lane-swap-synth flow-lane-swap

# A failed step leaves no result that a later make would take as made
.DELETE_ON_ERROR:

lane-swap-copy:
	cd $(PROJECT_DIR) && scripts/eco_copy.sh lane_swap

lane-swap-synth: lane-swap-copy
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
		WORK_HOME=$(LANE_SWAP_WORK) NUM_CORES=$(NUM_CORES) \
		VERILOG_FILES="$(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(LANE_SWAP_DESIGN)'))['files']))"))" \
		synth

flow-lane-swap: flow-eco lane-swap-synth
	$(MAKE) -C $(PROJECT_DIR) $(LANE_SWAP_RESULTS)/6_final.odb

# PATCH
$(LANE_SWAP)/patch/old.json: $(RESULTS)/1_2_yosys.v
	mkdir -p $(@D)
	yosys -q -p "$(FLATTEN)"

$(LANE_SWAP)/patch/new.json: $(LANE_SWAP_SYNTH)
	mkdir -p $(@D)
	yosys -q -p "$(FLATTEN)"

$(LANE_SWAP_PATCH): $(LANE_SWAP)/patch/old.json $(LANE_SWAP)/patch/new.json $(PROJECT_DIR)/flow/eco_cones.py \
		$(PROJECT_DIR)/eco/lane_swap/rtl.patch
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/eco_cones.py $(LANE_SWAP)/patch/old.json $(LANE_SWAP)/patch/new.json \
		--old-netlist $(RESULTS)/1_2_yosys.v --new-netlist $(LANE_SWAP_SYNTH) \
		--liberty $(CELL_LIB) --macro-liberty $(SRAM_LIB) \
		--changed $(LANE_SWAP_CHANGED) --prove $(LANE_SWAP_PROVE) \
		--work $(LANE_SWAP)/patch/proofs --tcl $@.partial --report $(LANE_SWAP)/patch/report.txt
	mv $@.partial $@

# ECO
LANE_SWAP_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,eco_functional.tcl eco_route.py eco_extract.tcl eco_wires.py fastroute.tcl \
	global_route_pre.tcl spef_scale.awk) \
	$(PROJECT_DIR)/constraints/func.sdc

$(LANE_SWAP_RESULTS)/6_final.odb: $(VARIANTS)/eco2/6_final.odb $(LANE_SWAP_PATCH) $(LANE_SWAP_SCRIPTS)
	mkdir -p $(LANE_SWAP_RESULTS) $(LANE_SWAP_LOGS) $(LANE_SWAP_REPORTS)
	ECO_IN=$(VARIANTS)/eco2/6_final.odb ECO_OUT=$(LANE_SWAP_RESULTS)/6_1_fill.odb ECO_REPORTS=$(LANE_SWAP_REPORTS) \
		ECO_PATCH=$(LANE_SWAP_PATCH) FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(PROJECT_DIR)/flow \
		PIPIT_SDC=$(PROJECT_DIR)/constraints/func.sdc FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
		ECO_LEFS=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef ECO_THREADS=$(NUM_CORES) \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(PROJECT_DIR)/flow/eco_functional.tcl \
		> $(LANE_SWAP_LOGS)/6_0_eco.log 2>&1 || { tail -20 $(LANE_SWAP_LOGS)/6_0_eco.log; exit 1; }
	WIRES_START=$(VARIANTS)/eco2/6_final.odb WIRES_ECO=$(LANE_SWAP_RESULTS)/6_1_fill.odb \
		WIRES_ROUTED=$(LANE_SWAP_REPORTS)/rerouted.txt WIRES_REPORT=$(LANE_SWAP_REPORTS)/wires.txt \
		openroad -python -no_init -no_splash -exit $(PROJECT_DIR)/flow/eco_wires.py \
		> $(LANE_SWAP_LOGS)/6_0_wires.log 2>&1 || { tail -5 $(LANE_SWAP_LOGS)/6_0_wires.log; exit 1; }
	cp $(VARIANTS)/eco2/6_1_fill.sdc $(LANE_SWAP_RESULTS)/6_1_fill.sdc
	$(ORFS) -j1 FLOW_VARIANT=lane_swap do-6_report
	$(ORFS) -j1 FLOW_VARIANT=lane_swap do-gds
