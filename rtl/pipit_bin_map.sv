// Table bin and fraction from the envelope, and the delay line that carries the sample to the drives.
module pipit_bin_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        b_sample,
  input  logic [16:0] b_envelope,
  input  logic [15:0] b_angle,
  output logic [8:0]  lookup_bin,
  output logic [15:0] b_index,
  output logic [6:0]  x_fraction,
  output logic        i2_sample,
  output logic [16:0] i2_envelope,
  output logic [15:0] i2_angle
);

  // SCALE BY 4975/4096
  // 4975 = 4096 + 1024 - 128 - 16 - 1, kept as five shifted terms instead of a multiplier
  logic [29:0] envelope_wide;
  logic [16:0] index;

  assign envelope_wide = 30'(b_envelope);
  assign index = 17'(((envelope_wide << 12) + (envelope_wide << 10) - (envelope_wide << 7) - (envelope_wide << 4) - envelope_wide) >> 12);

  // SATURATION TO THE TOP BIN
  logic [6:0] fraction;

  always_comb begin
    if (index[16]) begin
      lookup_bin = 9'd511;
      fraction = 7'd0;
    end else begin
      lookup_bin = index[15:7];
      fraction = index[6:0];
    end
  end

  assign b_index = {lookup_bin, fraction};

  // DELAY LINE
  // The fraction is needed until X, the envelope, angle and sample flag until I2
  logic [6:0]  fraction_delay [3];
  logic        sample_delay [5];
  logic [16:0] envelope_delay [5];
  logic [15:0] angle_delay [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        fraction_delay[stage] <= '0;
      end
      for (int stage = 0; stage < 5; stage++) begin
        sample_delay[stage] <= 1'b0;
        envelope_delay[stage] <= '0;
        angle_delay[stage] <= '0;
      end
    end else begin
      fraction_delay[0] <= fraction;
      sample_delay[0] <= b_sample;
      envelope_delay[0] <= b_envelope;
      angle_delay[0] <= b_angle;
      for (int stage = 1; stage < 3; stage++) begin
        fraction_delay[stage] <= fraction_delay[stage-1];
      end
      for (int stage = 1; stage < 5; stage++) begin
        sample_delay[stage] <= sample_delay[stage-1];
        envelope_delay[stage] <= envelope_delay[stage-1];
        angle_delay[stage] <= angle_delay[stage-1];
      end
    end
  end

  assign x_fraction = fraction_delay[2];
  assign i2_sample = sample_delay[4];
  assign i2_envelope = envelope_delay[4];
  assign i2_angle = angle_delay[4];

endmodule
