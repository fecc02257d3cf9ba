// Feedback capture into CAP on clk_obs, answering the clk_smp request with a tagged acknowledge.
module pipit_capture_obs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] fb_i,
  input  logic [15:0] fb_q,
  input  logic        fb_valid,
  input  logic        request,           // clk_smp, asynchronous here
  input  logic        request_tag,       // clk_smp, asynchronous here
  input  logic        peer_running,      // clk_smp, asynchronous here
  output logic        acknowledge,
  output logic        acknowledge_tag,
  output logic        acknowledge_fail,
  output logic        running,
  output logic        cap_write,
  output logic [8:0]  cap_address,
  output logic [31:0] cap_data
);

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    REPORT,
    ANSWER
  } state_t;

  // SYNCHRONIZERS
  logic request_sync;
  logic tag_sync;
  logic peer_sync;

  pipit_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  pipit_sync #(.RESET_VALUE(1'b0)) u_tag_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_tag),
    .sync_out (tag_sync)
  );

  pipit_sync #(.RESET_VALUE(1'b0)) u_peer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (peer_running),
    .sync_out (peer_sync)
  );

  // FEEDBACK PORT REGISTERS
  // The data flops also drive the CAP data pins
  logic fb_valid_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_data <= '0;
      fb_valid_port <= 1'b0;
    end else begin
      cap_data <= {fb_i, fb_q};
      fb_valid_port <= fb_valid;
    end
  end

  // CAPTURE SEQUENCE
  // A request counts only when it rises after this domain has seen it low, so a request still high
  // from before a reset of this domain is never taken for a new one.
  state_t state;
  state_t state_next;
  logic   request_seen_low;
  logic   request_live;
  logic   start;
  logic   last;
  logic   gap;

  assign request_live = request_sync && peer_sync;
  assign start = (state == IDLE) && request_live && request_seen_low;
  assign last = (cap_address == 9'd511);
  assign gap = !fb_valid_port;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = CAPTURE;
        end
      end
      CAPTURE: begin
        if (!request_live) begin
          state_next = IDLE;
        end else if (gap || last) begin
          state_next = REPORT;
        end
      end
      REPORT: begin
        if (request_live) begin
          state_next = ANSWER;
        end else begin
          state_next = IDLE;
        end
      end
      ANSWER: begin
        if (!request_live) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_seen_low <= 1'b0;
      running <= 1'b0;
    end else begin
      state <= state_next;
      request_seen_low <= !request_sync || (request_seen_low && !start);
      running <= 1'b1;
    end
  end

  // CAP PORT A
  // The sample taken at the edge that enters CAPTURE is feedback 0 and is written at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_write <= 1'b0;
      cap_address <= '0;
    end else begin
      cap_write <= start || ((state == CAPTURE) && request_live && !gap && !last);
      if (start) begin
        cap_address <= '0;
      end else if (state == CAPTURE) begin
        cap_address <= cap_address + 9'd1;
      end
    end
  end

  // ACKNOWLEDGE
  // Tag and result settle at least one edge before the acknowledge rises and hold while it is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      acknowledge_tag <= 1'b0;
      acknowledge_fail <= 1'b0;
    end else begin
      acknowledge <= (state_next == ANSWER);
      if (start) begin
        acknowledge_tag <= tag_sync;
      end
      if ((state == CAPTURE) && (state_next == REPORT)) begin
        acknowledge_fail <= gap;
      end
    end
  end

endmodule
