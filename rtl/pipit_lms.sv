// Table update: feedback errors against each record, weighted read-modify-write of both straddled bins.
module pipit_lms #(
  parameter int ITERATIONS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic        y_valid,
  input  logic [16:0] y_i,
  input  logic [16:0] y_q,
  input  logic [31:0] iq_word,           // record read registers, ready with the CORDIC output
  input  logic [31:0] polar_word,
  input  logic [3:0]  gain_shift,
  input  logic [3:0]  phase_shift,
  input  logic [8:0]  peak_start,
  // updater copy reads
  output logic        main_read,
  output logic [8:0]  main_read_bin,
  input  logic [31:0] main_read_word,
  output logic        peak_read,
  output logic [8:0]  peak_read_bin,
  input  logic [31:0] peak_read_word,
  // table writes, loaded into the pin registers at the next edge
  output logic        main_write,
  output logic [8:0]  main_write_bin,
  output logic [31:0] main_write_word,
  output logic        peak_write,
  output logic [8:0]  peak_write_bin,
  output logic [31:0] peak_write_word,
  // the pin registers, landing at the end of this cycle
  input  logic        main_write_pin,
  input  logic [8:0]  main_write_bin_pin,
  input  logic [31:0] main_write_word_pin,
  input  logic        peak_write_pin,
  input  logic [8:0]  peak_write_bin_pin,
  input  logic [31:0] peak_write_word_pin,
  output logic        done
);

  localparam int WINDOW = 490;

  // FEEDBACK CORDIC
  logic        vector_valid;
  logic [17:0] feedback_envelope;
  logic [15:0] feedback_angle;

  pipit_cordic_vector #(
    .ITERATIONS (ITERATIONS),
    .IN_WIDTH   (17)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (active && y_valid),
    .in_i      (y_i),
    .in_q      (y_q),
    .valid_out (vector_valid),
    .envelope  (feedback_envelope),
    .angle     (feedback_angle)
  );

  // RECORD FIELDS
  logic [15:0] record_index;
  logic [15:0] record_angle;
  logic [8:0]  record_bin;
  logic [6:0]  record_fraction;
  logic        record_used;
  logic        record_peak;

  assign record_index = polar_word[31:16];
  assign record_angle = polar_word[15:0];
  assign record_bin = record_index[15:7];
  assign record_fraction = record_index[6:0];
  assign record_used = (iq_word != 32'd0);
  assign record_peak = (record_bin >= peak_start);

  // FEEDBACK INDEX
  // e x 4975 / 4096 with 4975 = 4096 + 1024 - 128 - 16 - 1, saturated to {511, 0} as the record's
  // index is, so that a right loop gives no gain error above the table's top
  logic [30:0] scaled_envelope;
  logic [18:0] full_index;
  logic [15:0] feedback_index;

  assign scaled_envelope = (31'(feedback_envelope) << 12) + (31'(feedback_envelope) << 10) - (31'(feedback_envelope) << 7) - (31'(feedback_envelope) << 4) - 31'(feedback_envelope);
  assign full_index = 19'(scaled_envelope >> 12);
  assign feedback_index = (full_index[18:16] != 3'd0) ? 16'hFF80 : full_index[15:0];

  logic        error_ready;
  logic [15:0] error_feedback_index;
  logic [15:0] error_feedback_angle;
  logic [8:0]  record_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_ready <= 1'b0;
      error_feedback_index <= '0;
      error_feedback_angle <= '0;
      record_number <= '0;
    end else begin
      error_ready <= active && vector_valid;
      error_feedback_index <= feedback_index;
      error_feedback_angle <= feedback_angle;
      if (!active) begin
        record_number <= '0;
      end else if (vector_valid) begin
        record_number <= record_number + 9'd1;
      end
    end
  end

  // ERRORS
  // The record registers still hold the record in the cycle after the CORDIC output
  logic signed [19:0] gain_error;
  logic signed [15:0] phase_error;
  logic [6:0]         error_fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_error <= '0;
      phase_error <= '0;
      error_fraction <= '0;
    end else if (error_ready) begin
      gain_error <= signed'(20'(record_index) - 20'(error_feedback_index));
      phase_error <= signed'(record_angle - error_feedback_angle);
      error_fraction <= record_fraction;
    end
  end

  // UPDATE SLOTS
  // Slot 0 updates bin b with weight 128 - f as soon as the record is in, slot 1 bin b + 1 with
  // weight f a cycle later. Each slot reads UPD at its first edge and writes two cycles after.
  logic       slot_valid;
  logic       slot_second;
  logic       slot_last;
  logic       slot_main;
  logic       slot_peak;
  logic [8:0] slot_bin;

  always_comb begin
    slot_valid = 1'b0;
    slot_second = 1'b0;
    slot_main = 1'b0;
    slot_peak = 1'b0;
    slot_bin = record_bin;
    if (active && vector_valid) begin
      slot_valid = 1'b1;
      slot_main = record_used;
      slot_peak = record_used && record_peak;
    end else if (active && error_ready) begin
      slot_valid = 1'b1;
      slot_second = 1'b1;
      slot_main = record_used && (record_fraction != 7'd0) && (record_bin != 9'd511);
      slot_peak = slot_main && record_peak;
      slot_bin = record_bin + 9'd1;
    end
  end

  // record_number moves at the CORDIC output, so the second slot of the last record sees WINDOW
  assign slot_last = slot_second && (record_number == 9'(WINDOW));

  assign main_read = slot_main;
  assign main_read_bin = slot_bin;
  assign peak_read = slot_peak;
  assign peak_read_bin = slot_bin;

  logic       read_valid [2];
  logic       read_second [2];
  logic       read_last [2];
  logic       read_main [2];
  logic       read_peak [2];
  logic [8:0] read_bin [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        read_valid[stage] <= 1'b0;
        read_second[stage] <= 1'b0;
        read_last[stage] <= 1'b0;
        read_main[stage] <= 1'b0;
        read_peak[stage] <= 1'b0;
        read_bin[stage] <= '0;
      end
    end else begin
      read_valid[0] <= slot_valid;
      read_second[0] <= slot_second;
      read_last[0] <= slot_last;
      read_main[0] <= slot_main;
      read_peak[0] <= slot_peak;
      read_bin[0] <= slot_bin;
      read_valid[1] <= active && read_valid[0];
      read_second[1] <= read_second[0];
      read_last[1] <= read_last[0];
      read_main[1] <= active && read_main[0];
      read_peak[1] <= active && read_peak[0];
      read_bin[1] <= read_bin[0];
    end
  end

  // STEPS
  logic [7:0]         weight;
  logic signed [27:0] gain_product;
  logic signed [23:0] phase_product;
  logic               step_valid;
  logic               step_last;
  logic               step_main;
  logic               step_peak;
  logic [8:0]         step_bin;

  assign weight = read_second[1] ? {1'b0, error_fraction} : 8'd128 - {1'b0, error_fraction};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_product <= '0;
      phase_product <= '0;
      step_valid <= 1'b0;
      step_last <= 1'b0;
      step_main <= 1'b0;
      step_peak <= 1'b0;
      step_bin <= '0;
    end else begin
      gain_product <= 28'(gain_error) * 28'(signed'({1'b0, weight}));
      phase_product <= 24'(phase_error) * 24'(signed'({1'b0, weight}));
      step_valid <= active && read_valid[1];
      step_last <= read_second[1] && read_last[1];
      step_main <= active && read_main[1];
      step_peak <= active && read_peak[1];
      step_bin <= read_bin[1];
    end
  end

  logic signed [20:0] gain_step;
  logic [15:0]        phase_step;

  assign gain_step = 21'(gain_product >>> (5'd7 + 5'(gain_shift)));
  assign phase_step = 16'(phase_product >>> (5'd7 + 5'(phase_shift)));

  // FORWARDING
  // UPD has no read-during-write handling. A read at edge t misses the writes landing at t, t+1 and
  // t+2, which at the step two cycles later are the last two landed writes and the one in the pins.
  logic        main_landed [2];
  logic [8:0]  main_landed_bin [2];
  logic [31:0] main_landed_word [2];
  logic        peak_landed [2];
  logic [8:0]  peak_landed_bin [2];
  logic [31:0] peak_landed_word [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        main_landed[stage] <= 1'b0;
        main_landed_bin[stage] <= '0;
        main_landed_word[stage] <= '0;
        peak_landed[stage] <= 1'b0;
        peak_landed_bin[stage] <= '0;
        peak_landed_word[stage] <= '0;
      end
    end else begin
      main_landed[0] <= active && main_write_pin;
      main_landed_bin[0] <= main_write_bin_pin;
      main_landed_word[0] <= main_write_word_pin;
      main_landed[1] <= active && main_landed[0];
      main_landed_bin[1] <= main_landed_bin[0];
      main_landed_word[1] <= main_landed_word[0];
      peak_landed[0] <= active && peak_write_pin;
      peak_landed_bin[0] <= peak_write_bin_pin;
      peak_landed_word[0] <= peak_write_word_pin;
      peak_landed[1] <= active && peak_landed[0];
      peak_landed_bin[1] <= peak_landed_bin[0];
      peak_landed_word[1] <= peak_landed_word[0];
    end
  end

  logic [31:0] main_old;
  logic [31:0] peak_old;

  always_comb begin
    if (main_write_pin && (main_write_bin_pin == step_bin)) begin
      main_old = main_write_word_pin;
    end else if (main_landed[0] && (main_landed_bin[0] == step_bin)) begin
      main_old = main_landed_word[0];
    end else if (main_landed[1] && (main_landed_bin[1] == step_bin)) begin
      main_old = main_landed_word[1];
    end else begin
      main_old = main_read_word;
    end
  end

  always_comb begin
    if (peak_write_pin && (peak_write_bin_pin == step_bin)) begin
      peak_old = peak_write_word_pin;
    end else if (peak_landed[0] && (peak_landed_bin[0] == step_bin)) begin
      peak_old = peak_landed_word[0];
    end else if (peak_landed[1] && (peak_landed_bin[1] == step_bin)) begin
      peak_old = peak_landed_word[1];
    end else begin
      peak_old = peak_read_word;
    end
  end

  // NEW WORDS
  function automatic logic [31:0] stepped(input logic [31:0] old, input logic signed [20:0] gain_delta, input logic [15:0] phase_delta);
    logic signed [21:0] gain;
    logic [15:0]        clamped;
    gain = signed'(22'({1'b0, old[31:16]})) + 22'(gain_delta);
    if (gain < 0) begin
      clamped = 16'd0;
    end else if (gain > 22'sd65535) begin
      clamped = 16'hFFFF;
    end else begin
      clamped = gain[15:0];
    end
    return {clamped, old[15:0] + phase_delta};
  endfunction

  // A calibration abandoned in its update drops the steps still in this pipeline
  assign main_write = active && step_main;
  assign main_write_bin = step_bin;
  assign main_write_word = stepped(main_old, gain_step, phase_step);
  assign peak_write = active && step_peak;
  assign peak_write_bin = step_bin;
  assign peak_write_word = stepped(peak_old, gain_step, phase_step);

  // DONE
  // Raised with the last write in the pins, so the state moves at the edge where it lands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= active && step_valid && step_last;
    end
  end

endmodule
