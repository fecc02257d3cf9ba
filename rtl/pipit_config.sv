// Packet decode, configuration registers, sticky flags and the status stream.
module pipit_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s0_packet,
  input  logic [15:0] s0_packet_i,
  input  logic [15:0] s0_packet_q,
  input  logic        s0_rx_slot,
  input  logic [3:0]  fifo_status,
  input  logic        cal_busy,
  input  logic        cal_peer_ready,    // clk_obs side out of reset, handshake idle
  input  logic [1:0]  cal_state,
  input  logic [15:0] cal_result,
  input  logic [15:0] cal_peak,
  input  logic [15:0] cal_count,
  input  logic [5:0]  cal_events,        // FLAGS bits 9..4
  output logic        cal_start,
  output logic [9:0]  cal_delay,
  output logic [3:0]  gain_shift,
  output logic [3:0]  phase_shift,
  output logic [8:0]  peak_start,
  output logic [1:0]  dac_lanes,         // [0] main, [1] peak: exchange I and Q
  output logic        host_write,
  output logic        host_read,
  output logic        host_path,         // 0 main, 1 peak
  output logic [8:0]  host_bin,
  output logic [31:0] host_word,
  input  logic [31:0] main_read_word,
  input  logic [31:0] peak_read_word,
  output logic [15:0] up_status,
  output logic        up_status_valid,
  output logic        up_status_error
);

  localparam logic [3:0] REG_WRITE = 4'h1;
  localparam logic [3:0] REG_READ = 4'h2;
  localparam logic [3:0] TABLE_GAIN = 4'h3;
  localparam logic [3:0] TABLE_WRITE = 4'h4;
  localparam logic [3:0] TABLE_READ_GAIN = 4'h5;
  localparam logic [3:0] TABLE_READ_PHASE = 4'h6;
  localparam logic [3:0] CAL_START = 4'h7;

  localparam logic [15:0] BAD_REQUEST = 16'h0001;
  localparam logic [15:0] BUSY = 16'h0002;
  localparam logic [15:0] RX_SLOT = 16'h0003;
  localparam logic [15:0] PEER_RESET = 16'h0004;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CAL_DELAY = 12'h001;
  localparam logic [11:0] CAL_STEP = 12'h002;
  localparam logic [11:0] PEAK_START = 12'h003;
  localparam logic [11:0] CAL_STATE = 12'h004;
  localparam logic [11:0] CAL_RESULT = 12'h005;
  localparam logic [11:0] CAL_PEAK = 12'h006;
  localparam logic [11:0] FLAGS = 12'h007;
  localparam logic [11:0] CAL_COUNT = 12'h008;
  localparam logic [11:0] DAC_LANES = 12'h009;

  // DECODE
  logic [3:0]  opcode;
  logic [11:0] address;
  logic [15:0] data;

  assign opcode = s0_packet_i[15:12];
  assign address = s0_packet_i[11:0];
  assign data = s0_packet_q;

  logic [15:0] staging;
  logic [9:0]  flags;
  logic [7:0]  step;

  // REGISTER READ
  logic        known;
  logic [15:0] read_value;

  always_comb begin
    known = 1'b1;
    case (address)
      ID:         read_value = 16'h5D01;
      CAL_DELAY:  read_value = {6'd0, cal_delay};
      CAL_STEP:   read_value = {8'd0, step};
      PEAK_START: read_value = {7'd0, peak_start};
      CAL_STATE:  read_value = {13'd0, cal_busy, cal_state};
      CAL_RESULT: read_value = cal_result;
      CAL_PEAK:   read_value = cal_peak;
      FLAGS:      read_value = {6'd0, flags};
      CAL_COUNT:  read_value = cal_count;
      DAC_LANES:  read_value = {14'd0, dac_lanes};
      default: begin
        read_value = '0;
        known = 1'b0;
      end
    endcase
  end

  // REGISTER WRITE
  logic        writable;
  logic [15:0] write_value;

  always_comb begin
    writable = 1'b1;
    case (address)
      CAL_DELAY:  write_value = {6'd0, data[9:0]};
      CAL_STEP:   write_value = {8'd0, data[7:0]};
      PEAK_START: write_value = {7'd0, data[8:0]};
      DAC_LANES:  write_value = {14'd0, data[1:0]};
      default: begin
        write_value = '0;
        writable = 1'b0;
      end
    endcase
  end

  // ACTION AND STATUS
  logic        accept;
  logic        error;
  logic [15:0] word;
  logic        table_read;

  always_comb begin
    error = 1'b0;
    word = '0;
    table_read = 1'b0;
    case (opcode)
      REG_WRITE: begin
        if (!writable) begin
          error = 1'b1;
          word = BAD_REQUEST;
        end else if (cal_busy) begin
          error = 1'b1;
          word = BUSY;
        end else begin
          word = write_value;
        end
      end
      REG_READ: begin
        if (!known) begin
          error = 1'b1;
          word = BAD_REQUEST;
        end else begin
          word = read_value;
        end
      end
      TABLE_GAIN: begin
        word = data;
      end
      TABLE_WRITE: begin
        if (cal_busy) begin
          error = 1'b1;
          word = BUSY;
        end else begin
          word = data;
        end
      end
      TABLE_READ_GAIN, TABLE_READ_PHASE: begin
        if (cal_busy) begin
          error = 1'b1;
          word = BUSY;
        end else begin
          table_read = 1'b1;
        end
      end
      CAL_START: begin
        if (cal_busy) begin
          error = 1'b1;
          word = BUSY;
        end else if (s0_rx_slot) begin
          error = 1'b1;
          word = RX_SLOT;
        end else if (!cal_peer_ready) begin
          error = 1'b1;
          word = PEER_RESET;
        end
      end
      default: begin
        error = 1'b1;
        word = BAD_REQUEST;
      end
    endcase
  end

  assign accept = s0_packet && !error;

  // HOST TABLE REQUESTS
  assign host_write = accept && (opcode == TABLE_WRITE);
  assign host_read = s0_packet && table_read;
  assign host_path = address[9];
  assign host_bin = address[8:0];
  assign host_word = {staging, data};

  assign cal_start = accept && (opcode == CAL_START);

  // CONFIGURATION REGISTERS
  logic register_write;
  logic flags_read;

  assign register_write = accept && (opcode == REG_WRITE);
  assign flags_read = s0_packet && (opcode == REG_READ) && (address == FLAGS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_delay <= 10'h018;
      step <= 8'h22;
      peak_start <= 9'h100;
      dac_lanes <= '0;
      staging <= '0;
    end else begin
      if (register_write && (address == CAL_DELAY)) begin
        cal_delay <= data[9:0];
      end
      if (register_write && (address == CAL_STEP)) begin
        step <= data[7:0];
      end
      if (register_write && (address == PEAK_START)) begin
        peak_start <= data[8:0];
      end
      if (register_write && (address == DAC_LANES)) begin
        dac_lanes <= data[1:0];
      end
      if (accept && (opcode == TABLE_GAIN)) begin
        staging <= data;
      end
    end
  end

  assign gain_shift = step[3:0];
  assign phase_shift = step[7:4];

  // STICKY FLAGS
  // An event arriving in the cycle of a read sets its bit again after the clear, so it waits for the
  // next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags_read ? 10'd0 : flags) | {cal_events, fifo_status};
    end
  end

  // STATUS PIPELINE
  // A packet of cycle c is decoded in S0 in cycle c+1 and answered in cycle c+5. Table reads pick
  // up the updater copy's read register in the last stage.
  logic [2:0]  stage_valid;
  logic [2:0]  stage_error;
  logic [15:0] stage_word [3];
  logic [2:0]  stage_table;
  logic [2:0]  stage_path;
  logic [2:0]  stage_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_error <= '0;
      stage_table <= '0;
      stage_path <= '0;
      stage_gain <= '0;
      for (int index = 0; index < 3; index++) begin
        stage_word[index] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[1:0], s0_packet};
      stage_error <= {stage_error[1:0], s0_packet && error};
      stage_table <= {stage_table[1:0], host_read};
      stage_path <= {stage_path[1:0], host_path};
      stage_gain <= {stage_gain[1:0], opcode == TABLE_READ_GAIN};
      stage_word[0] <= s0_packet ? word : 16'd0;
      stage_word[1] <= stage_word[0];
      stage_word[2] <= stage_word[1];
    end
  end

  logic [31:0] table_word;
  logic [15:0] final_word;

  assign table_word = stage_path[2] ? peak_read_word : main_read_word;

  always_comb begin
    if (stage_table[2]) begin
      final_word = stage_gain[2] ? table_word[31:16] : table_word[15:0];
    end else begin
      final_word = stage_word[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_status <= '0;
      up_status_valid <= 1'b0;
      up_status_error <= 1'b0;
    end else begin
      up_status <= final_word;
      up_status_valid <= stage_valid[2];
      up_status_error <= stage_error[2];
    end
  end

endmodule
