// Linear interpolation of gain and phase between two table bins, over two stages.
module pipit_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] x_gain,
  input  logic [15:0] x_phase,
  input  logic [16:0] x_gain_slope,
  input  logic [15:0] x_phase_slope,
  input  logic [6:0]  x_fraction,
  output logic [15:0] i2_gain,
  output logic [15:0] i2_phase
);

  // I1: FRACTION TIMES SLOPE
  // Each product >>> 7 is kept modulo 2^16. The interpolated gain lies between the two bins' gains,
  // so 16-bit wrapping sums give it exactly.
  function automatic logic [15:0] scaled_step(logic [6:0] fraction, logic signed [16:0] slope);
    logic signed [22:0] product;
    product = signed'({1'b0, fraction}) * slope;
    return 16'(product >>> 7);
  endfunction

  logic [15:0] gain_base;
  logic [15:0] phase_base;
  logic [15:0] gain_delta;
  logic [15:0] phase_delta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_base <= '0;
      phase_base <= '0;
      gain_delta <= '0;
      phase_delta <= '0;
    end else begin
      gain_base <= x_gain;
      phase_base <= x_phase;
      gain_delta <= scaled_step(x_fraction, signed'(x_gain_slope));
      phase_delta <= scaled_step(x_fraction, 17'(signed'(x_phase_slope)));
    end
  end

  // I2: BASE PLUS DELTA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i2_gain <= '0;
      i2_phase <= '0;
    end else begin
      i2_gain <= gain_base + gain_delta;
      i2_phase <= phase_base + phase_delta;
    end
  end

endmodule
