// Calibration sequence on clk_smp: record window, capture handshake, search and update passes.
module pipit_cal_control #(
  parameter int ITERATIONS = 12
) (
  input  logic        clk_ctrl,
  input  logic        clk_cal,
  input  logic        rst_n,
  input  logic        start,
  input  logic [9:0]  delay,
  input  logic        s0_sample,
  input  logic        s0_rx_slot,
  input  logic        b_sample,
  // capture handshake with the clk_obs side
  output logic        request,
  output logic        request_tag,
  output logic        running,
  input  logic        obs_acknowledge,   // clk_obs, asynchronous here
  input  logic        obs_tag,
  input  logic        obs_fail,
  input  logic        obs_running,
  // state and results
  output logic        busy,
  output logic        busy_tail,
  output logic [1:0]  state,
  output logic        peer_ready,
  output logic [5:0]  events,            // FLAGS bits 9..4
  output logic [15:0] result,
  output logic [15:0] peak,
  output logic [15:0] count,
  // records
  output logic        iq_write,
  output logic [8:0]  iq_address,
  output logic        polar_write,
  output logic [8:0]  polar_address,
  output logic        record_read,
  output logic [8:0]  record_address,
  // CAP port B and the feedback stream
  output logic        cap_read,
  output logic [8:0]  cap_address,
  output logic        filter_shift,
  output logic        filter_window_valid,
  output logic [1:0]  filter_phase,
  // search and update
  output logic        search_start,
  output logic        correlator_valid,
  output logic        correlator_first,
  output logic        correlator_last,
  input  logic        search_done,
  input  logic [3:0]  best_lag,
  input  logic [1:0]  best_phase,
  input  logic [16:0] best_peak,         // best magnitude >> 48
  output logic        updating,
  input  logic        update_done
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CAPTURE = 2'd1;
  localparam logic [1:0] SEARCH = 2'd2;
  localparam logic [1:0] UPDATE = 2'd3;

  localparam int RECORDS = 512;
  localparam int WINDOW = 490;
  localparam int READS = WINDOW + 7;     // CAP reads a pass, the filter needs seven ahead

  // SYNCHRONIZERS FROM CLK_OBS
  logic acknowledge_sync;
  logic tag_sync;
  logic fail_sync;
  logic peer_sync;

  pipit_sync #(.RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk      (clk_ctrl),
    .rst_n    (rst_n),
    .async_in (obs_acknowledge),
    .sync_out (acknowledge_sync)
  );

  pipit_sync #(.RESET_VALUE(1'b0)) u_tag_sync (
    .clk      (clk_ctrl),
    .rst_n    (rst_n),
    .async_in (obs_tag),
    .sync_out (tag_sync)
  );

  pipit_sync #(.RESET_VALUE(1'b0)) u_fail_sync (
    .clk      (clk_ctrl),
    .rst_n    (rst_n),
    .async_in (obs_fail),
    .sync_out (fail_sync)
  );

  pipit_sync #(.RESET_VALUE(1'b0)) u_peer_sync (
    .clk      (clk_ctrl),
    .rst_n    (rst_n),
    .async_in (obs_running),
    .sync_out (peer_sync)
  );

  assign peer_ready = peer_sync && !acknowledge_sync;

  // STATE
  logic capturing;
  logic searching;
  logic start_pulse;
  logic update_start;

  assign busy = (state != IDLE);
  assign capturing = (state == CAPTURE);
  assign searching = (state == SEARCH);
  assign updating = (state == UPDATE);

  // RECORD WINDOW
  // Record t sits in S0 in the t-th cycle after the start and in stage B ITERATIONS cycles later
  logic [9:0] elapsed;
  logic [9:0] elapsed_now;
  logic       window;

  assign elapsed_now = start_pulse ? 10'd0 : elapsed;
  assign window = capturing && (elapsed_now < 10'(RECORDS));

  always_ff @(posedge clk_cal or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= '0;
    end else if (elapsed_now != 10'd1023) begin
      elapsed <= elapsed_now + 10'd1;
    end
  end

  assign iq_write = window;
  assign iq_address = elapsed_now[8:0];
  assign polar_write = capturing && b_sample && (elapsed_now >= 10'(ITERATIONS)) && (elapsed_now < 10'(ITERATIONS + RECORDS));
  assign polar_address = 9'(elapsed_now - 10'(ITERATIONS));

  // CAPTURE HANDSHAKE
  logic acknowledge_match;
  logic acknowledged;
  logic raise;
  logic [11:0] watchdog;
  logic timeout;

  assign acknowledge_match = request && acknowledge_sync && (tag_sync == request_tag);
  assign raise = (start && (delay == 10'd0)) || (capturing && (delay != 10'd0) && (elapsed_now == delay - 10'd1));
  assign timeout = request && (watchdog == 12'hFFF);

  always_ff @(posedge clk_cal or negedge rst_n) begin
    if (!rst_n) begin
      watchdog <= '0;
    end else begin
      watchdog <= request ? watchdog + 12'd1 : 12'd0;
    end
  end

  // ABANDON AND COMPLETION
  logic gap_event;
  logic slot_event;
  logic fail_event;
  logic peer_event;
  logic abandon;
  logic capture_complete;
  logic complete;

  assign gap_event = window && !s0_sample && !s0_rx_slot;
  assign slot_event = capturing && s0_rx_slot && (window || !acknowledged);
  assign fail_event = capturing && acknowledge_match && fail_sync;
  assign peer_event = busy && !peer_sync;
  assign abandon = gap_event || slot_event || fail_event || timeout || peer_event;
  assign capture_complete = capturing && acknowledged && (elapsed_now >= 10'(ITERATIONS + RECORDS));
  assign complete = updating && update_done && !abandon;

  assign events = {complete, peer_event, timeout, fail_event, slot_event, gap_event};

  logic [1:0] state_next;

  always_comb begin
    state_next = state;
    if (abandon) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE:    state_next = start ? CAPTURE : IDLE;
        CAPTURE: state_next = capture_complete ? SEARCH : CAPTURE;
        SEARCH:  state_next = search_done ? UPDATE : SEARCH;
        default: state_next = update_done ? IDLE : UPDATE;
      endcase
    end
  end

  logic request_next;

  assign request_next = !abandon && !acknowledge_match && (request || raise);

  // The tag changes only while the request is low, so the clk_obs side never sees a new request with
  // an old tag
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy_tail <= 1'b0;
      start_pulse <= 1'b0;
      search_start <= 1'b0;
      update_start <= 1'b0;
      request <= 1'b0;
      request_tag <= 1'b0;
      acknowledged <= 1'b0;
      running <= 1'b0;
    end else begin
      state <= state_next;
      busy_tail <= busy;
      start_pulse <= (state == IDLE) && start;
      search_start <= capturing && (state_next == SEARCH);
      update_start <= searching && (state_next == UPDATE);
      request <= request_next;
      if (request && !request_next) begin
        request_tag <= !request_tag;
      end
      acknowledged <= !start && (acknowledged || (acknowledge_match && !fail_sync));
      running <= 1'b1;
    end
  end

  // PASS GENERATOR
  // The search reads CAP for 64 passes back to back, one word a cycle. The update makes one pass at
  // the winning pair with one word every second cycle, two table updates a record.
  logic       pass_begin;
  logic       generate_running;
  logic [8:0] generate_step;
  logic [5:0] generate_pass;
  logic       generate_odd;
  logic       running_now;
  logic [8:0] step_now;
  logic [5:0] pass_now;
  logic       odd_now;
  logic       launch;
  logic       pass_last;
  logic [3:0] lag_now;
  logic [1:0] phase_now;

  assign pass_begin = search_start || update_start;
  assign running_now = pass_begin || generate_running;
  assign step_now = pass_begin ? 9'd0 : generate_step;
  assign pass_now = pass_begin ? 6'd0 : generate_pass;
  assign odd_now = !pass_begin && generate_odd;
  assign launch = (searching || updating) && running_now && !(updating && odd_now);
  assign pass_last = (step_now == 9'(READS - 1));
  assign lag_now = searching ? pass_now[5:2] : best_lag;
  assign phase_now = searching ? pass_now[1:0] : best_phase;

  always_ff @(posedge clk_cal or negedge rst_n) begin
    if (!rst_n) begin
      generate_running <= 1'b0;
      generate_step <= '0;
      generate_pass <= '0;
      generate_odd <= 1'b0;
    end else begin
      generate_odd <= updating && !odd_now;
      if (!(searching || updating)) begin
        generate_running <= 1'b0;
      end else if (launch) begin
        generate_step <= pass_last ? 9'd0 : step_now + 9'd1;
        generate_pass <= pass_last ? pass_now + 6'd1 : pass_now;
        generate_running <= !(pass_last && (updating || (pass_now == 6'd63)));
      end else begin
        generate_running <= running_now;
        generate_step <= step_now;
        generate_pass <= pass_now;
      end
    end
  end

  // CAP READ PINS AND STREAM TAGS
  // Tags follow a CAP read: the word reaches the filter one edge after the read, and the filter
  // output and the record of the same n are ready two edges later
  logic [1:0] tag_read;
  logic [3:0] tag_valid;
  logic [3:0] tag_first;
  logic [3:0] tag_last;
  logic [1:0] tag_phase [2];

  always_ff @(posedge clk_cal or negedge rst_n) begin
    if (!rst_n) begin
      cap_read <= 1'b0;
      cap_address <= '0;
      tag_read <= '0;
      tag_valid <= '0;
      tag_first <= '0;
      tag_last <= '0;
      tag_phase[0] <= '0;
      tag_phase[1] <= '0;
    end else begin
      cap_read <= launch;
      cap_address <= 9'(lag_now) + step_now;
      tag_read <= {tag_read[0], launch};
      tag_valid <= {tag_valid[2:0], launch && (step_now >= 9'd7)};
      tag_first <= {tag_first[2:0], step_now == 9'd7};
      tag_last <= {tag_last[2:0], pass_last};
      tag_phase[0] <= phase_now;
      tag_phase[1] <= tag_phase[0];
    end
  end

  assign filter_shift = tag_read[1];
  assign filter_window_valid = tag_valid[1];
  assign filter_phase = tag_phase[1];
  assign correlator_valid = searching && tag_valid[3];
  assign correlator_first = tag_first[3];
  assign correlator_last = tag_last[3];

  // RECORD READS
  // The search reads record n with its last CAP word; the update reads it ITERATIONS cycles later
  // to meet the feedback CORDIC's output
  logic [ITERATIONS-1:0] record_delay;
  logic [8:0]            record_count;

  always_ff @(posedge clk_cal or negedge rst_n) begin
    if (!rst_n) begin
      record_delay <= '0;
    end else begin
      record_delay <= {record_delay[ITERATIONS-2:0], updating && tag_valid[0]};
    end
  end

  assign record_read = searching ? tag_valid[0] : (updating && record_delay[ITERATIONS-1]);
  assign record_address = pass_begin ? 9'd0 : record_count;

  always_ff @(posedge clk_cal or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= '0;
    end else if (record_read) begin
      record_count <= (record_address == 9'(WINDOW - 1)) ? 9'd0 : record_address + 9'd1;
    end else begin
      record_count <= record_address;
    end
  end

  // RESULTS
  always_ff @(posedge clk_cal or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      peak <= '0;
      count <= '0;
    end else if (complete) begin
      result <= {1'b1, 9'd0, best_phase, best_lag};
      peak <= best_peak[16] ? 16'hFFFF : best_peak[15:0];
      count <= count + 16'd1;
    end
  end

endmodule
