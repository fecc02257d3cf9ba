// Control, calibration and capture of pipit_dpd: packets, status, records, search and table update.
module pipit_control #(
  parameter int ITERATIONS = 12
) (
  input  logic        clk_ctrl,
  input  logic        clk_cal,
  input  logic        rst_smp_n,
  input  logic        rst_test_n,        // rst_smp_n in test mode, else high
  input  logic        clk_obs,
  input  logic        rst_obs_n,
  input  logic        s0_sample,
  input  logic [15:0] s0_i,
  input  logic [15:0] s0_q,
  input  logic        s0_packet,
  input  logic [15:0] s0_packet_i,
  input  logic [15:0] s0_packet_q,
  input  logic        s0_rx_slot,
  input  logic        b_sample,
  input  logic [15:0] b_index,
  input  logic [15:0] b_angle,
  input  logic [3:0]  fifo_status,
  input  logic [15:0] fb_i,
  input  logic [15:0] fb_q,
  input  logic        fb_valid,
  output logic        main_write,
  output logic [8:0]  main_write_bin,
  output logic [31:0] main_write_word,
  output logic        main_read,
  output logic [8:0]  main_read_bin,
  input  logic [31:0] main_read_word,
  output logic        peak_write,
  output logic [8:0]  peak_write_bin,
  output logic [31:0] peak_write_word,
  output logic        peak_read,
  output logic [8:0]  peak_read_bin,
  input  logic [31:0] peak_read_word,
  output logic        cal_clock_request,
  output logic [1:0]  dac_lanes,
  output logic [15:0] up_status,
  output logic        up_status_valid,
  output logic        up_status_error
);

  // CONFIGURATION AND STATUS
  logic        cal_start;
  logic [9:0]  cal_delay;
  logic [3:0]  gain_shift;
  logic [3:0]  phase_shift;
  logic [8:0]  peak_start;
  logic        host_write;
  logic        host_read;
  logic        host_path;
  logic [8:0]  host_bin;
  logic [31:0] host_word;
  logic        cal_busy;
  logic        cal_busy_tail;
  logic        cal_peer_ready;
  logic [1:0]  cal_state;
  logic [15:0] cal_result;
  logic [15:0] cal_peak;
  logic [15:0] cal_count;
  logic [5:0]  cal_events;

  pipit_config u_config (
    .clk             (clk_ctrl),
    .rst_n           (rst_smp_n),
    .s0_packet       (s0_packet),
    .s0_packet_i     (s0_packet_i),
    .s0_packet_q     (s0_packet_q),
    .s0_rx_slot      (s0_rx_slot),
    .fifo_status     (fifo_status),
    .cal_busy        (cal_busy),
    .cal_peer_ready  (cal_peer_ready),
    .cal_state       (cal_state),
    .cal_result      (cal_result),
    .cal_peak        (cal_peak),
    .cal_count       (cal_count),
    .cal_events      (cal_events),
    .cal_start       (cal_start),
    .cal_delay       (cal_delay),
    .gain_shift      (gain_shift),
    .phase_shift     (phase_shift),
    .peak_start      (peak_start),
    .dac_lanes       (dac_lanes),
    .host_write      (host_write),
    .host_read       (host_read),
    .host_path       (host_path),
    .host_bin        (host_bin),
    .host_word       (host_word),
    .main_read_word  (main_read_word),
    .peak_read_word  (peak_read_word),
    .up_status       (up_status),
    .up_status_valid (up_status_valid),
    .up_status_error (up_status_error)
  );

  // CALIBRATION SEQUENCE
  logic        request;
  logic        request_tag;
  logic        smp_running;
  logic        acknowledge;
  logic        acknowledge_tag;
  logic        acknowledge_fail;
  logic        obs_running;
  logic        iq_write;
  logic [8:0]  iq_address;
  logic        polar_write;
  logic [8:0]  polar_address;
  logic        record_read;
  logic [8:0]  record_address;
  logic        cap_read;
  logic [8:0]  cap_read_address;
  logic        filter_shift;
  logic        filter_window_valid;
  logic [1:0]  filter_phase;
  logic        search_start;
  logic        correlator_valid;
  logic        correlator_first;
  logic        correlator_last;
  logic        search_done;
  logic [3:0]  best_lag;
  logic [1:0]  best_phase;
  logic [16:0] best_peak;
  logic        updating;
  logic        update_done;

  pipit_cal_control #(.ITERATIONS(ITERATIONS)) u_cal (
    .clk_ctrl            (clk_ctrl),
    .clk_cal             (clk_cal),
    .rst_n               (rst_smp_n),
    .start               (cal_start),
    .delay               (cal_delay),
    .s0_sample           (s0_sample),
    .s0_rx_slot          (s0_rx_slot),
    .b_sample            (b_sample),
    .request             (request),
    .request_tag         (request_tag),
    .running             (smp_running),
    .obs_acknowledge     (acknowledge),
    .obs_tag             (acknowledge_tag),
    .obs_fail            (acknowledge_fail),
    .obs_running         (obs_running),
    .busy                (cal_busy),
    .busy_tail           (cal_busy_tail),
    .state               (cal_state),
    .peer_ready          (cal_peer_ready),
    .events              (cal_events),
    .result              (cal_result),
    .peak                (cal_peak),
    .count               (cal_count),
    .iq_write            (iq_write),
    .iq_address          (iq_address),
    .polar_write         (polar_write),
    .polar_address       (polar_address),
    .record_read         (record_read),
    .record_address      (record_address),
    .cap_read            (cap_read),
    .cap_address         (cap_read_address),
    .filter_shift        (filter_shift),
    .filter_window_valid (filter_window_valid),
    .filter_phase        (filter_phase),
    .search_start        (search_start),
    .correlator_valid    (correlator_valid),
    .correlator_first    (correlator_first),
    .correlator_last     (correlator_last),
    .search_done         (search_done),
    .best_lag            (best_lag),
    .best_phase          (best_phase),
    .best_peak           (best_peak),
    .updating            (updating),
    .update_done         (update_done)
  );

  // FEEDBACK CAPTURE
  logic        cap_write;
  logic [8:0]  cap_write_address;
  logic [31:0] cap_write_data;
  logic [31:0] cap_read_data;

  pipit_capture_obs u_capture (
    .clk              (clk_obs),
    .rst_n            (rst_obs_n),
    .fb_i             (fb_i),
    .fb_q             (fb_q),
    .fb_valid         (fb_valid),
    .request          (request),
    .request_tag      (request_tag),
    .peer_running     (smp_running),
    .acknowledge      (acknowledge),
    .acknowledge_tag  (acknowledge_tag),
    .acknowledge_fail (acknowledge_fail),
    .running          (obs_running),
    .cap_write        (cap_write),
    .cap_address      (cap_write_address),
    .cap_data         (cap_write_data)
  );

  // Written on clk_obs, read on clk_smp only after the acknowledge has crossed
  pipit_sram u_cap (
    .write_clk     (clk_obs),
    .write_enable  (cap_write),
    .write_address (cap_write_address),
    .write_data    (cap_write_data),
    .read_clk      (clk_cal),
    .read_enable   (cap_read),
    .read_address  (cap_read_address),
    .read_data     (cap_read_data)
  );

  // RECORDS
  logic [31:0] iq_word;
  logic [31:0] polar_word;

  pipit_records u_records (
    .clk           (clk_cal),
    .rst_n         (rst_smp_n),
    .iq_write      (iq_write),
    .iq_address    (iq_address),
    .sample_i      (s0_i),
    .sample_q      (s0_q),
    .polar_write   (polar_write),
    .polar_address (polar_address),
    .index         (b_index),
    .angle         (b_angle),
    .read          (record_read),
    .read_address  (record_address),
    .iq_word       (iq_word),
    .polar_word    (polar_word)
  );

  // FRACTIONAL-DELAY FILTER
  logic        y_valid;
  logic [16:0] y_i;
  logic [16:0] y_q;

  pipit_fd_filter u_filter (
    .clk          (clk_cal),
    .rst_n        (rst_smp_n),
    .shift        (filter_shift),
    .sample       (cap_read_data),
    .window_valid (filter_window_valid),
    .phase        (filter_phase),
    .y_valid      (y_valid),
    .y_i          (y_i),
    .y_q          (y_q)
  );

  // DELAY SEARCH
  pipit_correlator u_correlator (
    .clk            (clk_cal),
    .rst_n          (rst_smp_n),
    .start          (search_start),
    .sample_valid   (correlator_valid),
    .sample_first   (correlator_first),
    .sample_last    (correlator_last),
    .record         (iq_word),
    .y_i            (y_i),
    .y_q            (y_q),
    .done           (search_done),
    .best_lag       (best_lag),
    .best_phase     (best_phase),
    .best_peak      (best_peak)
  );

  // TABLE UPDATE
  logic        update_main_read;
  logic [8:0]  update_main_read_bin;
  logic        update_peak_read;
  logic [8:0]  update_peak_read_bin;
  logic        update_main_write;
  logic [8:0]  update_main_write_bin;
  logic [31:0] update_main_write_word;
  logic        update_peak_write;
  logic [8:0]  update_peak_write_bin;
  logic [31:0] update_peak_write_word;

  pipit_lms #(.ITERATIONS(ITERATIONS)) u_lms (
    .clk                 (clk_cal),
    .rst_n               (rst_smp_n),
    .active              (updating),
    .y_valid             (y_valid),
    .y_i                 (y_i),
    .y_q                 (y_q),
    .iq_word             (iq_word),
    .polar_word          (polar_word),
    .gain_shift          (gain_shift),
    .phase_shift         (phase_shift),
    .peak_start          (peak_start),
    .main_read           (update_main_read),
    .main_read_bin       (update_main_read_bin),
    .main_read_word      (main_read_word),
    .peak_read           (update_peak_read),
    .peak_read_bin       (update_peak_read_bin),
    .peak_read_word      (peak_read_word),
    .main_write          (update_main_write),
    .main_write_bin      (update_main_write_bin),
    .main_write_word     (update_main_write_word),
    .peak_write          (update_peak_write),
    .peak_write_bin      (update_peak_write_bin),
    .peak_write_word     (update_peak_write_word),
    .main_write_pin      (main_write),
    .main_write_bin_pin  (main_write_bin),
    .main_write_word_pin (main_write_word),
    .peak_write_pin      (peak_write),
    .peak_write_bin_pin  (peak_write_bin),
    .peak_write_word_pin (peak_write_word),
    .done                (update_done)
  );

  // TABLE PIN REGISTERS
  // Host requests load these at the edge after S0, before G_CAL can open, so they run on the
  // ungated clock. The host is refused while a calibration runs, so the two sources never meet.
  // In functional mode they clear synchronously, so that the clear reaches every table pin as a timed
  // path from the reset synchronizer, at one edge. Test mode clears them at once through rst_test_n.
  logic host_main_write;
  logic host_peak_write;
  logic host_main_read;
  logic host_peak_read;

  assign host_main_write = host_write && !host_path;
  assign host_peak_write = host_write && host_path;
  assign host_main_read = host_read && !host_path;
  assign host_peak_read = host_read && host_path;

  always_ff @(posedge clk_ctrl or negedge rst_test_n) begin
    if (!rst_test_n) begin
      main_write <= 1'b0;
      main_write_bin <= '0;
      main_write_word <= '0;
      main_read <= 1'b0;
      main_read_bin <= '0;
      peak_write <= 1'b0;
      peak_write_bin <= '0;
      peak_write_word <= '0;
      peak_read <= 1'b0;
      peak_read_bin <= '0;
    end else if (!rst_smp_n) begin
      main_write <= 1'b0;
      main_write_bin <= '0;
      main_write_word <= '0;
      main_read <= 1'b0;
      main_read_bin <= '0;
      peak_write <= 1'b0;
      peak_write_bin <= '0;
      peak_write_word <= '0;
      peak_read <= 1'b0;
      peak_read_bin <= '0;
    end else begin
      main_write <= host_main_write || update_main_write;
      main_write_bin <= host_main_write ? host_bin : update_main_write_bin;
      main_write_word <= host_main_write ? host_word : update_main_write_word;
      main_read <= host_main_read || update_main_read;
      main_read_bin <= host_main_read ? host_bin : update_main_read_bin;
      peak_write <= host_peak_write || update_peak_write;
      peak_write_bin <= host_peak_write ? host_bin : update_peak_write_bin;
      peak_write_word <= host_peak_write ? host_word : update_peak_write_word;
      peak_read <= host_peak_read || update_peak_read;
      peak_read_bin <= host_peak_read ? host_bin : update_peak_read_bin;
    end
  end

  // G_CAL REQUEST
  // A packet opens G_CAL for the macro edge of a host table access, a host read in the pins for
  // the read register edge, and one cycle after a calibration lets every G_CAL flop settle to idle
  assign cal_clock_request = s0_packet || cal_busy || cal_busy_tail || main_read || peak_read;

endmodule
