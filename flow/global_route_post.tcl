# HOLD AT MACRO INPUTS WITH GLOBAL-ROUTE PARASITICS
# The clock tree step judges the macro pins with placement parasitics, which read them met; with the
# routed clock nets some are short again
source $::env(FLOW_SCRIPTS)/macro_hold.tcl
global_route -start_incremental
macro_hold_repair -global_routing
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
