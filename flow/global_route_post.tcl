# CLOCK BRANCH BALANCE
# Four passes at most, because each swap changes the cell's own delay and its neighbours' placement
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  global_route -start_incremental
  set changed [clock_balance]
  detailed_placement
  global_route -end_incremental
  if {$changed == 0} {
    break
  }
}

# REPAIR WITH GLOBAL-ROUTE PARASITICS
# The flow's own repair is skipped (SKIP_INCREMENTAL_REPAIR), so that it runs here on the balanced tree.
# The swapped stage cells leave nets marked stale, which only a placement estimate clears (else the
# resizer stops with EST-0104), so the global-route estimate follows one.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# HOLD AT MACRO INPUTS WITH GLOBAL-ROUTE PARASITICS
# The clock tree step judges the macro pins with placement parasitics, which read them met; with the
# routed clock nets some are short again
source $::env(FLOW_SCRIPTS)/macro_hold.tcl
estimate_parasitics -global_routing
global_route -start_incremental
macro_hold_repair -global_routing
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
clock_window
source $::env(FLOW_SCRIPTS)/clock_leaves.tcl
clock_leaf_report
clock_slew_check 0.18
write_guides $::env(RESULTS_DIR)/route.guide
