# CLOCKS
create_clock -name clk_smp -period 8.138 [get_ports clk_smp]
create_clock -name clk_obs -period 8.138 [get_ports clk_obs]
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
# The implementation flow sets PIPIT_FLOW and leaves scan_en and scan_mode free, so that the scan enable
# and the test reset get their buffer trees and the shift paths get hold repair. They then take the
# port budget under SCAN PORTS.
set held_by_mode [expr {![info exists ::env(PIPIT_FLOW)]}]
if {$held_by_mode} {
  # Functional mode: every clock gate follows its enable flop, not the shift enable
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: registers are reset by the synchronizers, not straight from the reset ports
  set_case_analysis 0 [get_ports scan_mode]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {up_* fb_* scan_* rst_*}]
set_load 0.025 [get_ports dac_*]

source /opt/signoff/sdc.tcl

# UPSTREAM, WEST EDGE, CLK_SMP
set upstream_inputs [get_ports {up_i* up_q* up_valid up_packet up_rx_slot}]
set upstream_outputs [get_ports {up_ready up_status*}]
set upstream [at_mean_arrival clk_smp]
set_input_delay {*}$upstream -max 3.7 $upstream_inputs
set_input_delay {*}$upstream -min 0.0 $upstream_inputs
set_output_delay {*}$upstream -max 3.7 $upstream_outputs
set_output_delay {*}$upstream -min 0.0 $upstream_outputs

# FEEDBACK, SOUTH EDGE, CLK_OBS
set feedback_inputs [get_ports fb_*]
set feedback [at_mean_arrival clk_obs]
set_input_delay {*}$feedback -max 4.1 $feedback_inputs
set_input_delay {*}$feedback -min 0.0 $feedback_inputs

# DAC, EAST EDGE, CLK_SMP AT THE PIN
# The DAC retiming registers count from the clock at the block's pin, so these delays take no reference pin
set dac_inputs [get_ports dac_fifo_status*]
set dac_outputs [get_ports {dac_main_* dac_peak_* dac_valid}]
set_input_delay -clock clk_smp -max 5.3 $dac_inputs
set_input_delay -clock clk_smp -min 0.0 $dac_inputs
set_output_delay -clock clk_smp -max 5.3 $dac_outputs
set_output_delay -clock clk_smp -min 0.0 $dac_outputs

# SCAN PORTS, NORTH EDGE
# Chains 0 to 6 shift on clk_smp and chain 7 on clk_obs. They only shift in the shift mode, but the
# chain ends are still ports here and keep the functional port budget.
set smp_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set smp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$upstream -max 3.7 $smp_scan_inputs
set_input_delay {*}$upstream -min 0.0 $smp_scan_inputs
set_output_delay {*}$upstream -max 3.7 $smp_scan_outputs
set_output_delay {*}$upstream -min 0.0 $smp_scan_outputs
set_input_delay {*}$feedback -max 3.7 [get_ports {scan_in[7]}]
set_input_delay {*}$feedback -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$feedback -max 3.7 [get_ports {scan_out[7]}]
set_output_delay {*}$feedback -min 0.0 [get_ports {scan_out[7]}]
if {!$held_by_mode} {
  set_input_delay {*}$upstream -max 3.7 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$upstream -min 0.0 [get_ports {scan_en scan_mode}]
}

# ASYNCHRONOUS RESETS
# rst_smp_n and rst_obs_n keep no phase to either clock. They arrive with the west and south port budgets
# and here reach only the first stage of their own reset synchronizer, so each is bounded to one period
# with its port delay included, and its hold check is dropped.
set_input_delay {*}$upstream -max 3.7 [get_ports rst_smp_n]
set_input_delay {*}$upstream -min 0.0 [get_ports rst_smp_n]
set_input_delay {*}$feedback -max 4.1 [get_ports rst_obs_n]
set_input_delay {*}$feedback -min 0.0 [get_ports rst_obs_n]
if {$held_by_mode} {
  set_max_delay 8.138 -ignore_clock_latency -from [get_ports {rst_smp_n rst_obs_n}]
} else {
  # The flow leaves scan_mode free, so the ports also reach every register's reset pin through the test
  # bypass. That path exists only in the shift mode, and takes the shift mode's bound here.
  set_max_delay 16.0 -ignore_clock_latency -from [get_ports {rst_smp_n rst_obs_n}]
}
set_false_path -hold -from [get_ports {rst_smp_n rst_obs_n}]

# CLK_SMP AND CLK_OBS CROSSINGS
# The two clocks are asynchronous and meet only at two-flop synchronizers. Each crossing wire is bounded
# to half a period, so signals that change together (a capture request and its tag) reach the far side
# within one of its cycles. The hold check, which has no meaning between the two clocks, is dropped.
set synchronizer_inputs [get_pins */first_stage*/D]
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks {clk_smp clk_obs}] -to $synchronizer_inputs
set_false_path -hold -from [get_clocks {clk_smp clk_obs}] -to $synchronizer_inputs
