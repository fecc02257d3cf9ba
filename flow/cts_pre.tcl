source $::env(FLOW_SCRIPTS)/scan_enable.tcl
source $::env(FLOW_SCRIPTS)/trunk.tcl
global_connect
