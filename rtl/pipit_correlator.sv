// Delay search: one complex multiply-accumulate over the 64 lag and phase passes, keeping the best.
module pipit_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,             // clears the pass count before the first pass
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic [31:0] record,            // {I, Q} of record n
  input  logic [16:0] y_i,               // filtered feedback n + l
  input  logic [16:0] y_q,
  output logic        done,
  output logic [3:0]  best_lag,
  output logic [1:0]  best_phase,
  output logic [16:0] best_peak          // best magnitude >> 48
);

  // OPERANDS
  logic signed [11:0] record_i;
  logic signed [11:0] record_q;
  logic signed [11:0] value_i;
  logic signed [11:0] value_q;

  assign record_i = 12'(signed'(record[31:16]) >>> 4);
  assign record_q = 12'(signed'(record[15:0]) >>> 4);
  assign value_i = 12'(signed'(y_i) >>> 5);
  assign value_q = 12'(signed'(y_q) >>> 5);

  // PRE-ADDITION
  // r x conj(v) in three products: A = v_i (r_i + r_q), B = r_q (v_i - v_q), C = r_i (v_i + v_q),
  // real A - B, imaginary A - C
  logic signed [12:0] record_sum;
  logic signed [12:0] value_difference;
  logic signed [12:0] value_sum;
  logic signed [11:0] keep_record_i;
  logic signed [11:0] keep_record_q;
  logic signed [11:0] keep_value_i;
  logic [2:0]         tag_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_sum <= '0;
      value_difference <= '0;
      value_sum <= '0;
      keep_record_i <= '0;
      keep_record_q <= '0;
      keep_value_i <= '0;
      tag_1 <= '0;
    end else begin
      record_sum <= 13'(record_i) + 13'(record_q);
      value_difference <= 13'(value_i) - 13'(value_q);
      value_sum <= 13'(value_i) + 13'(value_q);
      keep_record_i <= record_i;
      keep_record_q <= record_q;
      keep_value_i <= value_i;
      tag_1 <= {sample_valid, sample_valid && sample_first, sample_valid && sample_last};
    end
  end

  // PRODUCTS
  logic signed [24:0] product_a;
  logic signed [24:0] product_b;
  logic signed [24:0] product_c;
  logic [2:0]         tag_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_a <= '0;
      product_b <= '0;
      product_c <= '0;
      tag_2 <= '0;
    end else begin
      product_a <= 25'(keep_value_i) * 25'(record_sum);
      product_b <= 25'(keep_record_q) * 25'(value_difference);
      product_c <= 25'(keep_record_i) * 25'(value_sum);
      tag_2 <= tag_1;
    end
  end

  // ACCUMULATE
  // 490 terms of at most 2^23 fit in 33 bits
  logic signed [32:0] real_sum;
  logic signed [32:0] imaginary_sum;
  logic signed [32:0] real_base;
  logic signed [32:0] imaginary_base;
  logic               pass_end;

  assign real_base = tag_2[1] ? 33'd0 : real_sum;
  assign imaginary_base = tag_2[1] ? 33'd0 : imaginary_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_sum <= '0;
      imaginary_sum <= '0;
      pass_end <= 1'b0;
    end else begin
      if (tag_2[2]) begin
        real_sum <= real_base + 33'(product_a) - 33'(product_b);
        imaginary_sum <= imaginary_base + 33'(product_a) - 33'(product_c);
      end
      pass_end <= tag_2[0];
    end
  end

  // MAGNITUDE
  // re^2 + im^2 exactly, one bit of each operand a cycle from the top, so that the ranking does not
  // depend on the angle of the correlation. |re| and |im| stay below 490 x 2^23 < 2^32. The 33
  // cycles fit between pass ends, which are at least 490 cycles apart.
  logic [31:0] real_size;
  logic [31:0] imaginary_size;
  logic [4:0]  square_bit;
  logic        squaring;
  logic [64:0] magnitude;
  logic        magnitude_ready;
  logic [64:0] real_term;
  logic [64:0] imaginary_term;

  assign real_term = real_size[square_bit] ? 65'(real_size) : 65'd0;
  assign imaginary_term = imaginary_size[square_bit] ? 65'(imaginary_size) : 65'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_size <= '0;
      imaginary_size <= '0;
      square_bit <= '0;
      squaring <= 1'b0;
      magnitude <= '0;
      magnitude_ready <= 1'b0;
    end else begin
      magnitude_ready <= squaring && (square_bit == 5'd0) && !start;
      if (start) begin
        squaring <= 1'b0;
      end else if (pass_end) begin
        real_size <= real_sum[32] ? 32'(-real_sum) : 32'(real_sum);
        imaginary_size <= imaginary_sum[32] ? 32'(-imaginary_sum) : 32'(imaginary_sum);
        square_bit <= 5'd31;
        squaring <= 1'b1;
        magnitude <= '0;
      end else if (squaring) begin
        magnitude <= {magnitude[63:0], 1'b0} + real_term + imaginary_term;
        square_bit <= square_bit - 5'd1;
        squaring <= (square_bit != 5'd0);
      end
    end
  end

  // BEST PAIR
  // Passes run lag-major, so the pass count is {lag, phase}. Only a strictly larger magnitude
  // replaces the best.
  logic [5:0]  pass;
  logic        take;
  logic [64:0] best_magnitude;

  assign best_peak = best_magnitude[64:48];

  assign take = (pass == 6'd0) || (magnitude > best_magnitude);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= '0;
      best_lag <= '0;
      best_phase <= '0;
      best_magnitude <= '0;
      done <= 1'b0;
    end else begin
      done <= magnitude_ready && (pass == 6'd63);
      if (start) begin
        pass <= '0;
      end else if (magnitude_ready) begin
        pass <= pass + 6'd1;
        if (take) begin
          best_lag <= pass[5:2];
          best_phase <= pass[1:0];
          best_magnitude <= magnitude;
        end
      end
    end
  end

endmodule
