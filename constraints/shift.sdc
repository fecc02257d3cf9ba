# CLOCKS
# Both clock ports carry the 50 MHz scan clock in this mode
create_clock -name clk_smp -period 20.0 [get_ports clk_smp]
create_clock -name clk_obs -period 20.0 [get_ports clk_obs]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: registers are reset straight from the reset ports, bypassing the synchronizers
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {up_* fb_* scan_* rst_*}]
set_load 0.025 [get_ports dac_*]

source /opt/signoff/sdc.tcl

set smp [at_mean_arrival clk_smp]
set obs [at_mean_arrival clk_obs]

# SCAN CHAINS, NORTH EDGE
# Chains 0 to 6 shift on clk_smp and chain 7 on clk_obs
set smp_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set smp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$smp -max 8.0 $smp_scan_inputs
set_input_delay {*}$smp -min 0.0 $smp_scan_inputs
set_output_delay {*}$smp -max 8.0 $smp_scan_outputs
set_output_delay {*}$smp -min 0.0 $smp_scan_outputs
set_input_delay {*}$obs -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$obs -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$obs -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$obs -min 0.0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
# They are held by the tester during shift and keep the shift port budget
set smp_inputs [get_ports {up_i* up_q* up_valid up_packet up_rx_slot dac_fifo_status*}]
set smp_outputs [get_ports {up_ready up_status* dac_main_* dac_peak_* dac_valid}]
set_input_delay {*}$smp -max 8.0 $smp_inputs
set_input_delay {*}$smp -min 0.0 $smp_inputs
set_output_delay {*}$smp -max 8.0 $smp_outputs
set_output_delay {*}$smp -min 0.0 $smp_outputs
set_input_delay {*}$obs -max 8.0 [get_ports fb_*]
set_input_delay {*}$obs -min 0.0 [get_ports fb_*]

# ASYNCHRONOUS RESETS
# The reset ports are held inactive through shift and keep no phase to the scan clock. Here they reach
# every register's reset pin through the test bypass, so each is bounded, port delay included, and its
# removal check is dropped.
set_input_delay {*}$smp -max 8.0 [get_ports rst_smp_n]
set_input_delay {*}$smp -min 0.0 [get_ports rst_smp_n]
set_input_delay {*}$obs -max 8.0 [get_ports rst_obs_n]
set_input_delay {*}$obs -min 0.0 [get_ports rst_obs_n]
set_max_delay 16.0 -ignore_clock_latency -from [get_ports {rst_smp_n rst_obs_n}]
set_false_path -hold -from [get_ports {rst_smp_n rst_obs_n}]

# CLK_SMP AND CLK_OBS CROSSINGS
# The functional crossings still end at the synchronizers' first stages, whose D input is not shifted.
# They keep the functional bound, and the hold check between the two clocks is dropped.
set synchronizer_inputs [get_pins */first_stage*/D]
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks {clk_smp clk_obs}] -to $synchronizer_inputs
set_false_path -hold -from [get_clocks {clk_smp clk_obs}] -to $synchronizer_inputs
