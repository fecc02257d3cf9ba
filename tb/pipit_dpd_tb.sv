`timescale 1ns/1ps

module pipit_dpd_tb;

  // PORTS

  logic        clk_smp = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        clk_obs = 1'b0;
  logic        rst_obs_n = 1'b0;
  logic [15:0] up_i = '0;
  logic [15:0] up_q = '0;
  logic        up_valid = 1'b0;
  logic        up_packet = 1'b0;
  logic        up_rx_slot = 1'b0;
  logic        up_ready;
  logic [15:0] up_status;
  logic        up_status_valid;
  logic        up_status_error;
  logic [15:0] fb_i = '0;
  logic [15:0] fb_q = '0;
  logic        fb_valid = 1'b1;
  logic [15:0] dac_main_i;
  logic [15:0] dac_main_q;
  logic [15:0] dac_peak_i;
  logic [15:0] dac_peak_q;
  logic        dac_valid;
  logic [3:0]  dac_fifo_status = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  pipit_dpd dut (
    .clk_smp         (clk_smp),
    .rst_smp_n       (rst_smp_n),
    .clk_obs         (clk_obs),
    .rst_obs_n       (rst_obs_n),
    .up_i            (up_i),
    .up_q            (up_q),
    .up_valid        (up_valid),
    .up_packet       (up_packet),
    .up_rx_slot      (up_rx_slot),
    .up_ready        (up_ready),
    .up_status       (up_status),
    .up_status_valid (up_status_valid),
    .up_status_error (up_status_error),
    .fb_i            (fb_i),
    .fb_q            (fb_q),
    .fb_valid        (fb_valid),
    .dac_main_i      (dac_main_i),
    .dac_main_q      (dac_main_q),
    .dac_peak_i      (dac_peak_i),
    .dac_peak_q      (dac_peak_q),
    .dac_valid       (dac_valid),
    .dac_fifo_status (dac_fifo_status),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CONSTANTS

  localparam int RING = 256;
  localparam int BINS = 512;

  localparam int REG_WRITE = 1;
  localparam int REG_READ = 2;
  localparam int TABLE_GAIN = 3;
  localparam int TABLE_WRITE = 4;
  localparam int TABLE_READ_GAIN = 5;
  localparam int TABLE_READ_PHASE = 6;
  localparam int CAL_START = 7;

  localparam int ID = 0;
  localparam int CAL_DELAY = 1;
  localparam int CAL_STEP = 2;
  localparam int PEAK_START = 3;
  localparam int CAL_STATE = 4;
  localparam int CAL_RESULT = 5;
  localparam int CAL_PEAK = 6;
  localparam int FLAGS = 7;
  localparam int CAL_COUNT = 8;
  localparam int DAC_LANES = 9;

  localparam int BAD_REQUEST = 1;
  localparam int BUSY = 2;
  localparam int RX_SLOT = 3;
  localparam int PEER_RESET = 4;

  // status expectations
  localparam int S_NOCHECK = 0;   // nothing checked
  localparam int S_NONE = 1;      // no status word
  localparam int S_VALUE = 2;     // status word, error flag and value
  localparam int S_ERROR = 3;     // status word and error flag
  localparam int S_ANY = 4;       // status word
  localparam int S_STATE = 5;     // CAL_STATE while a calibration may run
  localparam int S_OLD = 6;       // result register while a calibration runs: the old value until it ends

  // drive expectations
  localparam int D_NOCHECK = 0;
  localparam int D_ZERO = 1;      // dac_valid low, drive zero
  localparam int D_VALID = 2;     // dac_valid high
  localparam int D_VALUE = 3;     // dac_valid high and the drive
  localparam int D_PENDING = 4;   // as D_VALUE, judged once no LMS write can have landed

  // calibration as the bench knows it
  localparam int CAL_IDLE = 0;
  localparam int CAL_RUNNING = 1;
  localparam int CAL_UNSURE = 2;

  localparam int PEER_OK = 0;
  localparam int PEER_IN_RESET = 1;
  localparam int PEER_UNSURE = 2;

  int angles [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  // RUN SETTINGS

  real   period_ns = 8.138;
  real   obs_phase_ns = 3.1;
  int    seed = 1;
  string test_name = "workload";
  int    iterations = 12;
  int    latency = 33;
  int    errors = 0;
  int    drives_checked = 0;
  int    drives_pending = 0;
  int    statuses_checked = 0;

  // CLOCKS

  logic obs_grid = 1'b0;
  bit   obs_running = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.138;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($urandom(seed));
    if (seed != 1) obs_phase_ns = 1.2 + ($urandom_range(5500, 0) / 1000.0);
    forever #(period_ns / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #0.001;
    #(obs_phase_ns);
    forever #(period_ns / 2.0) obs_grid = ~obs_grid;
  end

  // clk_obs is held low while stopped; obs_running only changes with obs_grid low
  assign clk_obs = obs_grid & obs_running;

  int unsigned smp_edge = 0;

  always @(posedge clk_smp) smp_edge = smp_edge + 1;

  // WATCHDOG

  initial begin
    #(period_ns * 400000.0);
    $display("BENCH FAIL watchdog: run did not finish in 400000 cycles");
    $finish;
  end

  // REPORTING

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", smp_edge + 1, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endtask

  // REFERENCE DATAPATH

  function automatic int signed16(input int value);
    return int'($signed(value[15:0]));
  endfunction

  function automatic int saturate16(input int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  task automatic cordic_vector(input int i, input int q, output int envelope, output int angle);
    int x;
    int y;
    int z;
    int x_next;
    if (i < 0) begin
      x = -i;
      y = -q;
      z = 32768;
    end else begin
      x = i;
      y = q;
      z = 0;
    end
    for (int k = 0; k < iterations; k++) begin
      if (y >= 0) begin
        x_next = x + (y >>> k);
        y = y - (x >>> k);
        z = z + angles[k];
      end else begin
        x_next = x - (y >>> k);
        y = y + (x >>> k);
        z = z - angles[k];
      end
      x = x_next;
    end
    envelope = x;
    angle = z & 'hFFFF;
  endtask

  function automatic int table_index(input int envelope);
    int index;
    index = (envelope * 4975) >>> 12;
    if (index >= 65536) index = 511 << 7;
    return index;
  endfunction

  task automatic cordic_rotate(input int amplitude, input int theta, output int drive_i,
                               output int drive_q);
    int x;
    int y;
    int z;
    int x_next;
    bit flip;
    theta = theta & 'hFFFF;
    flip = (theta[15:14] == 2'b01) || (theta[15:14] == 2'b10);
    z = flip ? signed16(theta + 'h8000) : signed16(theta);
    x = amplitude;
    y = 0;
    for (int k = 0; k < iterations; k++) begin
      if (z >= 0) begin
        x_next = x - (y >>> k);
        y = y + (x >>> k);
        z = signed16(z - angles[k]);
      end else begin
        x_next = x + (y >>> k);
        y = y - (x >>> k);
        z = signed16(z + angles[k]);
      end
      x = x_next;
    end
    if (flip) begin
      x = -x;
      y = -y;
    end
    drive_i = saturate16(x);
    drive_q = saturate16(y);
  endtask

  task automatic path_drive(input int envelope, input int angle, input int index,
                            input logic [31:0] lower, input logic [31:0] upper,
                            output int drive_i, output int drive_q);
    int bin;
    int fraction;
    int gain_slope;
    int phase_slope;
    int gain;
    int phase;
    int amplitude;
    bin = index >> 7;
    fraction = index & 'h7F;
    if (bin == BINS - 1) begin
      gain_slope = 0;
      phase_slope = 0;
    end else begin
      gain_slope = int'(upper[31:16]) - int'(lower[31:16]);
      phase_slope = signed16(int'(upper[15:0]) - int'(lower[15:0]));
    end
    gain = int'(lower[31:16]) + ((fraction * gain_slope) >>> 7);
    phase = (int'(lower[15:0]) + ((fraction * phase_slope) >>> 7)) & 'hFFFF;
    amplitude = int'((longint'(envelope) * longint'(gain)) >>> 17);
    cordic_rotate(amplitude, angle + phase, drive_i, drive_q);
  endtask

  // TABLE MIRRORS

  // lookup copy (LIVE and NEXT, changed when a write lands) and updater copy (UPD)
  logic [31:0] lookup_table [2][BINS];
  bit          lookup_known [2][BINS];
  logic [31:0] upd_table [2][BINS];
  bit          upd_known [2][BINS];
  bit          lookups_unknown = 1'b0;

  // The update's writes land in cycles that are not specified, but none lands before CAL_STATE
  // shows the update. Drives looked up after a CAL_START are compared at once, and a mismatch
  // counts as soon as a CAL_STATE read shows that its lookup came before the update.
  bit          lookups_pending = 1'b0;
  int          lookups_before_update = -1;   // last sample cycle known to read unchanged tables
  int          pending_mismatch = -1;        // sample cycle of the first mismatch not yet judged
  string       pending_message;

  // Likewise a result register read while a calibration runs
  int          state_before_update = -1;     // last cycle in which CAL_STATE showed the capture or the search
  int          pending_result = -1;
  string       pending_result_message;

  typedef struct {
    int          land;
    int          path;
    int          bin;
    logic [31:0] value;
  } write_t;

  write_t pending_writes[$];

  // SCOREBOARD RINGS

  bit          record_valid [RING];
  bit          record_sample [RING];
  int          record_i [RING];
  int          record_q [RING];

  int          drive_kind [RING];
  int          drive_value [RING][4];

  int          status_kind [RING];
  bit          status_error [RING];
  int          status_value [RING];

  bit          seen_status [RING];
  bit          seen_error [RING];
  int          seen_value [RING];
  int          seen_dac_valid [RING];

  bit          checks_on = 1'b0;
  bit          datapath_ready = 1'b0;
  int          cycle = 0;

  // DAC LANE ORDER

  typedef struct {
    int first_cycle;
    int lanes;
  } lane_change_t;

  lane_change_t lane_changes[$];
  int           port_lanes = 0;           // DAC_LANES as it acts on the drive of the cycle being checked
  int           port_lanes_of [RING];
  int           lanes_told [RING];        // per path, whether the checked drive reads differently in the other order
  bit           lanes_pinned = 1'b0;      // every change of order must show in the drives either side of it
  int           loop_lanes = 0;           // lane order of the DACs in the outside loop

  // REGISTER AND CALIBRATION MODEL

  int   reg_cal_delay;
  int   reg_cal_step;
  int   reg_peak_start;
  int   staging;
  int   flags;
  bit   flags_known;
  int   cal_result;
  int   cal_peak;
  int   cal_count;
  int   reg_dac_lanes;
  int   cal_mode;
  int   cal_start_cycle;
  int   cal_unsure_until;
  int   peer_state;
  int   peer_ok_cycle;
  int   peer_in_reset_cycle;

  task automatic model_reset_registers();
    reg_cal_delay = 'h18;
    reg_cal_step = 'h22;
    reg_peak_start = 'h100;
    staging = 0;
    flags = 0;
    flags_known = 1'b1;
    cal_result = 0;
    cal_peak = 0;
    cal_count = 0;
    reg_dac_lanes = 0;
    port_lanes = 0;
    lane_changes.delete();
    cal_mode = CAL_IDLE;
    cal_unsure_until = 0;
  endtask

  // STREAM EXPECTATIONS

  bit          stream_active = 1'b0;
  int          stream_status_kind;
  bit          stream_status_error;
  int          stream_status_value;
  int          stream_drive_kind;
  int          stream_drive [4];
  bit          stream_own_status [RING];   // status judged by the bench's own model
  bit          stream_calibrating;

  // OUTSIDE LOOP

  int   loop_delay = 0;
  bit   loop_half = 1'b0;
  int   loop_quarters = 0;
  int   loop_sum_i [64];
  int   loop_sum_q [64];
  int   fb_drop_first = -1;
  int   fb_drop_last = -1;
  bit   loop_main_only = 1'b0;   // main drive alone, times (loop_cos + j loop_sin) / 2^15
  int   loop_cos = 32768;
  int   loop_sin = 0;

  function automatic void loop_rotate(inout int value_i, inout int value_q);
    int swap;
    for (int k = 0; k < loop_quarters; k++) begin
      swap = value_i;
      value_i = signed16(-value_q);
      value_q = swap;
    end
  endfunction

  // The drive registered at edge k reaches the fb_ port for the first clk_obs
  // edge after it plus loop_delay; clk_obs edge k follows clk_smp edge k.
  always @(posedge clk_smp) begin
    int edge_number;
    int value_i;
    int value_q;
    int older_i;
    int older_q;
    int main_i;
    int main_q;
    int peak_i;
    int peak_q;
    longint turned_i;
    longint turned_q;
    #0.05;
    edge_number = smp_edge;

    // DACs with exchanged lanes undo the exchange
    main_i = signed16(loop_lanes & 1 ? dac_main_q : dac_main_i);
    main_q = signed16(loop_lanes & 1 ? dac_main_i : dac_main_q);
    peak_i = signed16(loop_lanes & 2 ? dac_peak_q : dac_peak_i);
    peak_q = signed16(loop_lanes & 2 ? dac_peak_i : dac_peak_q);
    if (loop_main_only) begin
      turned_i = longint'(loop_cos) * main_i - longint'(loop_sin) * main_q;
      turned_q = longint'(loop_sin) * main_i + longint'(loop_cos) * main_q;
      loop_sum_i[edge_number % 64] = saturate16(int'((turned_i + 16384) >>> 15));
      loop_sum_q[edge_number % 64] = saturate16(int'((turned_q + 16384) >>> 15));
    end else begin
      loop_sum_i[edge_number % 64] = (main_i + peak_i) >>> 1;
      loop_sum_q[edge_number % 64] = (main_q + peak_q) >>> 1;
    end
    value_i = loop_sum_i[(edge_number - loop_delay + 64) % 64];
    value_q = loop_sum_q[(edge_number - loop_delay + 64) % 64];
    if (loop_half) begin
      older_i = loop_sum_i[(edge_number - loop_delay + 63) % 64];
      older_q = loop_sum_q[(edge_number - loop_delay + 63) % 64];
      value_i = (value_i + older_i) >>> 1;
      value_q = (value_q + older_q) >>> 1;
    end
    loop_rotate(value_i, value_q);
    fb_i <= value_i[15:0];
    fb_q <= value_q[15:0];
    fb_valid <= !(edge_number >= fb_drop_first && edge_number <= fb_drop_last);
  end

  // RESET TRACKING

  int   smp_fall_edge = -1000;
  int   smp_release_edge = -1000;
  int   obs_release_edge = -1000;
  bit   smp_reset_seen = 1'b0;

  task automatic clear_rings();
    for (int k = 0; k < RING; k++) begin
      record_valid[k] = 1'b0;
      drive_kind[k] = D_NOCHECK;
      status_kind[k] = S_NONE;
    end
  endtask

  // A write in flight, or any write while the port's state is unsure, may land or not.
  task automatic forget_pending_writes();
    foreach (pending_writes[k]) begin
      lookup_known[pending_writes[k].path][pending_writes[k].bin] = 1'b0;
      upd_known[pending_writes[k].path][pending_writes[k].bin] = 1'b0;
    end
    pending_writes.delete();
  endtask

  task automatic tables_settled();
    lookups_unknown = 1'b0;
    lookups_pending = 1'b0;
    lookups_before_update = -1;
    pending_mismatch = -1;
    state_before_update = -1;
    pending_result = -1;
  endtask

  // A CAL_STATE read of cycle t that shows the capture or the search
  task automatic no_update_before(input int t);
    int last_sample;
    if (t > state_before_update) state_before_update = t;
    if (pending_result >= 0 && pending_result < t) begin
      fail($sformatf("packet of cycle %0d, before the update: %s", pending_result,
                     pending_result_message));
      pending_result = -1;
    end
    if (!lookups_pending) return;
    last_sample = t - iterations - 5;
    if (last_sample > lookups_before_update) lookups_before_update = last_sample;
    if (pending_mismatch >= 0 && pending_mismatch <= lookups_before_update) begin
      fail($sformatf("sample of cycle %0d, before the update: %s", pending_mismatch, pending_message));
      pending_mismatch = -1;
    end
  endtask

  // The outputs of the first two cycles after the fall are still those of normal operation.
  // From the second edge the pipeline is cleared, so nothing in flight leaves. Host writes taken
  // up to the first edge after the fall land in all three copies, so they stay pending.
  task automatic smp_reset_fall();
    rst_smp_n = 1'b0;
    smp_fall_edge = smp_edge;
    smp_reset_seen = 1'b1;
    checks_on = 1'b0;
    for (int k = 0; k < RING; k++) begin
      record_valid[k] = 1'b1;
      record_sample[k] = 1'b0;
      if (k != (smp_fall_edge + 1) % RING && k != (smp_fall_edge + 2) % RING) begin
        drive_kind[k] = D_ZERO;
        status_kind[k] = S_NONE;
      end
    end
  endtask

  task automatic smp_reset_rise();
    rst_smp_n = 1'b1;
    smp_release_edge = smp_edge;
    model_reset_registers();
    checks_on = 1'b1;
    peer_state = PEER_UNSURE;
    if (rst_obs_n === 1'b1) peer_ok_cycle = smp_edge + 20;
    else peer_ok_cycle = 1 << 30;
  endtask

  task automatic obs_reset_fall();
    rst_obs_n = 1'b0;
    peer_state = PEER_UNSURE;
    peer_ok_cycle = 1 << 30;
    peer_in_reset_cycle = smp_edge + 8;
    if (cal_mode == CAL_RUNNING) begin
      cal_mode = CAL_UNSURE;
      cal_unsure_until = 1 << 30;
    end
  endtask

  task automatic obs_reset_rise();
    rst_obs_n = 1'b1;
    obs_release_edge = smp_edge;
    peer_state = PEER_UNSURE;
    peer_ok_cycle = smp_edge + 8;
    if (rst_smp_n !== 1'b1) peer_ok_cycle = 1 << 30;
    else if (smp_edge - smp_release_edge < 20) peer_ok_cycle = smp_release_edge + 20;
  endtask

  // Reset pulses at an arbitrary point of a cycle; lengths in ns
  task automatic pulse_smp_reset(input real delay_ns, input real length_ns);
    fork
      begin
        #(delay_ns);
        smp_reset_fall();
        #(length_ns);
        smp_reset_rise();
      end
    join_none
  endtask

  task automatic pulse_obs_reset(input real delay_ns, input real length_ns);
    fork
      begin
        #(delay_ns);
        obs_reset_fall();
        #(length_ns);
        obs_reset_rise();
      end
    join_none
  endtask

  // Reset length between the minimum of 8 cycles and a few more, never near an edge
  function automatic real reset_length(input bit minimum);
    if (minimum) return 8.0 * period_ns + 0.4;
    return (8 + $urandom_range(20, 0)) * period_ns + 0.4 + $urandom_range(600, 0) / 100.0;
  endfunction

  function automatic real edge_offset();
    return 0.5 + $urandom_range(int'(period_ns * 100.0) - 100, 0) / 100.0;
  endfunction

  // CYCLE CHECK

  function automatic bit drive_is_zero();
    return dac_main_i == 0 && dac_main_q == 0 && dac_peak_i == 0 && dac_peak_q == 0;
  endfunction

  task automatic check_cycle(input int t);
    int slot;
    int kind;
    int status_expected;
    bit from_stream;
    int changed;
    slot = t % RING;

    // Lane order from the writes of cycle t - 3 and earlier
    while (lane_changes.size() > 0 && lane_changes[0].first_cycle <= t) begin
      port_lanes = lane_changes[0].lanes;
      void'(lane_changes.pop_front());
    end
    port_lanes_of[slot] = port_lanes;
    lanes_told[slot] = 0;

    // Reset behaviour at the ports. Until the second edge after a fall the block runs on.
    if (!rst_smp_n && int'(smp_edge) - smp_fall_edge >= 2) begin
      if (up_ready !== 1'b0 || up_status_valid !== 1'b0 || dac_valid !== 1'b0)
        fail($sformatf("in reset: up_ready %b up_status_valid %b dac_valid %b", up_ready,
                       up_status_valid, dac_valid));
    end else if (smp_reset_seen) begin
      if (int'(smp_edge) - smp_release_edge < 3 && up_ready !== 1'b0)
        fail("up_ready high before the third edge after the release");
      if (int'(smp_edge) - smp_release_edge >= 3 && up_ready !== 1'b1)
        fail(rst_smp_n ? "up_ready low after the third edge after the release" :
                         "up_ready low before the second edge after the fall");
    end
    if (dac_valid !== 1'b1 && !drive_is_zero())
      fail($sformatf("drive %04h %04h %04h %04h with dac_valid %b", dac_main_i, dac_main_q,
                     dac_peak_i, dac_peak_q, dac_valid));
    if (rst_smp_n && smp_reset_seen) begin
      if (int'(smp_edge) - smp_release_edge >= 1 &&
          $isunknown({up_ready, up_status, up_status_valid, up_status_error, dac_main_i, dac_main_q,
                      dac_peak_i, dac_peak_q, dac_valid, scan_out}))
        fail("an output is unknown after reset");
    end

    seen_status[slot] = up_status_valid;
    seen_error[slot] = up_status_error;
    seen_value[slot] = up_status;
    seen_dac_valid[slot] = dac_valid;

    // Status word
    from_stream = stream_active && !stream_own_status[slot];
    stream_own_status[slot] = 1'b0;
    if (from_stream) begin
      status_expected = stream_status_kind;
    end else begin
      status_expected = status_kind[slot];
    end
    case (status_expected)
      S_NONE:
        if (up_status_valid !== 1'b0) fail($sformatf("unexpected status word %04h", up_status));
      S_VALUE, S_ERROR, S_ANY: begin
        bit error_expected;
        int value_expected;
        error_expected = from_stream ? stream_status_error : status_error[slot];
        value_expected = from_stream ? stream_status_value : status_value[slot];
        if (status_expected == S_VALUE) statuses_checked++;
        if (up_status_valid !== 1'b1) begin
          fail("missing status word");
        end else if (status_expected != S_ANY && up_status_error !== error_expected) begin
          fail($sformatf("status error flag %b, expected %b (status %04h, expected %04h)",
                         up_status_error, error_expected, up_status, value_expected[15:0]));
        end else if (status_expected == S_VALUE && up_status !== value_expected[15:0]) begin
          fail($sformatf("status %04h, expected %04h (error %b)", up_status,
                         value_expected[15:0], up_status_error));
        end
      end
      S_STATE: begin
        if (up_status_valid !== 1'b1 || up_status_error !== 1'b0) begin
          fail($sformatf("CAL_STATE read answered with valid %b, error %b", up_status_valid,
                         up_status_error));
        end else if (up_status > 16'h0007 || (up_status != 0 && up_status[2] !== 1'b1)) begin
          fail($sformatf("CAL_STATE %04h while a calibration runs", up_status));
        end else if (up_status == 16'h0005 || up_status == 16'h0006) begin
          no_update_before(t - 5);
        end else if (up_status == 16'h0007 && lookups_pending) begin
          lookups_pending = 1'b0;
          lookups_unknown = 1'b1;
        end
      end
      S_OLD: begin
        if (up_status_valid !== 1'b1 || up_status_error !== 1'b0) begin
          fail($sformatf("result register read answered with valid %b, error %b", up_status_valid,
                         up_status_error));
        end else if (up_status !== status_value[slot][15:0] && pending_result < 0) begin
          pending_result = t - 5;
          pending_result_message = $sformatf("result register %04h, expected %04h", up_status,
                                             status_value[slot][15:0]);
          if (pending_result < state_before_update) no_update_before(state_before_update);
        end
      end
      default: ;
    endcase
    status_kind[slot] = S_NOCHECK;

    // Drive
    kind = stream_active ? stream_drive_kind : drive_kind[slot];
    case (kind)
      D_ZERO:
        if (dac_valid !== 1'b0 || !drive_is_zero())
          fail($sformatf("dac_valid %b with drive %04h %04h %04h %04h where no sample is due",
                         dac_valid, dac_main_i, dac_main_q, dac_peak_i, dac_peak_q));
      D_VALID:
        if (dac_valid !== 1'b1) fail("dac_valid low where a sample is due");
      D_VALUE, D_PENDING: begin
        int expected [4];
        string message;
        int swap;
        for (int k = 0; k < 4; k++)
          expected[k] = stream_active ? stream_drive[k] : drive_value[slot][k];

        // Lane exchange, which the stream vectors already hold
        if (!stream_active && (port_lanes & 1)) begin
          swap = expected[0];
          expected[0] = expected[1];
          expected[1] = swap;
        end
        if (!stream_active && (port_lanes & 2)) begin
          swap = expected[2];
          expected[2] = expected[3];
          expected[3] = swap;
        end
        lanes_told[slot] = {30'd0, expected[2][15:0] != expected[3][15:0],
                            expected[0][15:0] != expected[1][15:0]};

        if (dac_valid !== 1'b1) begin
          fail("dac_valid low where a sample is due");
        end else if (dac_main_i !== expected[0][15:0] || dac_main_q !== expected[1][15:0] ||
                     dac_peak_i !== expected[2][15:0] || dac_peak_q !== expected[3][15:0]) begin
          message = $sformatf("drive %04h %04h %04h %04h, expected %04h %04h %04h %04h in lane order %0d",
                              dac_main_i, dac_main_q, dac_peak_i, dac_peak_q, expected[0][15:0],
                              expected[1][15:0], expected[2][15:0], expected[3][15:0], port_lanes);
          if (kind == D_VALUE || t - latency <= lookups_before_update) begin
            fail(message);
          end else if (pending_mismatch < 0) begin
            pending_mismatch = t - latency;
            pending_message = message;
          end
        end
        if (kind == D_VALUE) drives_checked++;
        else drives_pending++;
      end
      default: ;
    endcase
    drive_kind[slot] = D_NOCHECK;

    // A change of lane order must show in the drives of both cycles beside it
    changed = port_lanes ^ port_lanes_of[(t + RING - 1) % RING];
    if (lanes_pinned && changed != 0 &&
        (lanes_told[slot] & lanes_told[(t + RING - 1) % RING] & changed) != changed)
      fail($sformatf("bench: the drives of cycles %0d and %0d do not tell lane order %0d from %0d",
                     t - 1, t, port_lanes_of[(t + RING - 1) % RING], port_lanes));
  endtask

  // PACKET MODEL

  task automatic expect_status(input int t, input int kind, input bit error, input int value);
    status_kind[(t + 5) % RING] = kind;
    status_error[(t + 5) % RING] = error;
    status_value[(t + 5) % RING] = value;
  endtask

  task automatic model_packet(input int t, input logic [15:0] word_i, input logic [15:0] word_q,
                              input bit slot);
    int opcode;
    int address;
    int path;
    int bin;
    bit busy;
    bit unsure;
    opcode = word_i[15:12];
    address = word_i[11:0];
    path = word_i[9];
    bin = word_i[8:0];
    busy = cal_mode == CAL_RUNNING;
    unsure = cal_mode == CAL_UNSURE;

    case (opcode)
      REG_WRITE: begin
        if (address == CAL_DELAY || address == CAL_STEP || address == PEAK_START ||
            address == DAC_LANES) begin
          if (unsure) begin
            fail("bench: register write while the calibration state is unsure");
            expect_status(t, S_ANY, 0, 0);
          end else if (busy) begin
            expect_status(t, S_VALUE, 1, BUSY);
          end else begin
            if (address == CAL_DELAY) reg_cal_delay = word_q & 'h3FF;
            if (address == CAL_STEP) reg_cal_step = word_q & 'hFF;
            if (address == PEAK_START) reg_peak_start = word_q & 'h1FF;
            if (address == DAC_LANES) begin
              lane_change_t change;
              reg_dac_lanes = word_q & 'h3;
              change.first_cycle = t + 3;
              change.lanes = reg_dac_lanes;
              lane_changes.push_back(change);
            end
            expect_status(t, S_VALUE, 0, address == CAL_DELAY ? reg_cal_delay :
                                         address == CAL_STEP ? reg_cal_step :
                                         address == PEAK_START ? reg_peak_start : reg_dac_lanes);
          end
        end else begin
          expect_status(t, S_VALUE, 1, BAD_REQUEST);
        end
      end
      REG_READ: begin
        case (address)
          ID: expect_status(t, S_VALUE, 0, 'h5D01);
          CAL_DELAY: expect_status(t, S_VALUE, 0, reg_cal_delay);
          CAL_STEP: expect_status(t, S_VALUE, 0, reg_cal_step);
          PEAK_START: expect_status(t, S_VALUE, 0, reg_peak_start);
          DAC_LANES: expect_status(t, S_VALUE, 0, reg_dac_lanes);
          CAL_STATE: expect_status(t, cal_mode == CAL_IDLE ? S_VALUE : S_STATE, 0, 0);
          CAL_RESULT: expect_status(t, cal_mode == CAL_IDLE ? S_VALUE : busy ? S_OLD : S_ERROR, 0,
                                    cal_result);
          CAL_PEAK: expect_status(t, cal_mode == CAL_IDLE ? S_VALUE : busy ? S_OLD : S_ERROR, 0,
                                  cal_peak);
          CAL_COUNT: expect_status(t, cal_mode == CAL_IDLE ? S_VALUE : busy ? S_OLD : S_ERROR, 0,
                                   cal_count);
          FLAGS: begin
            expect_status(t, flags_known ? S_VALUE : S_ERROR, 0, flags);
            flags = 0;
          end
          default: expect_status(t, S_VALUE, 1, BAD_REQUEST);
        endcase
      end
      TABLE_GAIN: begin
        staging = word_q;
        expect_status(t, S_VALUE, 0, word_q);
      end
      TABLE_WRITE: begin
        if (unsure) begin
          fail("bench: table write while the calibration state is unsure");
        end else if (busy) begin
          expect_status(t, S_VALUE, 1, BUSY);
        end else begin
          write_t write;
          write.land = t + 2;
          write.path = path;
          write.bin = bin;
          write.value = {staging[15:0], word_q};
          pending_writes.push_back(write);
          upd_table[path][bin] = write.value;
          upd_known[path][bin] = 1'b1;
          expect_status(t, S_VALUE, 0, word_q);
        end
      end
      TABLE_READ_GAIN, TABLE_READ_PHASE: begin
        if (unsure) begin
          expect_status(t, S_ANY, 0, 0);
        end else if (busy) begin
          expect_status(t, S_VALUE, 1, BUSY);
        end else if (!upd_known[path][bin]) begin
          expect_status(t, S_ERROR, 0, 0);
        end else begin
          expect_status(t, S_VALUE, 0, opcode == TABLE_READ_GAIN ? upd_table[path][bin][31:16] :
                                                                   upd_table[path][bin][15:0]);
        end
      end
      CAL_START: begin
        if (unsure) begin
          expect_status(t, S_ANY, 0, 0);
        end else if (busy) begin
          expect_status(t, S_VALUE, 1, BUSY);
        end else if (slot) begin
          expect_status(t, S_VALUE, 1, RX_SLOT);
        end else if (peer_state == PEER_IN_RESET) begin
          expect_status(t, S_VALUE, 1, PEER_RESET);
        end else if (peer_state == PEER_UNSURE) begin
          expect_status(t, S_ANY, 0, 0);
          cal_mode = CAL_UNSURE;
          cal_unsure_until = 1 << 30;
        end else begin
          expect_status(t, S_VALUE, 0, 0);
          cal_mode = CAL_RUNNING;
          cal_start_cycle = t;
        end
      end
      default: expect_status(t, S_VALUE, 1, BAD_REQUEST);
    endcase
  endtask

  // EXPECTED DRIVE AND INPUTS OF A CYCLE

  task automatic compute_drive(input int sample_cycle);
    int slot;
    int out;
    int envelope;
    int angle;
    int index;
    int bin;
    int values [4];
    if (sample_cycle < 0) return;
    slot = sample_cycle % RING;
    out = (sample_cycle + latency) % RING;
    if (!record_valid[slot] || !datapath_ready) begin
      drive_kind[out] = D_NOCHECK;
      return;
    end
    if (!record_sample[slot]) begin
      drive_kind[out] = D_ZERO;
      return;
    end
    cordic_vector(record_i[slot], record_q[slot], envelope, angle);
    index = table_index(envelope);
    bin = index >> 7;
    if (lookups_unknown || !lookup_known[0][bin] || !lookup_known[1][bin] ||
        (bin < BINS - 1 && (!lookup_known[0][bin + 1] || !lookup_known[1][bin + 1]))) begin
      drive_kind[out] = D_VALID;
      return;
    end
    for (int path = 0; path < 2; path++)
      path_drive(envelope, angle, index, lookup_table[path][bin],
                 bin < BINS - 1 ? lookup_table[path][bin + 1] : 32'h0,
                 values[2 * path], values[2 * path + 1]);
    drive_kind[out] = lookups_pending ? D_PENDING : D_VALUE;
    for (int k = 0; k < 4; k++) drive_value[out][k] = values[k];
  endtask

  task automatic drive_cycle(input bit valid, input bit packet, input int word_i, input int word_q,
                             input bit slot, input logic [3:0] fifo);
    int t;
    int slot_index;
    bit sample;
    bit accepted;
    t = cycle;
    slot_index = t % RING;
    up_valid = valid;
    up_packet = packet;
    up_i = word_i[15:0];
    up_q = word_q[15:0];
    up_rx_slot = slot;
    dac_fifo_status = fifo;

    // A reset clears whatever enters in its first two cycles
    accepted = up_ready === 1'b1 && valid;
    sample = checks_on && accepted && !packet && !slot;
    record_valid[slot_index] = 1'b1;
    record_sample[slot_index] = sample;
    record_i[slot_index] = signed16(word_i);
    record_q[slot_index] = signed16(word_q);
    status_kind[(t + 5) % RING] = S_NONE;

    // Stream packets are judged from the vectors, and only their presence after the stream ends
    if (stream_active) begin
      if (accepted && packet) status_kind[(t + 5) % RING] = S_ANY;

      // Vectors made before DAC_LANES take 0x009 as unknown, so the bench answers for it itself.
      // It does not follow a calibration in a stream, so none may run there.
      if (accepted && packet && word_i[11:0] == DAC_LANES &&
          (word_i[15:12] == REG_WRITE || word_i[15:12] == REG_READ)) begin
        if (stream_calibrating) fail("bench: DAC_LANES packet in a stream after a CAL_START");
        model_packet(t, word_i[15:0], word_q[15:0], slot);
        stream_own_status[(t + 5) % RING] = 1'b1;
      end
      if (accepted && packet && word_i[15:12] == CAL_START) stream_calibrating = 1'b1;

      compute_drive(t - iterations - 2);
      return;
    end

    // A table write taken at the first edge after an rst_smp_n fall lands; one taken later may not
    if (!checks_on && accepted && packet && word_i[15:12] == TABLE_WRITE) begin
      if (t == smp_fall_edge + 1 && cal_mode == CAL_IDLE) begin
        write_t write;
        write.land = t + 2;
        write.path = word_i[9];
        write.bin = word_i[8:0];
        write.value = {staging[15:0], word_q[15:0]};
        pending_writes.push_back(write);
        upd_table[write.path][write.bin] = write.value;
        upd_known[write.path][write.bin] = 1'b1;
      end else begin
        lookup_known[word_i[9]][word_i[8:0]] = 1'b0;
        upd_known[word_i[9]][word_i[8:0]] = 1'b0;
      end
    end
    if (checks_on && accepted && packet) model_packet(t, word_i[15:0], word_q[15:0], slot);

    // Record window and receive slots of a running capture
    if (checks_on && cal_mode == CAL_RUNNING) begin
      int offset;
      offset = t - cal_start_cycle;
      if (offset >= 1 && offset <= 512 && !sample) begin
        flags = flags | (slot ? 'h20 : 'h10);
        if (slot && !(valid && !packet)) fail("bench: slot in the record window is not tested");
        cal_mode = CAL_UNSURE;
        cal_unsure_until = t + 200;
      end else if (offset > 512 && slot && offset < 512 + reg_cal_delay) begin
        flags = flags | 'h20;
        cal_mode = CAL_UNSURE;
        cal_unsure_until = t + 200;
      end else if (offset > 512 && slot && offset < 600 + reg_cal_delay) begin
        fail("bench: slot near the end of a capture");
      end else if (offset == 600) begin
        lookups_pending = 1'b1;
      end
    end
    if (cal_mode == CAL_UNSURE && t >= cal_unsure_until) cal_mode = CAL_IDLE;
    if (peer_state == PEER_UNSURE && rst_obs_n === 1'b0 && t >= peer_in_reset_cycle)
      peer_state = PEER_IN_RESET;
    if (peer_state != PEER_OK && rst_obs_n === 1'b1 && t >= peer_ok_cycle) peer_state = PEER_OK;
    if (checks_on) flags = flags | fifo;

    // Host writes landing at edge t - 1, then the lookup of the sample read at that edge
    while (pending_writes.size() > 0 && pending_writes[0].land <= t - 1) begin
      lookup_table[pending_writes[0].path][pending_writes[0].bin] = pending_writes[0].value;
      lookup_known[pending_writes[0].path][pending_writes[0].bin] = 1'b1;
      void'(pending_writes.pop_front());
    end
    compute_drive(t - iterations - 2);
  endtask

  // CYCLE ENGINE

  // The test thread leaves the inputs of the next cycle here and waits for the
  // engine, which checks the outputs of each cycle at its falling edge and then
  // drives its inputs. Keeping the check in one place keeps the build small.
  bit         engine_on = 1'b0;
  bit         next_fresh = 1'b0;
  bit         next_valid;
  bit         next_packet;
  int         next_i;
  int         next_q;
  bit         next_slot;
  logic [3:0] next_fifo;
  bit         next_when_ready = 1'b0;   // the packet only when up_ready is high, else the alternative
  bit         other_valid;
  bit         other_packet;
  int         other_i;
  int         other_q;
  bit         taken_when_ready;
  event       cycle_done;

  always @(negedge clk_smp) begin
    if (engine_on) begin
      cycle = smp_edge + 1;
      check_cycle(cycle);
      if (!next_fresh) begin
        fail("bench: no stimulus for this cycle");
        drive_cycle(0, 0, 0, 0, 0, 0);
      end else if (next_when_ready && !(up_ready === 1'b1 && rst_smp_n === 1'b1)) begin
        taken_when_ready = 1'b0;
        if (rst_smp_n === 1'b1) drive_cycle(other_valid, other_packet, other_i, other_q, 0, 0);
        else drive_cycle(0, 0, 0, 0, 0, 0);
      end else begin
        taken_when_ready = next_when_ready;
        drive_cycle(next_valid, next_packet, next_i, next_q, next_slot, next_fifo);
      end
      next_fresh = 1'b0;
      next_when_ready = 1'b0;
      -> cycle_done;
    end
  end

  task automatic step(input bit valid = 0, input bit packet = 0, input int word_i = 0,
                      input int word_q = 0, input bit slot = 0, input logic [3:0] fifo = 0);
    next_valid = valid;
    next_packet = packet;
    next_i = word_i;
    next_q = word_q;
    next_slot = slot;
    next_fifo = fifo;
    next_fresh = 1'b1;
    @(cycle_done);
  endtask

  task automatic idle(input int count);
    for (int k = 0; k < count; k++) step();
  endtask

  task automatic sample(input int i, input int q);
    step(1, 0, i, q);
  endtask

  task automatic packet(input int opcode, input int address = 0, input int data = 0,
                        input bit slot = 0);
    step(1, 1, (opcode << 12) | (address & 'hFFF), data, slot);
  endtask

  // Send a packet whose status the test judges itself; returns its cycle
  task automatic packet_unchecked(input int opcode, input int address, input int data,
                                  output int t);
    step(1, 1, (opcode << 12) | (address & 'hFFF), data);
    t = cycle;
    if (status_kind[(t + 5) % RING] != S_NOCHECK) status_kind[(t + 5) % RING] = S_ANY;
  endtask

  function automatic int random_sample_word();
    int choice;
    int i;
    int q;
    choice = $urandom_range(99, 0);
    if (choice < 5) begin
      i = $urandom_range(1, 0) ? -32768 : 32767;
      q = $urandom_range(1, 0) ? -32768 : 32767;
    end else if (choice < 25) begin
      i = int'($urandom_range(4000, 0)) - 2000;
      q = int'($urandom_range(4000, 0)) - 2000;
    end else begin
      i = int'($urandom_range(65535, 0)) - 32768;
      q = int'($urandom_range(65535, 0)) - 32768;
    end
    return (i << 16) | (q & 'hFFFF);
  endfunction

  task automatic traffic(input int count, input bit gaps = 0);
    int value;
    for (int k = 0; k < count; k++) begin
      value = random_sample_word();
      if (gaps && $urandom_range(9, 0) == 0) step();
      else sample(value >>> 16, signed16(value));
    end
  endtask

  // Observed status of the packet of cycle t, read five cycles later
  task automatic status_of(input int t, output bit valid, output bit error, output int value);
    while (cycle < t + 5) step();
    valid = seen_status[(t + 5) % RING];
    error = seen_error[(t + 5) % RING];
    value = seen_value[(t + 5) % RING];
  endtask

  // SETUP

  task automatic forget_tables();
    for (int path = 0; path < 2; path++)
      for (int bin = 0; bin < BINS; bin++) begin
        lookup_known[path][bin] = 1'b0;
        upd_known[path][bin] = 1'b0;
      end
  endtask

  task automatic wait_ready();
    int count;
    count = 0;
    while (up_ready !== 1'b1) begin
      step();
      count++;
      if (count > 100) begin
        fail("up_ready does not rise after reset");
        return;
      end
    end
  endtask

  task automatic power_up();
    model_reset_registers();
    forget_tables();
    clear_rings();
    peer_in_reset_cycle = 0;
    cal_start_cycle = 0;
    peer_state = PEER_OK;
    peer_ok_cycle = 0;
    rst_smp_n = 1'b0;
    rst_obs_n = 1'b0;
    smp_fall_edge = 0;
    smp_reset_seen = 1'b1;
    repeat (12) @(negedge clk_smp);
    #(edge_offset() / 4.0);
    rst_obs_n = 1'b1;
    obs_release_edge = smp_edge;
    #(edge_offset() / 2.0);
    smp_reset_rise();
    peer_state = PEER_UNSURE;
    peer_ok_cycle = smp_edge + 8;
    cycle = smp_edge;
    checks_on = 1'b1;
    engine_on = 1'b1;
    wait_ready();
  endtask

  // Latency from the port: one sample after an empty pipeline
  task automatic measure_latency();
    int start;
    int found;
    datapath_ready = 1'b0;
    for (int k = 0; k < 50; k++) begin
      step();
      if (seen_dac_valid[cycle % RING]) fail("dac_valid high after power-up with no sample");
    end
    sample(12000, -5000);
    start = cycle;
    found = 0;
    for (int k = 0; k < 60 && found == 0; k++) begin
      step();
      if (seen_dac_valid[cycle % RING]) found = cycle - start;
    end
    if (found == 0 || found % 2 == 0 || found < 29 || found > 37) begin
      fail($sformatf("latency %0d cycles is not 2N + 9 for N in 10 to 14", found));
      $finish;
    end
    latency = found;
    iterations = (found - 9) / 2;
    $display("latency %0d cycles, N = %0d", latency, iterations);
    for (int k = 0; k < latency + 4; k++) begin
      step();
      if (seen_dac_valid[cycle % RING]) fail("dac_valid high twice for one sample");
    end
    datapath_ready = 1'b1;
    check_reference();
  endtask

  // The bench's own reference against the model's vectors
  task automatic check_reference();
    int file;
    int count;
    int fields;
    int i;
    int q;
    logic [31:0] words [4];
    int expected [4];
    int envelope;
    int angle;
    int index;
    int values [4];
    string header;
    string name;
    name = $sformatf("tests/cases/n%0d/datapath.txt", iterations);
    file = $fopen(name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", name));
      return;
    end
    void'($fgets(header, file));
    void'($fscanf(file, "%d\n", count));
    for (int line = 0; line < count; line++) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n", i, q, words[0], words[1], words[2],
                       words[3], expected[0], expected[1], expected[2], expected[3]);
      if (fields != 10) begin
        fail($sformatf("%s: line %0d unreadable", name, line + 3));
        break;
      end
      cordic_vector(signed16(i), signed16(q), envelope, angle);
      index = table_index(envelope);
      path_drive(envelope, angle, index, words[0], words[1], values[0], values[1]);
      path_drive(envelope, angle, index, words[2], words[3], values[2], values[3]);
      for (int k = 0; k < 4; k++)
        if (values[k][15:0] != expected[k][15:0])
          fail($sformatf("bench reference differs from the model at %s line %0d", name, line + 3));
    end
    $fclose(file);
  endtask

  // TABLES

  task automatic write_word(input int path, input int bin, input logic [31:0] value);
    if (staging != value[31:16]) packet(TABLE_GAIN, 0, value[31:16]);
    packet(TABLE_WRITE, (path << 9) | bin, value[15:0]);
  endtask

  task automatic write_random_tables();
    logic [31:0] value;
    for (int path = 0; path < 2; path++)
      for (int bin = 0; bin < BINS; bin++) begin
        value = $urandom();
        if ($urandom_range(3, 0) != 0) value[31:16] = staging[15:0];
        write_word(path, bin, value);
      end
  endtask

  task automatic read_back(input int first, input int last);
    for (int path = 0; path < 2; path++)
      for (int bin = first; bin <= last; bin++) begin
        packet(TABLE_READ_GAIN, (path << 9) | bin);
        packet(TABLE_READ_PHASE, (path << 9) | bin);
      end
  endtask

  // CALIBRATION CASES

  logic [31:0] case_data [0:'hA60];
  int          case_records_start;

  task automatic load_case(input string name);
    string file;
    file = $sformatf("tests/cases/n%0d/%s.hex", iterations, name);
    for (int k = 0; k <= 'hA60; k++) case_data[k] = 'x;
    $readmemh(file, case_data);
    if ($isunknown(case_data[0]) || case_data[0] != iterations || $isunknown(case_data['h810 + case_data[7] + 511])) begin
      $display("BENCH FAIL cannot read %s", file);
      $finish;
    end
  endtask

  task automatic case_setup();
    if (reg_dac_lanes != loop_lanes) packet(REG_WRITE, DAC_LANES, loop_lanes);
    loop_delay = case_data[2];
    loop_half = case_data[3][0];
    loop_quarters = case_data[4];
    packet(REG_WRITE, CAL_DELAY, case_data[1]);
    packet(REG_WRITE, CAL_STEP, case_data[5]);
    packet(REG_WRITE, PEAK_START, case_data[6]);
    for (int path = 0; path < 2; path++)
      for (int bin = 0; bin < BINS; bin++) write_word(path, bin, case_data['h10 + 'h200 * path + bin]);
    idle(8);
  endtask

  // Samples before CAL_START, CAL_START, the 512 records; returns the CAL_START cycle
  task automatic case_capture(output int start);
    int pre;
    logic [31:0] value;
    pre = case_data[7];
    for (int k = 0; k < pre; k++) begin
      value = case_data['h810 + k];
      sample(signed16(value[31:16]), signed16(value[15:0]));
    end
    packet(CAL_START);
    start = cycle;
    if (status_kind[(start + 5) % RING] != S_VALUE || cal_mode != CAL_RUNNING)
      fail("bench: CAL_START of a case not expected to be accepted");
    for (int k = 0; k < 512; k++) begin
      value = case_data['h810 + pre + k];
      sample(signed16(value[31:16]), signed16(value[15:0]));
    end
  endtask

  int busy_read_cycle;   // the last read of poll_idle that showed a calibration

  // Poll CAL_STATE every few hundred cycles with traffic until idle; returns the cycle
  task automatic poll_idle(input int limit, input int interval, output int done);
    int t;
    bit valid;
    bit error;
    int value;
    int begin_cycle_number;
    begin_cycle_number = cycle;
    done = -1;
    while (cycle - begin_cycle_number < limit) begin
      packet(REG_READ, CAL_STATE);
      t = cycle;
      status_of(t, valid, error, value);
      if (valid && !error && value == 0) begin
        done = cycle;
        return;
      end
      if (!(valid && !error && (value == 5 || value == 6 || value == 7)))
        fail($sformatf("CAL_STATE %04h (valid %b, error %b) while a calibration runs", value,
                       valid, error));
      busy_read_cycle = t;
      traffic(interval);
    end
    fail($sformatf("calibration did not end within %0d cycles", limit));
  endtask

  // Positive I with Q = 0 whose table index is nearest to target
  task automatic input_for_index(input int target, output int best_i);
    int envelope;
    int angle;
    int centre;
    int best_distance;
    int distance;
    centre = (target * 4096 / 4975) * 1000 / 1647;
    best_i = 0;
    best_distance = 1 << 30;
    for (int i = centre - 30; i < centre + 30; i++) begin
      if (i < 0 || i > 32767) continue;
      cordic_vector(i, 0, envelope, angle);
      distance = table_index(envelope) - target;
      if (distance < 0) distance = -distance;
      if (distance < best_distance) begin
        best_distance = distance;
        best_i = i;
      end
    end
  endtask

  // Traffic with a receive slot of one to four cycles, which must not disturb a
  // calibration past its capture
  task automatic traffic_with_slot(input int count);
    int value;
    traffic(count / 2);
    for (int k = $urandom_range(4, 1); k > 0; k--) begin
      value = random_sample_word();
      step(1, 0, value >>> 16, signed16(value), 1'b1);
    end
    traffic(count - count / 2);
  endtask

  // Poll CAL_STATE, with slots in the traffic, until the update runs. Then read
  // the last bin that the update writes in every cycle: BUSY until the
  // calibration ends, then the final gain. Returns the cycle of that answer.
  task automatic poll_update_end(output int done);
    int t;
    bit valid;
    bit error;
    int value;
    int first_cycle;
    int address;
    logic [31:0] final_word;
    done = -1;
    first_cycle = cycle;
    forever begin
      if (cycle - first_cycle > 60000) begin
        fail("calibration did not reach its update within 60000 cycles");
        return;
      end
      packet(REG_READ, CAL_STATE);
      t = cycle;
      status_of(t, valid, error, value);
      if (valid && !error && value == 7) break;
      if (valid && !error && value == 0) begin
        fail("calibration ended before a poll saw its update");
        done = cycle;
        return;
      end
      if (!(valid && !error && (value == 5 || value == 6)))
        fail($sformatf("CAL_STATE %04h (valid %b, error %b) while a calibration runs", value,
                       valid, error));
      traffic_with_slot(150);
    end
    // Reads in every cycle alternate between the last bins of the two paths, and
    // every eighth comes in a receive slot, which must not end the update
    for (int k = 0; k < 6000; k++) begin
      address = k % 2 ? case_data[12] : case_data[11];
      step(1, 1, (TABLE_READ_GAIN << 12) | address, 0, k % 8 == 0);
      t = cycle;
      if (status_kind[(t + 5) % RING] != S_NOCHECK) status_kind[(t + 5) % RING] = S_ANY;
      if (k < 5) continue;
      address = (k - 5) % 2 ? case_data[12] : case_data[11];
      final_word = case_data['h410 + address];
      valid = seen_status[cycle % RING];
      error = seen_error[cycle % RING];
      value = seen_value[cycle % RING];
      if (!valid) begin
        fail("no status for a table read");
        return;
      end
      if (error && value == BUSY) continue;
      if (error || value != final_word[31:16])
        fail($sformatf("first table read after the update gave %04h (error %b), expected %04h",
                       value, error, final_word[31:16]));

      // The read of cycle - 5 was answered, so every write had landed by then, and the reads
      // still in flight return the final gains
      done = cycle;
      for (int later = k - 4; later <= k; later++) begin
        address = later % 2 ? case_data[12] : case_data[11];
        final_word = case_data['h410 + address];
        expect_status(cycle - k + later, S_VALUE, 0, final_word[31:16]);
      end
      case_completed();
      idle(6);
      return;
    end
    fail("update did not end within 6000 cycles");
  endtask

  task automatic case_completed();
    cal_mode = CAL_IDLE;
    cal_result = case_data[8];
    cal_peak = case_data[9];
    cal_count = (cal_count + 1) & 'hFFFF;
    flags = flags | 'h200;
    for (int path = 0; path < 2; path++)
      for (int bin = 0; bin < BINS; bin++) begin
        lookup_table[path][bin] = case_data['h410 + 'h200 * path + bin];
        upd_table[path][bin] = case_data['h410 + 'h200 * path + bin];
        lookup_known[path][bin] = 1'b1;
        upd_known[path][bin] = 1'b1;
      end
    tables_settled();
  endtask

  task automatic case_results(input bit full_read_back);
    packet(REG_READ, CAL_STATE);
    packet(REG_READ, CAL_RESULT);
    packet(REG_READ, CAL_PEAK);
    packet(REG_READ, CAL_COUNT);
    packet(REG_READ, FLAGS);
    packet(REG_READ, FLAGS);
    if (full_read_back) read_back(0, BINS - 1);
    else read_back(0, 40);
    idle(6);
  endtask

  // Whole calibration of a case with checked traffic before and after
  task automatic run_case(input string name, input bit full_read_back);
    int start;
    int done;
    load_case(name);
    case_setup();
    traffic(200, 1);
    case_capture(start);
    traffic(600);

    // Lane order held in the search
    packet(REG_WRITE, DAC_LANES, loop_lanes ^ 3);
    packet(REG_READ, DAC_LANES);
    poll_update_end(done);
    if (done < 0) return;
    $display("%s: calibration ended by cycle %0d, %0d cycles after CAL_START", name, done,
             done - start);
    packet(TABLE_READ_GAIN, case_data[12]);
    packet(TABLE_READ_PHASE, case_data[12]);
    traffic(100);
    case_results(full_read_back);
    traffic(600, 1);
  endtask

  // STREAMS

  task automatic run_stream(input string name);
    int file;
    int count;
    int fields;
    int control;
    int fifo;
    int word_i;
    int word_q;
    int status_check;
    int error;
    int status;
    int valid;
    int drive [4];
    string header;
    string path;
    path = $sformatf("tests/cases/n%0d/%s.txt", iterations, name);
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    void'($fgets(header, file));
    void'($fscanf(file, "%d\n", count));
    idle(latency + 8);
    forget_tables();
    stream_calibrating = 1'b0;
    stream_active = 1'b1;
    for (int line = 0; line < count; line++) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h\n", control, fifo, word_i, word_q,
                       status_check, error, status, valid, drive[0], drive[1], drive[2],
                       drive[3]);
      if (fields != 12) begin
        fail($sformatf("%s: line %0d unreadable", path, line + 3));
        break;
      end
      stream_status_kind = status_check == 0 ? S_NONE : status_check == 1 ? S_VALUE : S_ANY;
      stream_status_error = error[0];
      stream_status_value = status;
      stream_drive_kind = valid ? D_VALUE : D_ZERO;
      for (int k = 0; k < 4; k++) stream_drive[k] = drive[k];
      step(control[0], control[1], word_i, word_q, control[2], fifo[3:0]);
    end
    $fclose(file);
    stream_active = 1'b0;
    step();
  endtask

  // Drop back to a known state after a stream: reset the clk_smp side only
  task automatic reset_after_stream();
    pulse_smp_reset(edge_offset(), reset_length(1'b1));
    idle(3);
    wait_ready();
    forget_tables();
    idle(8);
  endtask

  // LANE EXCHANGE

  // Sample whose main and peaking drives each read differently in the other lane order
  task automatic distinct_sample();
    int value;
    int envelope;
    int angle;
    int index;
    int bin;
    int values [4];
    for (int attempt = 0; attempt < 20; attempt++) begin
      value = random_sample_word();
      cordic_vector(value >>> 16, signed16(value), envelope, angle);
      index = table_index(envelope);
      bin = index >> 7;
      if (!lookup_known[0][bin] || !lookup_known[1][bin] ||
          (bin < BINS - 1 && (!lookup_known[0][bin + 1] || !lookup_known[1][bin + 1]))) break;
      for (int path = 0; path < 2; path++)
        path_drive(envelope, angle, index, lookup_table[path][bin],
                   bin < BINS - 1 ? lookup_table[path][bin + 1] : 32'h0,
                   values[2 * path], values[2 * path + 1]);
      if (values[0][15:0] != values[1][15:0] && values[2][15:0] != values[3][15:0]) break;
    end
    sample(value >>> 16, signed16(value));
  endtask

  task automatic lane_traffic(input int count);
    for (int k = 0; k < count; k++) distinct_sample();
  endtask

  task automatic slot_cycles(input int count);
    int value;
    for (int k = 0; k < count; k++) begin
      value = random_sample_word();
      step(1, 0, value >>> 16, signed16(value), 1'b1);
    end
  endtask

  // Writes of DAC_LANES between samples. Each write is followed by traffic for longer than the
  // latency, so the packets' own empty drives never fall beside a change of order.
  task automatic lane_exchange_in_traffic();
    int values [9] = '{1, 3, 2, 0, 3, 0, 2, 1, 0};
    packet(REG_READ, DAC_LANES);
    lane_traffic(latency + 4);
    lanes_pinned = 1'b1;

    // Each bit alone, both, and back to 0
    foreach (values[k]) begin
      packet(REG_WRITE, DAC_LANES, values[k]);
      packet(REG_READ, DAC_LANES);
      lane_traffic(latency + 4);
    end

    // Bits 15:2 read as 0; a write of the value in place changes no port
    packet(REG_WRITE, DAC_LANES, 'hFFFD);
    packet(REG_WRITE, DAC_LANES, 'h7FF1);
    packet(REG_READ, DAC_LANES);
    lane_traffic(latency + 4);

    // Writes in consecutive cycles leave one drive in each order
    packet(REG_WRITE, DAC_LANES, 'hFFFE);
    packet(REG_WRITE, DAC_LANES, 0);
    packet(REG_WRITE, DAC_LANES, 3);
    packet(REG_WRITE, DAC_LANES, 1);
    packet(REG_WRITE, DAC_LANES, 2);
    packet(REG_READ, DAC_LANES);
    lane_traffic(latency + 4);

    // A write undone in the next cycle exchanges the drive of one cycle
    packet(REG_WRITE, DAC_LANES, 1);
    packet(REG_WRITE, DAC_LANES, 2);
    lane_traffic(latency + 4);
    lanes_pinned = 1'b0;
  endtask

  // Writes of DAC_LANES in receive slots: in a short one while the drives of the samples before it
  // are still leaving, and in a long one while the drive gates are stopped
  task automatic lane_exchange_in_slot();
    int first_sample;
    int first_drive;
    lane_traffic(latency + 4);
    lanes_pinned = 1'b1;

    // Short slot
    slot_cycles(2);
    packet(REG_WRITE, DAC_LANES, 3, 1'b1);
    slot_cycles(2);
    lane_traffic(latency + 4);

    // Long slot, written in its first cycle, then twice with the drives drained
    packet(REG_WRITE, DAC_LANES, 1, 1'b1);
    slot_cycles(latency + 4);
    lanes_pinned = 1'b0;
    slot_cycles(6);
    packet(REG_WRITE, DAC_LANES, 3, 1'b1);
    packet(REG_READ, DAC_LANES, 0, 1'b1);
    slot_cycles(4);
    packet(REG_WRITE, DAC_LANES, 2, 1'b1);

    // The first sample after the slot leaves in the last order written
    distinct_sample();
    first_sample = cycle;
    lane_traffic(latency + 4);
    first_drive = (first_sample + latency) % RING;
    if (port_lanes_of[first_drive] != 2 || lanes_told[first_drive] != 3)
      fail("bench: the first drive after the slot does not show its lane order");
    packet(REG_READ, DAC_LANES);
    lane_traffic(latency + 4);
  endtask

  // TESTS

  task automatic test_workload();
    int start;
    int done;
    int count;
    int window;
    load_case("workload");
    case_setup();
    traffic(300);
    $display("FIGURE latency_cycles %0d", latency);
    case_capture(start);

    // Upstream offers a sample every cycle while the calibration runs
    window = 20000;
    count = 0;
    for (int k = 0; k < window; k++) begin
      int value;
      value = random_sample_word();
      sample(value >>> 16, signed16(value));
      if (k >= latency && seen_dac_valid[cycle % RING]) count++;
    end
    for (int k = 0; k < latency; k++) begin
      int value;
      value = random_sample_word();
      sample(value >>> 16, signed16(value));
      if (seen_dac_valid[cycle % RING]) count++;
    end
    $display("FIGURE samples_per_kcycle %0d", (count * 1000) / window);
    if (count != window) fail($sformatf("%0d drive samples for %0d input samples", count, window));

    poll_idle(60000, 400, done);
    if (done < 0) return;
    $display("workload: calibration ended by cycle %0d, %0d cycles after CAL_START", done,
             done - start);
    case_completed();
    traffic(200);
    case_results(1'b0);
    traffic(2000);
  endtask

  task automatic test_calibration(input string name);
    // cal_lag15 runs with both paths' lanes exchanged, and DACs to match
    if (name == "cal_lag15") loop_lanes = 3;
    run_case(name, 1'b1);
  endtask

  // A constant input ties every lag and phase, so the first pair must win
  task automatic test_half_and_constant();
    run_case("cal_half", 1'b1);
    run_case("cal_constant", 1'b1);
  endtask

  // Packet protocol, then refusals while a calibration runs and while clk_obs is in reset
  task automatic test_packets();
    int start;
    int done;
    run_stream("packets");
    reset_after_stream();
    write_random_tables();
    idle(8);
    lane_exchange_in_traffic();

    // Refusals during the search of a calibration
    load_case("cal_lag0");
    loop_delay = case_data[2];
    packet(REG_WRITE, CAL_DELAY, case_data[1]);
    packet(REG_WRITE, DAC_LANES, 2);
    traffic(100);
    case_capture(start);
    traffic(1500);
    packet(TABLE_WRITE, 'h005, 'h1234);
    packet(TABLE_READ_GAIN, 'h005);
    packet(TABLE_READ_PHASE, 'h205);
    packet(TABLE_GAIN, 0, 'h2222);
    packet(REG_WRITE, CAL_DELAY, 3);
    packet(REG_WRITE, CAL_STEP, 3);
    packet(REG_WRITE, PEAK_START, 3);
    packet(REG_WRITE, DAC_LANES, 1);
    packet(REG_WRITE, CAL_RESULT, 3);
    packet(CAL_START);
    packet(CAL_START, 0, 0, 1'b1);
    packet(REG_READ, CAL_DELAY);
    packet(REG_READ, CAL_STEP);
    packet(REG_READ, PEAK_START);
    packet(REG_READ, DAC_LANES);
    packet(REG_READ, CAL_STATE);
    packet(REG_READ, CAL_RESULT);
    packet(REG_READ, CAL_PEAK);
    packet(REG_READ, CAL_COUNT);
    step(0, 0, 0, 0, 0, 4'h6);
    packet(REG_READ, FLAGS);
    packet(REG_READ, FLAGS);
    traffic(50);
    packet(REG_READ, CAL_STATE);
    traffic(10);

    // A clk_obs reset ends the search with flag 8; PEER_RESET until the release has crossed
    pulse_obs_reset(edge_offset(), 200 * period_ns);
    traffic(20);
    poll_idle(150, 20, done);
    cal_mode = CAL_IDLE;
    tables_settled();
    flags = flags | 'h100;
    packet(CAL_START, 0, 0, 1'b1);
    packet(CAL_START);
    packet(REG_READ, FLAGS);
    packet(REG_READ, CAL_RESULT);
    packet(REG_READ, CAL_COUNT);
    packet(TABLE_READ_GAIN, 'h005);
    packet(TABLE_READ_PHASE, 'h205);
    packet(REG_WRITE, DAC_LANES, 0);
    while (rst_obs_n !== 1'b1) traffic(1);
    traffic(7);
    packet(CAL_START);
    if (cal_mode != CAL_RUNNING) fail("bench: CAL_START not expected to be accepted");
    traffic(3);
    packet(REG_READ, FLAGS);
    packet(REG_READ, CAL_STATE);
    traffic(20);
  endtask

  task automatic test_stream(input string name);
    run_stream(name);
  endtask

  task automatic test_rx_slot();
    run_stream("rx_slot");
    reset_after_stream();
    write_random_tables();
    idle(8);
    lane_exchange_in_slot();
  endtask

  // Capture aborts: gap, packet, fb_valid gap, no acknowledge
  task automatic test_cal_abort();
    int start;
    int done;
    int t;
    bit valid;
    bit error;
    int value;
    load_case("cal_lag15");
    case_setup();
    traffic(100);

    // A gap in the record window
    packet(CAL_START);
    traffic(100);
    step();
    traffic(250);
    packet(REG_READ, FLAGS);
    packet(REG_READ, CAL_STATE);

    // A packet in the record window is answered and abandons the capture
    packet(CAL_START);
    traffic(300);
    packet(REG_READ, ID);
    traffic(250);
    packet(REG_READ, FLAGS);
    packet(REG_READ, CAL_COUNT);

    // fb_valid low before the capture window is harmless, low inside it abandons
    packet(CAL_START);
    start = cycle;
    fb_drop_first = start + 4;
    fb_drop_last = start + 9;
    traffic(100);
    fb_drop_first = start + 1 + reg_cal_delay + 2 + 200;
    fb_drop_last = fb_drop_first;
    traffic(412);
    traffic(100);
    fb_drop_first = -1;
    fb_drop_last = -1;
    cal_mode = CAL_UNSURE;
    cal_unsure_until = 1 << 30;
    poll_idle(3000, 100, done);
    cal_mode = CAL_IDLE;
    tables_settled();
    flags = flags | 'h40;
    packet(REG_READ, FLAGS);
    packet(REG_READ, CAL_RESULT);
    packet(REG_READ, CAL_COUNT);
    traffic(200);

    // clk_obs held inside the capture: the watchdog ends it 4,096 cycles after the request
    packet(CAL_START);
    start = cycle;
    traffic(reg_cal_delay + 100);
    fork
      begin
        @(negedge obs_grid);
        obs_running = 1'b0;
      end
    join_none
    traffic(412 - reg_cal_delay);
    traffic(3000);
    cal_mode = CAL_UNSURE;
    cal_unsure_until = 1 << 30;
    packet_unchecked(REG_READ, CAL_STATE, 0, t);
    status_of(t, valid, error, value);
    if (!valid || error || value != 5)
      fail($sformatf("CAL_STATE %04h while waiting for the acknowledge", value));
    poll_idle(2000, 100, done);
    if (done >= 0 && done - start < 4096 + reg_cal_delay)
      fail($sformatf("capture ended %0d cycles after CAL_START, before the watchdog", done - start));
    cal_mode = CAL_IDLE;
    tables_settled();
    flags = flags | 'h80;
    packet(REG_READ, FLAGS);
    fork
      begin
        @(negedge obs_grid);
        obs_running = 1'b1;
      end
    join_none
    traffic(100);

    // Tables unchanged by every abort, and no flag from the late clk_obs side
    read_back(0, BINS - 1);
    packet(REG_READ, CAL_COUNT);
    packet(REG_READ, FLAGS);

    // A whole calibration afterwards, with small samples
    run_case("cal_small", 1'b0);
  endtask

  // CALIBRATIONS OF THE BENCH'S OWN SIGNALS

  localparam real PI = 3.14159265358979;

  real carrier_a = 0.0;
  real carrier_b = 0.0;
  int  carrier_step = 0;
  int  idle_after_delay = 0;   // most cycles from CAL_START + C to an idle read

  function automatic real uniform_noise(input real rms);
    return ($urandom_range(1000000, 0) / 500000.0 - 1.0) * rms * $sqrt(3.0);
  endfunction

  function automatic int clip(input real value, input int limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return int'(value);
  endfunction

  // Complex low-pass noise, 7,000 RMS a part, on a carrier at 0.1 of the sample rate
  task automatic carrier_sample();
    real angle;
    carrier_a = 0.85 * carrier_a + 0.527 * uniform_noise(7000.0);
    carrier_b = 0.85 * carrier_b + 0.527 * uniform_noise(7000.0);
    angle = 2.0 * PI * carrier_step / 10.0;
    carrier_step = (carrier_step + 1) % 10;
    sample(clip(carrier_a * $cos(angle) - carrier_b * $sin(angle), 30000),
           clip(carrier_a * $sin(angle) + carrier_b * $cos(angle), 30000));
  endtask

  // Uniform over the disc of radius 36,000, so about one sample in six lies above the table's top
  task automatic disc_sample();
    real radius;
    real angle;
    radius = 36000.0 * $sqrt($urandom_range(1000000, 0) / 1000000.0);
    angle = 2.0 * PI * $urandom_range(999999, 0) / 1000000.0;
    sample(saturate16(int'(radius * $cos(angle))), saturate16(int'(radius * $sin(angle))));
  endtask

  task automatic unity_tables();
    for (int path = 0; path < 2; path++)
      for (int bin = 0; bin < BINS; bin++) write_word(path, bin, {16'd48334, 16'd0});
    idle(8);
  endtask

  // Main drive alone in the loop, DACs in the normal lane order
  task automatic main_loop(input int delay, input real gain, input real turn);
    if (reg_dac_lanes != 0) packet(REG_WRITE, DAC_LANES, 0);
    loop_lanes = 0;
    loop_half = 1'b0;
    loop_quarters = 0;
    loop_main_only = 1'b1;
    loop_delay = delay;
    loop_cos = int'(gain * 32768.0 * $cos(turn));
    loop_sin = int'(gain * 32768.0 * $sin(turn));
  endtask

  // A calibration of carrier or disc samples, polled until idle; returns CAL_RESULT, or -1.
  // The tables are forgotten afterwards, because no model follows this update.
  task automatic own_calibration(input bit carrier, input string label, output int result);
    int start;
    int done;
    int t;
    bit valid;
    bit error;
    int value;
    result = -1;
    for (int k = 0; k < 64; k++) begin
      if (carrier) carrier_sample();
      else disc_sample();
    end
    packet(CAL_START);
    start = cycle;
    if (cal_mode != CAL_RUNNING) fail("bench: CAL_START not expected to be accepted");
    for (int k = 0; k < 512 + 64; k++) begin
      if (carrier) carrier_sample();
      else disc_sample();
    end
    poll_idle(40000, 20, done);
    if (done < 0) return;
    $display("%s: CAL_STATE busy %0d and idle %0d cycles after CAL_START (C = %0d)", label,
             busy_read_cycle - start, done - 5 - start, reg_cal_delay);
    if (done - 5 - start - reg_cal_delay > idle_after_delay)
      idle_after_delay = done - 5 - start - reg_cal_delay;

    cal_mode = CAL_IDLE;
    cal_count = (cal_count + 1) & 'hFFFF;
    flags = flags | 'h200;
    forget_tables();
    packet_unchecked(REG_READ, CAL_RESULT, 0, t);
    status_of(t, valid, error, value);
    if (valid && !error) begin
      result = value;
      cal_result = value;
    end
    packet_unchecked(REG_READ, CAL_PEAK, 0, t);
    status_of(t, valid, error, value);
    if (valid && !error) cal_peak = value;
    packet(REG_READ, CAL_COUNT);
    packet(REG_READ, FLAGS);

    // Drives looked up during the update leave before the pending comparisons are dropped
    idle(latency + 4);
    tables_settled();
  endtask

  // Delay search with the loop's power on a carrier at 0.1 of the sample rate. The four filter
  // phases then see nearly equal power, turned by 9 degrees a quarter sample, so a ranking that
  // depends on the turn of the loop picks a wrong pair.
  task automatic test_search_on_carrier();
    int lags [4] = '{9, 2, 12, 6};
    int delays [4] = '{3, 6, 2, 5};
    int result;
    int expected;
    string label;
    packet(REG_WRITE, CAL_STEP, 'hFF);
    packet(REG_WRITE, PEAK_START, 511);
    for (int trial = 0; trial < 4; trial++) begin
      void'($urandom(seed * 100 + trial));
      main_loop(delays[trial], 0.8, trial * PI / 8.0);
      packet(REG_WRITE, CAL_DELAY, 2 * iterations + 3 + delays[trial] - lags[trial]);
      unity_tables();
      carrier_a = 0.0;
      carrier_b = 0.0;
      label = $sformatf("carrier search %0d (seed %0d, E = %0d, turn %0d/8 pi, lag %0d)",
                        trial + 1, seed * 100 + trial, delays[trial], trial, lags[trial]);
      own_calibration(1'b1, label, result);
      expected = 'h8000 | lags[trial];
      if (result != expected)
        fail($sformatf("%s: CAL_RESULT %04h, expected %04h", label, result[15:0], expected[15:0]));
      else
        $display("%s: CAL_RESULT %04h, CAL_PEAK %04h", label, result[15:0], cal_peak[15:0]);
    end
    $display("carrier searches: CAL_STATE idle at most C + %0d cycles after CAL_START",
             idle_after_delay);
  endtask

  // A loop that returns the main drive unchanged, with inputs above the table's top. Every error
  // is zero up to rounding, so the gains at the top must hold through repeated calibrations.
  task automatic test_table_top();
    int result;
    int gain;
    int top_words [3][2] = '{'{0, 510}, '{0, 511}, '{1, 511}};
    string label;
    string word;
    main_loop(3, 1.0, 0.0);
    packet(REG_WRITE, CAL_STEP, 'h22);
    packet(REG_WRITE, PEAK_START, 511);
    packet(REG_WRITE, CAL_DELAY, 2 * iterations + 3 + 3 - 6);
    unity_tables();
    for (int run = 1; run <= 3; run++) begin
      label = $sformatf("table top %0d", run);
      own_calibration(1'b0, label, result);
      if (result != 'h8006)
        fail($sformatf("%s: CAL_RESULT %04h, expected 8006", label, result[15:0]));
      read_tables_into_mirror();
      foreach (top_words[k]) begin
        word = $sformatf("%s: %s bin %0d gain", label, top_words[k][0] ? "peak" : "main",
                         top_words[k][1]);
        gain = upd_table[top_words[k][0]][top_words[k][1]][31:16];
        if (50 * (gain - 48334) > 48334 || 50 * (48334 - gain) > 48334)
          fail($sformatf("%s %0d, more than 2%% from 48334", word, gain));
        else
          $display("%s %0d", word, gain);
      end
    end
    $display("table top: CAL_STATE idle at most C + %0d cycles after CAL_START", idle_after_delay);
  endtask

  // RESETS

  // Random traffic with packets that keep the model exact
  task automatic random_activity(input int count);
    int choice;
    for (int k = 0; k < count; k++) begin
      choice = $urandom_range(99, 0);
      if (choice < 80) begin
        traffic(1);
      end else if (choice < 85) begin
        step();
      end else if (choice < 88) begin
        packet(REG_READ, $urandom_range(9, 0));
      end else if (choice < 91 && cal_mode == CAL_IDLE) begin
        write_word($urandom_range(1, 0), $urandom_range(511, 0), $urandom());
      end else if (choice < 94 && cal_mode == CAL_IDLE) begin
        packet(TABLE_READ_GAIN, $urandom_range(1023, 0));
      end else if (choice < 95 && cal_mode == CAL_IDLE) begin
        packet(REG_WRITE, CAL_STEP, $urandom());
      end else if (choice < 96 && cal_mode == CAL_IDLE) begin
        packet(REG_WRITE, DAC_LANES, $urandom());
      end else begin
        step(0, 0, 0, 0, 0, 4'($urandom_range(15, 0)));
      end
    end
  endtask

  // Transfers while up_ready is low are ignored; the first cycle with up_ready high carries a packet
  task automatic first_access_after_smp_reset();
    int count;
    count = 0;
    forever begin
      other_valid = $urandom_range(1, 0);
      other_packet = $urandom_range(1, 0);
      other_i = $urandom();
      other_q = $urandom();
      next_when_ready = 1'b1;
      step(1, 1, (REG_READ << 12) | ID, 0);
      if (taken_when_ready) break;
      count++;
      if (count > 200) begin
        fail("up_ready does not return after reset");
        return;
      end
    end
    packet(REG_READ, FLAGS);
    packet(REG_READ, CAL_STATE);
    packet(REG_READ, CAL_COUNT);
    packet(REG_READ, CAL_RESULT);
    packet(REG_READ, DAC_LANES);
  endtask

  // Reset inside a receive slot: the slot rises after a run of samples, the reset falls while they
  // drain and up_rx_slot stays high through it. The slot falls with a sample in the given cycle after
  // the release, which is ignored before up_ready rises and driven from then on.
  task automatic slot_across_smp_reset(input int delay, input bit minimum);
    int release_cycle;
    int sample_cycle;
    int value;
    traffic(20);
    pulse_smp_reset(period_ns * $urandom_range(4, 1) + edge_offset(), reset_length(minimum));
    while (rst_smp_n !== 1'b0) step(0, 0, 0, 0, 1);
    while (rst_smp_n !== 1'b1) step(0, 0, 0, 0, 1);
    release_cycle = cycle;
    repeat (delay) step(0, 0, 0, 0, 1);
    value = random_sample_word();
    sample(value >>> 16, signed16(value));
    sample_cycle = cycle;
    traffic(3);
    idle(latency + 2);

    // Nothing from before the reset may leave after it
    for (int t = release_cycle; t < sample_cycle + latency; t++) begin
      if (seen_dac_valid[t % RING]) fail($sformatf("dac_valid in cycle %0d after a reset in a slot", t));
    end
  endtask

  // Table write that the port takes at the first edge after rst_smp_n falls. The fall comes a
  // quarter period before that edge, after the packet is presented, or with early set a quarter
  // period after the edge before, so that the packet is presented in reset.
  task automatic write_at_smp_reset(input int path, input bit early);
    int bin;
    int t;
    int t_gain;
    int t_phase;
    bit valid;
    bit error;
    int gain;
    int phase;
    logic [31:0] old_value;
    logic [31:0] value;
    bin = $urandom_range(510, 1);
    if (!upd_known[path][bin] || !lookup_known[0][bin - 1] || !lookup_known[1][bin - 1] ||
        !lookup_known[0][bin] || !lookup_known[1][bin] || !lookup_known[0][bin + 1] ||
        !lookup_known[1][bin + 1])
      fail($sformatf("bench: words around bin %0d unknown before a write at a reset", bin));
    old_value = upd_table[path][bin];
    value = $urandom();
    if (value[31:16] == old_value[31:16]) value[31:16] = ~value[31:16];
    if (value[15:0] == old_value[15:0]) value[15:0] = ~value[15:0];
    packet(TABLE_GAIN, 0, value[31:16]);
    traffic(3);

    if (early) begin
      pulse_smp_reset(0.75 * period_ns, reset_length(1'b1));
      packet(TABLE_WRITE, (path << 9) | bin, value[15:0]);
    end else begin
      packet(TABLE_WRITE, (path << 9) | bin, value[15:0]);
      pulse_smp_reset(0.25 * period_ns, reset_length(1'b1));
    end
    t = cycle;
    traffic(1);
    if (smp_fall_edge != t - 1)
      fail($sformatf("bench: write of cycle %0d, reset fell after edge %0d", t, smp_fall_edge));
    traffic(3);
    first_access_after_smp_reset();

    packet_unchecked(TABLE_READ_GAIN, (path << 9) | bin, 0, t_gain);
    packet_unchecked(TABLE_READ_PHASE, (path << 9) | bin, 0, t_phase);
    status_of(t_gain, valid, error, gain);
    if (!valid || error) fail("table read after reset refused");
    status_of(t_phase, valid, error, phase);
    if (!valid || error) fail("table read after reset refused");
    if ({gain[15:0], phase[15:0]} != value)
      fail($sformatf("bin %0d of path %0d reads %04h%04h after a write taken at the first edge after the reset fell, expected %08h (old word %08h)",
                     bin, path, gain[15:0], phase[15:0], value, old_value));

    // Samples on the bin (LIVE) and on the bin below (NEXT)
    for (int k = 0; k < 40; k++) begin
      int probe;
      input_for_index((bin - (k % 2)) * 128 + $urandom_range(127, 1), probe);
      sample(probe, 0);
    end
    idle(latency + 2);
  endtask

  // Calibration start with plain traffic, then a reset at an offset from CAL_START
  task automatic reset_in_capture(input bit smp, input bit obs, input int offset, input bit minimum);
    int start;
    real length;
    packet(CAL_START);
    start = cycle;
    if (cal_mode != CAL_RUNNING) begin
      fail("bench: CAL_START not accepted before a reset test");
      return;
    end
    if (offset >= reg_cal_delay + 650) begin
      int t;
      bit valid;
      bit error;
      int value;
      traffic(reg_cal_delay + 620);
      packet_unchecked(REG_READ, CAL_STATE, 0, t);
      status_of(t, valid, error, value);
      if (!valid || error || value != 6)
        fail($sformatf("CAL_STATE %04h, expected the search after a capture", value));
    end
    while (cycle < start + offset) traffic(1);
    length = reset_length(minimum);
    if (obs) pulse_obs_reset(edge_offset(), length);
    if (smp) pulse_smp_reset(edge_offset(), obs ? length + $urandom_range(3, 0) * period_ns : length);
    traffic(4);
  endtask

  // The calibration ends with flag 8; tables keep what they hold
  task automatic settle_after_obs_reset(input bit calibration_was_running);
    int done;
    while (rst_obs_n !== 1'b1) traffic(1);
    traffic(12);
    if (calibration_was_running) begin
      poll_idle(200, 20, done);
      cal_mode = CAL_IDLE;
      tables_settled();
      flags = flags | 'h100;
    end
    packet(REG_READ, FLAGS);
    packet(REG_READ, CAL_STATE);
    packet(REG_READ, CAL_RESULT);
  endtask

  // Reset falling in the cycle of a table write or in the next two: the word lands in all three
  // copies, so the read-back and the lookups of the bin give the new word
  task automatic reset_during_write();
    int path;
    int bin;
    int t_gain;
    int t_phase;
    bit valid;
    bit error;
    int gain;
    int phase;
    logic [31:0] old_value;
    logic [31:0] value;
    bit old_known;
    path = $urandom_range(1, 0);
    bin = $urandom_range(511, 1);
    value = $urandom();
    old_value = upd_table[path][bin];
    old_known = upd_known[path][bin];
    packet(TABLE_GAIN, 0, value[31:16]);
    traffic(3);
    packet(TABLE_WRITE, (path << 9) | bin, value[15:0]);
    pulse_smp_reset(period_ns * $urandom_range(2, 0) + edge_offset(), reset_length(1'b1));
    traffic(4);
    first_access_after_smp_reset();
    packet_unchecked(TABLE_READ_GAIN, (path << 9) | bin, 0, t_gain);
    packet_unchecked(TABLE_READ_PHASE, (path << 9) | bin, 0, t_phase);
    status_of(t_gain, valid, error, gain);
    if (!valid || error) fail("table read after reset refused");
    status_of(t_phase, valid, error, phase);
    if (!valid || error) fail("table read after reset refused");
    if ({gain[15:0], phase[15:0]} != value)
      fail($sformatf("bin %0d of path %0d reads %04h%04h after a reset in its write, expected %08h (old word %08h%s)",
                     bin, path, gain[15:0], phase[15:0], value, old_value, old_known ? "" : ", unknown"));

    // Samples on the bin (LIVE) and on the bin below (NEXT)
    for (int k = 0; k < 40; k++) begin
      int probe;
      input_for_index((bin - (k % 2)) * 128 + $urandom_range(127, 1), probe);
      sample(probe, 0);
    end
    idle(latency + 2);
  endtask

  // CAL_START in the first cycle that may take it, then the records. No sample
  // comes before it, as the reset_start case assumes. A refusal with PEER_RESET
  // is repeated after the pipeline has drained.
  task automatic case_start_first(input bit after_smp_reset, output int start);
    int t;
    int count;
    bit valid;
    bit error;
    int value;
    logic [31:0] word;
    start = -1;
    for (int attempt = 0; attempt < 3; attempt++) begin
      if (after_smp_reset) begin
        count = 0;
        forever begin
          other_valid = 1'b0;
          other_packet = 1'b0;
          next_when_ready = 1'b1;
          step(1, 1, CAL_START << 12, 0);
          if (taken_when_ready) break;
          count++;
          if (count > 200) begin
            fail("up_ready does not return after reset");
            return;
          end
        end
      end else begin
        while (rst_obs_n !== 1'b1) step();
        step(1, 1, CAL_START << 12, 0);
      end
      t = cycle;
      status_kind[(t + 5) % RING] = S_ANY;
      for (int k = 0; k < 512; k++) begin
        word = case_data['h810 + k];
        sample(signed16(word[31:16]), signed16(word[15:0]));
        if (cycle == t + 5) begin
          valid = seen_status[cycle % RING];
          error = seen_error[cycle % RING];
          value = seen_value[cycle % RING];
        end
      end
      if (valid && !error && value == 0) begin
        $display("CAL_START %0d cycles after the clk_obs release and %0d after the clk_smp release accepted",
                 t - obs_release_edge, t - smp_release_edge);
        start = t;
        cal_mode = CAL_RUNNING;
        cal_start_cycle = t;
        tables_settled();
        return;
      end
      if (!(valid && error && value == PEER_RESET)) begin
        fail($sformatf("CAL_START after reset gave %04h (valid %b, error %b)", value, valid, error));
        return;
      end
      $display("CAL_START %0d cycles after the clk_obs release and %0d after the clk_smp release refused with PEER_RESET",
               t - obs_release_edge, t - smp_release_edge);
      if (t - obs_release_edge >= 8 && t - smp_release_edge >= 20)
        fail("CAL_START refused with PEER_RESET 8 cycles after the clk_obs release");
      cal_mode = CAL_IDLE;
      idle(40);
      after_smp_reset = 1'b0;
    end
  endtask

  // Complete a calibration started by case_start_first
  task automatic complete_case(input int start);
    int done;
    if (start < 0) return;
    traffic(600);
    poll_update_end(done);
    if (done < 0) return;
    $display("calibration ended by cycle %0d, %0d cycles after CAL_START", done, done - start);
    packet(TABLE_READ_GAIN, case_data[12]);
    packet(TABLE_READ_PHASE, case_data[12]);
    traffic(100);
    case_results(1'b0);
    traffic(300);
  endtask

  // Offsets from CAL_START for a reset: before the request, waiting for the
  // acknowledge, every cycle around the acknowledge and the fall of the
  // request, and in the search
  int offsets[$];

  task automatic handshake_offsets(input int step_size);
    offsets.delete();
    offsets.push_back(2 + $urandom_range(20, 0));
    offsets.push_back(30 + reg_cal_delay + $urandom_range(400, 0));
    for (int k = reg_cal_delay + 508; k <= reg_cal_delay + 530; k += step_size) offsets.push_back(k);
    offsets.push_back(reg_cal_delay + 700 + $urandom_range(1000, 0));
  endtask

  // Read every table word back and make it the bench's own
  task automatic read_tables_into_mirror();
    int read_path [RING];
    int read_bin [RING];
    int read_kind [RING];
    int t;
    int slot;
    for (int k = 0; k < RING; k++) read_kind[k] = 0;
    for (int word = 0; word < 2 * BINS + 3; word++) begin
      for (int half = 0; half < 2; half++) begin
        if (word < 2 * BINS) begin
          packet_unchecked(half ? TABLE_READ_PHASE : TABLE_READ_GAIN, word, 0, t);
          read_path[t % RING] = word / BINS;
          read_bin[t % RING] = word % BINS;
          read_kind[t % RING] = half + 1;
        end else begin
          step();
        end
        slot = (cycle - 5) % RING;
        if (read_kind[slot] != 0) begin
          if (!seen_status[cycle % RING] || seen_error[cycle % RING])
            fail("table read refused after the calibration ended");
          if (read_kind[slot] == 1) upd_table[read_path[slot]][read_bin[slot]][31:16] = seen_value[cycle % RING];
          else upd_table[read_path[slot]][read_bin[slot]][15:0] = seen_value[cycle % RING];
          read_kind[slot] = 0;
        end
      end
    end
    for (int path = 0; path < 2; path++)
      for (int bin = 0; bin < BINS; bin++) begin
        lookup_table[path][bin] = upd_table[path][bin];
        lookup_known[path][bin] = 1'b1;
        upd_known[path][bin] = 1'b1;
      end
    tables_settled();
  endtask

  // A reset during the update stops it: afterwards the tables stay as read back,
  // and the lookup copies agree with the updater copy
  task automatic reset_in_update();
    int t;
    bit valid;
    bit error;
    int value;
    int first_cycle;
    packet(CAL_START);
    traffic(512 + reg_cal_delay + 700);
    first_cycle = cycle;
    forever begin
      packet_unchecked(REG_READ, CAL_STATE, 0, t);
      status_of(t, valid, error, value);
      if (valid && !error && value == 7) break;
      if (!(valid && !error && (value == 5 || value == 6)) || cycle - first_cycle > 60000) begin
        fail($sformatf("CAL_STATE %04h while waiting for the update", value));
        return;
      end
      traffic(100);
    end
    pulse_smp_reset(edge_offset(), reset_length(1'b1));
    traffic(4);
    first_access_after_smp_reset();
    read_tables_into_mirror();
    traffic(1500);
    read_back(0, BINS - 1);
    idle(8);
  endtask

  // TEST-MODE RESET
  // With scan_mode at 1 each reset port clears its domain's registers directly (interface
  // specification, Resets, Test-mode reset). A pulse between two clk_smp edges clears them at once
  // and leaves the synchronizers high, so the domain runs from its reset values from the next edge:
  // the drives and status words in flight are lost, up_ready is high from that edge, the registers
  // read their reset values, and dac_valid stays low until a new sample has crossed the pipeline.
  task automatic test_mode_reset(input bit obs_too);
    int last_edge;
    real half_ns;
    half_ns = period_ns / 2.0;
    traffic(30);
    packet(REG_WRITE, DAC_LANES, 3);
    traffic(30);
    scan_mode = 1'b1;
    traffic(2 + $urandom_range(4, 0));
    step();
    // just after a falling edge: the pulse ends at least 0.6 ns before the next rising edge
    #(0.3 + $urandom_range(int'((half_ns - 1.3) * 100.0), 0) / 100.0);
    last_edge = smp_edge;
    rst_smp_n = 1'b0;
    if (obs_too) obs_reset_fall();
    for (int k = 0; k < RING; k++) begin
      record_valid[k] = 1'b1;
      record_sample[k] = 1'b0;
      drive_kind[k] = D_ZERO;
      status_kind[k] = S_NONE;
    end
    forget_pending_writes();
    #0.4;
    if (smp_edge != last_edge) fail("bench: a clk_smp edge inside the test-mode reset pulse");
    rst_smp_n = 1'b1;
    smp_release_edge = last_edge - 2;
    if (obs_too) obs_reset_rise();
    model_reset_registers();
    peer_state = PEER_UNSURE;
    if (peer_ok_cycle < smp_edge + 20) peer_ok_cycle = smp_edge + 20;
    first_access_after_smp_reset();
    traffic(3);
    scan_mode = 1'b0;
    random_activity(100);
  endtask

  task automatic test_reset_smp();
    int start;
    write_random_tables();
    idle(8);

    // Host write taken at the first edge after the fall, on each path, with the fall before and
    // after the packet is presented
    for (int path = 0; path < 2; path++) write_at_smp_reset(path, path ^ (seed % 2));
    random_activity(20);

    // Mid-traffic at the minimum length with both lanes exchanged, then a longer one, from random
    // activity
    random_activity(300);
    packet(REG_WRITE, DAC_LANES, 3);
    traffic(latency);
    pulse_smp_reset(edge_offset(), reset_length(1'b1));
    random_activity(3);
    first_access_after_smp_reset();
    random_activity(300);
    pulse_smp_reset(edge_offset(), reset_length(1'b0));
    random_activity(5);
    first_access_after_smp_reset();
    random_activity(100);

    // Reset held in a receive slot, released with the slot falling in each of the first cycles
    for (int delay = 0; delay < 6; delay++) slot_across_smp_reset(delay, delay % 2 == 0);
    random_activity(40);

    // Reset around a table write
    for (int k = 0; k < 4; k++) reset_during_write();

    // Test-mode reset pulses between two edges, of clk_smp alone and of both domains
    test_mode_reset(1'b0);
    test_mode_reset(1'b1);

    // Each phase of the capture handshake: before the request, waiting for the
    // acknowledge, around the acknowledge, after the request falls, in the search
    handshake_offsets(1);
    foreach (offsets[k]) begin
      random_activity(50);
      reset_in_capture(1'b1, 1'b0, offsets[k], k % 2);
      first_access_after_smp_reset();
      tables_settled();
      random_activity(40);
    end

    // CAL_START in the first cycle after a reset in mid-capture takes its own capture
    load_case("reset_start");
    case_setup();
    traffic(100);
    packet(CAL_START);
    traffic(reg_cal_delay + 300);
    pulse_smp_reset(edge_offset(), reset_length(1'b1));
    idle(4);
    case_start_first(1'b1, start);
    complete_case(start);
    reset_in_update();
  endtask

  task automatic test_reset_obs();
    int start;
    write_random_tables();
    idle(8);

    // Alone with no calibration: traffic goes on, PEER_RESET, no flag, DAC_LANES kept
    random_activity(100);
    packet(REG_WRITE, DAC_LANES, 3);
    pulse_obs_reset(edge_offset(), 40 * period_ns);
    traffic(12);
    packet(CAL_START);
    packet(CAL_START, 0, 0, 1'b1);
    settle_after_obs_reset(1'b0);
    packet(REG_READ, DAC_LANES);
    random_activity(100);

    // Each phase of the capture handshake, and the search
    handshake_offsets(1);
    foreach (offsets[k]) begin
      random_activity(50);
      reset_in_capture(1'b0, 1'b1, offsets[k], k % 2);
      settle_after_obs_reset(1'b1);
      random_activity(40);
    end

    // CAL_START in the first cycle after the release of a reset in mid-capture:
    // refused, or accepted and completed normally
    load_case("reset_start");
    case_setup();
    traffic(100);
    packet(CAL_START);
    traffic(reg_cal_delay + 300);
    pulse_obs_reset(edge_offset(), 30 * period_ns);
    traffic(10);
    cal_mode = CAL_IDLE;
    flags = flags | 'h100;
    case_start_first(1'b0, start);
    complete_case(start);
  endtask

  task automatic test_reset_both();
    int start;
    write_random_tables();
    idle(8);

    // Together from random activity, in random order, at and above the minimum length
    for (int k = 0; k < 3; k++) begin
      random_activity(200 + $urandom_range(200, 0));
      packet(REG_WRITE, DAC_LANES, k + 1);
      pulse_obs_reset(edge_offset(), reset_length(1'b1) + $urandom_range(2, 0) * period_ns);
      pulse_smp_reset(edge_offset() / 2.0, reset_length(k == 0));
      traffic(3);
      first_access_after_smp_reset();
      while (rst_obs_n !== 1'b1) traffic(1);
      random_activity(50);
    end

    // In each phase of the handshake
    handshake_offsets(3);
    foreach (offsets[k]) begin
      random_activity(50);
      reset_in_capture(1'b1, 1'b1, offsets[k], k % 2);
      first_access_after_smp_reset();
      tables_settled();
      while (rst_obs_n !== 1'b1) traffic(1);
      random_activity(40);
    end

    // CAL_START in the first cycle after both resets in mid-capture
    load_case("reset_start");
    case_setup();
    traffic(100);
    packet(CAL_START);
    traffic(reg_cal_delay + 300);
    pulse_obs_reset(edge_offset(), reset_length(1'b1));
    pulse_smp_reset(edge_offset(), reset_length(1'b1));
    idle(4);
    case_start_first(1'b1, start);
    complete_case(start);
  endtask

  // MAIN

  initial begin
    $display("test %s, seed %0d, period %.3f ns, clk_obs phase %.3f ns", test_name, seed, period_ns,
             obs_phase_ns);
    power_up();
    measure_latency();
    case (test_name)
      "workload": test_workload();
      "cal_lag0": begin
        test_calibration("cal_lag0");
        test_table_top();
      end
      "cal_lag15": begin
        test_calibration("cal_lag15");
        test_search_on_carrier();
      end
      "cal_half": test_half_and_constant();
      "packets": test_packets();
      "lookup": test_stream("lookup");
      "rx_slot": test_rx_slot();
      "cal_abort": test_cal_abort();
      "reset_smp": test_reset_smp();
      "reset_obs": test_reset_obs();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    idle(latency + 8);
    $display("%0d cycles, %0d drive samples and %0d status words checked, %0d drive samples compared during calibrations",
             cycle, drives_checked, statuses_checked, drives_pending);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
