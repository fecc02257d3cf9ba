# SLOW-CORNER TIMING OF A PLACED DATABASE
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -format end
