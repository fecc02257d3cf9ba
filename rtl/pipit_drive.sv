// Drive of one path, from amplitude and drive angle through the rotator to the output flops.
module pipit_drive #(
  parameter int ITERATIONS     = 12,
  parameter bit SEPARATE_VALID = 1'b1  // drive_valid is a port pin, so sample_valid takes a flop of its own
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        swap,          // DAC_LANES bit of this path
  input  logic        i2_sample,
  input  logic [16:0] i2_envelope,
  input  logic [15:0] i2_angle,
  input  logic [15:0] i2_gain,
  input  logic [15:0] i2_phase,
  output logic [15:0] drive_i,
  output logic [15:0] drive_q,
  output logic        drive_valid,
  output logic        sample_valid,
  output logic        busy
);

  // A1: HALF PRODUCTS AND PHASE SUM
  // The 17x16 product is split on the gain's bytes. The low byte's product contributes nothing below
  // bit 8 of the sum that matters after >> 17, so only its bits 24:8 are kept.
  logic        a1_sample;
  logic [16:0] product_low;
  logic [24:0] product_high;
  logic [15:0] theta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a1_sample <= 1'b0;
      product_low <= '0;
      product_high <= '0;
      theta <= '0;
    end else begin
      a1_sample <= i2_sample;
      product_low <= 17'((25'(i2_envelope) * 25'(i2_gain[7:0])) >> 8);
      product_high <= i2_envelope * i2_gain[15:8];
      theta <= i2_angle + i2_phase;
    end
  end

  // A2: AMPLITUDE AND QUADRANT PRE-FOLD
  // A cycle without a sample leaves with amplitude and angle 0, so table words that were never
  // written cannot reach the outputs, and the outputs are exactly 0 with drive_valid low.
  logic        fold;
  logic        a2_sample;
  logic [15:0] amplitude;
  logic [15:0] folded_angle;
  logic        flip;

  assign fold = theta[15] ^ theta[14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a2_sample <= 1'b0;
      amplitude <= '0;
      folded_angle <= '0;
      flip <= 1'b0;
    end else begin
      a2_sample <= a1_sample;
      if (a1_sample) begin
        amplitude <= 16'((product_high + 25'(product_low)) >> 9);
        folded_angle <= {theta[15] ^ fold, theta[14:0]};
        flip <= fold;
      end else begin
        amplitude <= '0;
        folded_angle <= '0;
        flip <= 1'b0;
      end
    end
  end

  // T1 TO TN: ROTATION
  logic               rotate_valid;
  logic signed [18:0] rotate_i;
  logic signed [18:0] rotate_q;
  logic               rotate_busy;

  pipit_cordic_rotate #(
    .ITERATIONS (ITERATIONS)
  ) u_rotate (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (a2_sample),
    .amplitude (amplitude),
    .angle     (folded_angle),
    .flip      (flip),
    .valid_out (rotate_valid),
    .out_i     (rotate_i),
    .out_q     (rotate_q),
    .busy      (rotate_busy)
  );

  // O: SATURATION AND OUTPUT FLOPS
  function automatic logic [15:0] saturate(logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // The port register is a module of its own, kept through synthesis, so that its flops drive the pins
  // alone and are not merged with sample_valid, which has the same input and feeds the gate enable
  pipit_drive_port u_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .next_i      (saturate(rotate_i)),
    .next_q      (saturate(rotate_q)),
    .next_valid  (rotate_valid),
    .swap        (swap),
    .drive_i     (drive_i),
    .drive_q     (drive_q),
    .drive_valid (drive_valid)
  );

  if (SEPARATE_VALID) begin : g_sample_valid
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_valid <= 1'b0;
      end else begin
        sample_valid <= rotate_valid;
      end
    end
  end else begin : g_shared_valid
    assign sample_valid = drive_valid;
  end

  // A sample waiting at the input needs the next edge too
  assign busy = i2_sample || a1_sample || a2_sample || rotate_busy;

endmodule
