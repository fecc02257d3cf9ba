name,figure,value
pipit_dpd,bench_latency_cycles,29
pipit_dpd,bench_samples_per_kcycle,1000
pipit_dpd,cell_area_um2,817730
pipit_dpd,core_area_um2,3.78535e+06
pipit_dpd,die_area_um2,3.87263e+06
pipit_dpd,excepted_endpoints,10200
pipit_dpd,exceptions,12
pipit_dpd,hold_slack_ns,0.038163
pipit_dpd,max_delays_ns,28.138
pipit_dpd,period_ns,8.138
pipit_dpd,power_mw,108.761
pipit_dpd,setup_slack_ns,0.084365
pipit_dpd,synth_cells,49129
pipit_dpd,timed_endpoints,30876
pipit_dpd,wire_length_um,2.46982e+06
pipit_dpd_lane_swap,bench_latency_cycles,29
pipit_dpd_lane_swap,bench_samples_per_kcycle,1000
pipit_dpd_lane_swap,cell_area_um2,797719
pipit_dpd_lane_swap,core_area_um2,3.78535e+06
pipit_dpd_lane_swap,die_area_um2,3.87263e+06
pipit_dpd_lane_swap,excepted_endpoints,9740
pipit_dpd_lane_swap,exceptions,12
pipit_dpd_lane_swap,hold_slack_ns,0.027222
pipit_dpd_lane_swap,max_delays_ns,28.138
pipit_dpd_lane_swap,period_ns,8.138
pipit_dpd_lane_swap,power_mw,107.242
pipit_dpd_lane_swap,setup_slack_ns,0.164168
pipit_dpd_lane_swap,synth_cells,47818
pipit_dpd_lane_swap,timed_endpoints,30244
pipit_dpd_lane_swap,wire_length_um,2.40838e+06
