# EXTRACTION FOR THE FUNCTIONAL ECO, IN A SESSION OF ITS OWN
# extract_parasitics rewrites the wires of the database that it reads: in run lane-swap-2 a detailed
# route with no faults came out of it with about 9,800 minimum-area faults, spacing faults and shorts
# (drt::check_drc: 0 markers in a 100 um box before it, 1,932 after it). flow/eco_functional.tcl
# therefore writes its database, and this session reads the copy, extracts it and writes the SPEF; the
# ECO's own session keeps its wires as the router wrote them.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
