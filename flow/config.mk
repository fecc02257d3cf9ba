PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON_EXE ?= python3

# DESIGN
export DESIGN_NAME = pipit_dpd
export DESIGN_NICKNAME = pipit_dpd
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export PIPIT_FLOW = 1
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# MACROS AND CORNERS
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# The ABC area script maps for delay on this kit; its buffers are removed before the floorplan
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# The DAC port registers stay modules, so that their flops are not merged with the same flags inside.
# The frontend names each module after its instance.
export SYNTH_KEEP_MODULES = pipit_drive_port$$pipit_dpd.u_main_drive.u_port pipit_drive_port$$pipit_dpd.u_peak_drive.u_port
export ABC_CLOCK_PERIOD_IN_PS = 8138
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/synth_count.tcl

# FLOORPLAN
export CORE_UTILIZATION_TARGET = 0.52
export CORE_ASPECT = 1.6
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_post.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PRE_PDN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
# Routability-driven placement spreads the cells round the inner macro block, whose pin edges and
# channels were the most crowded in global routing (run final-2)
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_pre.tcl

# CLOCK TREE
# The trunk, gates and part roots are built by flow/trunk.tcl, which also appends the part nets to
# CTS_ARGS (-clk_nets), so the tree builder buffers only those. Leaf clusters of 8 keep the kit's fanout
# limit, and 200 um between buffers keeps each part's tree to a few levels. The tree builder would put
# its own spacing rule on half of its levels by default; -apply_ndr none turns that off, so that the one
# rule on clock routes is the double width and spacing of flow/global_route_pre.tcl.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 200 \
	-repair_clock_nets -apply_ndr none

# Timing is repaired in POST_CTS_TCL, after the SDC is read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export PIPIT_SDC = $(PROJECT_DIR)/constraints/func.sdc
export HOLD_SLACK_MARGIN = 0.1
# Extracted routes read setup 0.5 ns worse than the flow's estimate on the long detoured nets (run
# final-2), so repair after the tree aims 0.25 ns past zero. Slew and capacitance keep 20% margins,
# so that long nets are not left to the ECO.
export SETUP_SLACK_MARGIN = 0.25
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl
# Repair after global routing runs in POST_GLOBAL_ROUTE_TCL, once the clock branches are balanced
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_post.tcl

# ROUTING AND FILL
# Plain fill only: the kit's decap cells break M1.b once placed after detailed routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
