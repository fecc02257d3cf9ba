// Doherty drive splitter with split-table calibration for one transmit chain.
module pipit_dpd #(
  parameter int CORDIC_ITERATIONS = 10
) (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_obs,
  input  logic        rst_obs_n,
  input  logic [15:0] up_i,
  input  logic [15:0] up_q,
  input  logic        up_valid,
  input  logic        up_packet,
  input  logic        up_rx_slot,
  output logic        up_ready,
  output logic [15:0] up_status,
  output logic        up_status_valid,
  output logic        up_status_error,
  input  logic [15:0] fb_i,
  input  logic [15:0] fb_q,
  input  logic        fb_valid,
  output logic [15:0] dac_main_i,
  output logic [15:0] dac_main_q,
  output logic [15:0] dac_peak_i,
  output logic [15:0] dac_peak_q,
  output logic        dac_valid,
  input  logic [3:0]  dac_fifo_status,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic clk_ctrl;
  logic clk_lookup;
  logic clk_main;
  logic clk_peak;
  logic clk_cal;
  logic rst_smp_sync_n;
  logic rst_obs_sync_n;
  logic rst_smp_test_n;
  logic main_busy;
  logic [1:0] dac_lanes;  // DAC_LANES: [0] main, [1] peak
  logic peak_busy;
  logic main_valid;
  logic peak_valid;
  logic cal_clock_request;

  pipit_reset_sync u_reset_smp (
    .clk        (clk_smp),
    .rst_port_n (rst_smp_n),
    .scan_mode  (scan_mode),
    .rst_n      (rst_smp_sync_n)
  );

  assign rst_smp_test_n = rst_smp_sync_n || !scan_mode;

  pipit_reset_sync u_reset_obs (
    .clk        (clk_obs),
    .rst_port_n (rst_obs_n),
    .scan_mode  (scan_mode),
    .rst_n      (rst_obs_sync_n)
  );

  pipit_clock_control #(
    .ITERATIONS (CORDIC_ITERATIONS)
  ) u_clock_control (
    .clk_smp           (clk_smp),
    .rst_n             (rst_smp_sync_n),
    .scan_en           (scan_en),
    .up_rx_slot        (up_rx_slot),
    .main_busy         (main_busy),
    .main_valid        (main_valid),
    .peak_busy         (peak_busy),
    .peak_valid        (peak_valid),
    .cal_clock_request (cal_clock_request),
    .clk_ctrl          (clk_ctrl),
    .clk_lookup        (clk_lookup),
    .clk_main          (clk_main),
    .clk_peak          (clk_peak),
    .clk_cal           (clk_cal)
  );

  // S0: PORT REGISTERS
  logic        s0_sample;
  logic [15:0] s0_i;
  logic [15:0] s0_q;
  logic        s0_packet;
  logic [15:0] s0_packet_i;
  logic [15:0] s0_packet_q;
  logic        s0_rx_slot;

  pipit_input u_input (
    .clk         (clk_ctrl),
    .rst_n       (rst_smp_sync_n),
    .up_i        (up_i),
    .up_q        (up_q),
    .up_valid    (up_valid),
    .up_packet   (up_packet),
    .up_rx_slot  (up_rx_slot),
    .up_ready    (up_ready),
    .s0_sample   (s0_sample),
    .s0_i        (s0_i),
    .s0_q        (s0_q),
    .s0_packet   (s0_packet),
    .s0_packet_i (s0_packet_i),
    .s0_packet_q (s0_packet_q),
    .s0_rx_slot  (s0_rx_slot)
  );

  // V1 TO VN: ENVELOPE AND ANGLE
  logic        b_sample;
  logic [16:0] b_envelope;
  logic [15:0] b_angle;

  pipit_cordic_vector #(
    .ITERATIONS (CORDIC_ITERATIONS),
    .IN_WIDTH   (16)
  ) u_vector (
    .clk       (clk_lookup),
    .rst_n     (rst_smp_sync_n),
    .valid_in  (s0_sample),
    .in_i      (s0_i),
    .in_q      (s0_q),
    .valid_out (b_sample),
    .envelope  (b_envelope),
    .angle     (b_angle)
  );

  // B: BIN AND FRACTION
  logic [8:0]  lookup_bin;
  logic [15:0] b_index;
  logic [6:0]  x_fraction;
  logic        i2_sample;
  logic [16:0] i2_envelope;
  logic [15:0] i2_angle;

  pipit_bin_map u_bin_map (
    .clk         (clk_lookup),
    .rst_n       (rst_smp_sync_n),
    .b_sample    (b_sample),
    .b_envelope  (b_envelope),
    .b_angle     (b_angle),
    .lookup_bin  (lookup_bin),
    .b_index     (b_index),
    .x_fraction  (x_fraction),
    .i2_sample   (i2_sample),
    .i2_envelope (i2_envelope),
    .i2_angle    (i2_angle)
  );

  // CONTROL, CALIBRATION AND STATUS
  logic [3:0]  fifo_status;
  logic        main_write;
  logic [8:0]  main_write_bin;
  logic [31:0] main_write_word;
  logic        main_read;
  logic [8:0]  main_read_bin;
  logic [31:0] main_read_word;
  logic        peak_write;
  logic [8:0]  peak_write_bin;
  logic [31:0] peak_write_word;
  logic        peak_read;
  logic [8:0]  peak_read_bin;
  logic [31:0] peak_read_word;

  // DAC FIFO flags are taken at the east edge on the ungated branch
  always_ff @(posedge clk_ctrl or negedge rst_smp_sync_n) begin
    if (!rst_smp_sync_n) begin
      fifo_status <= '0;
    end else begin
      fifo_status <= dac_fifo_status;
    end
  end

  pipit_control #(
    .ITERATIONS (CORDIC_ITERATIONS)
  ) u_control (
    .clk_ctrl          (clk_ctrl),
    .clk_cal           (clk_cal),
    .rst_smp_n         (rst_smp_sync_n),
    .rst_test_n        (rst_smp_test_n),
    .clk_obs           (clk_obs),
    .rst_obs_n         (rst_obs_sync_n),
    .s0_sample         (s0_sample),
    .s0_i              (s0_i),
    .s0_q              (s0_q),
    .s0_packet         (s0_packet),
    .s0_packet_i       (s0_packet_i),
    .s0_packet_q       (s0_packet_q),
    .s0_rx_slot        (s0_rx_slot),
    .b_sample          (b_sample),
    .b_index           (b_index),
    .b_angle           (b_angle),
    .fifo_status       (fifo_status),
    .fb_i              (fb_i),
    .fb_q              (fb_q),
    .fb_valid          (fb_valid),
    .main_write        (main_write),
    .main_write_bin    (main_write_bin),
    .main_write_word   (main_write_word),
    .main_read         (main_read),
    .main_read_bin     (main_read_bin),
    .main_read_word    (main_read_word),
    .peak_write        (peak_write),
    .peak_write_bin    (peak_write_bin),
    .peak_write_word   (peak_write_word),
    .peak_read         (peak_read),
    .peak_read_bin     (peak_read_bin),
    .peak_read_word    (peak_read_word),
    .cal_clock_request (cal_clock_request),
    .dac_lanes         (dac_lanes),
    .up_status         (up_status),
    .up_status_valid   (up_status_valid),
    .up_status_error   (up_status_error)
  );

  // R, X: TABLES
  logic [15:0] main_x_gain;
  logic [15:0] main_x_phase;
  logic [16:0] main_x_gain_slope;
  logic [15:0] main_x_phase_slope;
  logic [15:0] peak_x_gain;
  logic [15:0] peak_x_phase;
  logic [16:0] peak_x_gain_slope;
  logic [15:0] peak_x_phase_slope;

  pipit_table_path u_main_table (
    .clk_lookup    (clk_lookup),
    .clk_cal       (clk_cal),
    .rst_n         (rst_smp_sync_n),
    .lookup_bin    (lookup_bin),
    .lookup_enable (b_sample),
    .x_gain        (main_x_gain),
    .x_phase       (main_x_phase),
    .x_gain_slope  (main_x_gain_slope),
    .x_phase_slope (main_x_phase_slope),
    .write         (main_write),
    .write_bin     (main_write_bin),
    .write_word    (main_write_word),
    .read          (main_read),
    .read_bin      (main_read_bin),
    .read_word     (main_read_word)
  );

  pipit_table_path u_peak_table (
    .clk_lookup    (clk_lookup),
    .clk_cal       (clk_cal),
    .rst_n         (rst_smp_sync_n),
    .lookup_bin    (lookup_bin),
    .lookup_enable (b_sample),
    .x_gain        (peak_x_gain),
    .x_phase       (peak_x_phase),
    .x_gain_slope  (peak_x_gain_slope),
    .x_phase_slope (peak_x_phase_slope),
    .write         (peak_write),
    .write_bin     (peak_write_bin),
    .write_word    (peak_write_word),
    .read          (peak_read),
    .read_bin      (peak_read_bin),
    .read_word     (peak_read_word)
  );

  // I1, I2: INTERPOLATION
  logic [15:0] main_i2_gain;
  logic [15:0] main_i2_phase;
  logic [15:0] peak_i2_gain;
  logic [15:0] peak_i2_phase;

  pipit_interp u_main_interp (
    .clk           (clk_lookup),
    .rst_n         (rst_smp_sync_n),
    .x_gain        (main_x_gain),
    .x_phase       (main_x_phase),
    .x_gain_slope  (main_x_gain_slope),
    .x_phase_slope (main_x_phase_slope),
    .x_fraction    (x_fraction),
    .i2_gain       (main_i2_gain),
    .i2_phase      (main_i2_phase)
  );

  pipit_interp u_peak_interp (
    .clk           (clk_lookup),
    .rst_n         (rst_smp_sync_n),
    .x_gain        (peak_x_gain),
    .x_phase       (peak_x_phase),
    .x_gain_slope  (peak_x_gain_slope),
    .x_phase_slope (peak_x_phase_slope),
    .x_fraction    (x_fraction),
    .i2_gain       (peak_i2_gain),
    .i2_phase      (peak_i2_phase)
  );

  // A1 TO O: DRIVES
  // dac_valid comes from the main drive. The peak drive keeps its own sample flags, so G_PEAK follows
  // the flops behind it and its enable flop stays distinct from G_MAIN's.

  pipit_drive #(
    .ITERATIONS     (CORDIC_ITERATIONS),
    .SEPARATE_VALID (1'b1)
  ) u_main_drive (
    .clk         (clk_main),
    .rst_n       (rst_smp_sync_n),
    .swap        (dac_lanes[0]),
    .i2_sample   (i2_sample),
    .i2_envelope (i2_envelope),
    .i2_angle    (i2_angle),
    .i2_gain     (main_i2_gain),
    .i2_phase    (main_i2_phase),
    .drive_i     (dac_main_i),
    .drive_q     (dac_main_q),
    .drive_valid  (dac_valid),
    .sample_valid (main_valid),
    .busy         (main_busy)
  );

  pipit_drive #(
    .ITERATIONS     (CORDIC_ITERATIONS),
    .SEPARATE_VALID (1'b0)
  ) u_peak_drive (
    .clk         (clk_peak),
    .rst_n       (rst_smp_sync_n),
    .swap        (dac_lanes[1]),
    .i2_sample   (i2_sample),
    .i2_envelope (i2_envelope),
    .i2_angle    (i2_angle),
    .i2_gain     (peak_i2_gain),
    .i2_phase    (peak_i2_phase),
    .drive_i     (dac_peak_i),
    .drive_q     (dac_peak_q),
    .drive_valid  (),
    .sample_valid (peak_valid),
    .busy         (peak_busy)
  );

  // SCAN
  // Chains are stitched after placement, so the outputs are tied low here
  assign scan_out = '0;

endmodule
