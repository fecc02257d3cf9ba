// Vectoring CORDIC giving the envelope and angle of a complex sample, one iteration a stage.
module pipit_cordic_vector #(
  parameter int ITERATIONS = 12,
  parameter int IN_WIDTH = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                valid_in,
  input  logic [IN_WIDTH-1:0] in_i,
  input  logic [IN_WIDTH-1:0] in_q,
  output logic                valid_out,
  output logic [IN_WIDTH:0]   envelope,
  output logic [15:0]         angle
);

  localparam int WIDTH = IN_WIDTH + 3;

  // ARCTANGENT STEPS
  function automatic logic [15:0] arctangent(int step);
    case (step)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      11:      return 16'd5;
      12:      return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  logic signed [WIDTH-1:0] x [ITERATIONS];
  logic signed [WIDTH-1:0] y [ITERATIONS];
  logic [15:0]             z [ITERATIONS];
  logic                    valid [ITERATIONS];

  // FOLD AND FIRST STEP
  // The fold into the right half plane and iteration 0 share one adder per output, so the first stage
  // holds a single carry chain. Each operand is inverted where its sign flips, and the carry-ins
  // complete those negations.
  logic signed [WIDTH-1:0] wide_i;
  logic signed [WIDTH-1:0] wide_q;
  logic                    fold;
  logic                    folded_y_positive;
  logic                    cross_negate;
  logic signed [WIDTH-1:0] first_x;
  logic signed [WIDTH-1:0] first_y;
  logic [15:0]             first_z;

  assign wide_i = WIDTH'(signed'(in_i));
  assign wide_q = WIDTH'(signed'(in_q));
  assign fold = in_i[IN_WIDTH-1];
  assign folded_y_positive = fold ? (in_q[IN_WIDTH-1] || (in_q == '0)) : !in_q[IN_WIDTH-1];
  assign cross_negate = fold ^ folded_y_positive;

  assign first_x = (fold ? ~wide_i : wide_i) + (cross_negate ? wide_q : ~wide_q) + WIDTH'(fold) + WIDTH'(!cross_negate);
  assign first_y = (fold ? ~wide_q : wide_q) + (cross_negate ? ~wide_i : wide_i) + WIDTH'(fold) + WIDTH'(cross_negate);
  assign first_z = (fold ? 16'h8000 : 16'h0000) + (folded_y_positive ? arctangent(0) : -arctangent(0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
      x[0] <= '0;
      y[0] <= '0;
      z[0] <= '0;
    end else begin
      valid[0] <= valid_in;
      x[0] <= first_x;
      y[0] <= first_y;
      z[0] <= first_z;
    end
  end

  // ITERATIONS 1 TO N-1
  for (genvar step = 1; step < ITERATIONS; step++) begin : g_step
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[step] <= 1'b0;
        x[step] <= '0;
        y[step] <= '0;
        z[step] <= '0;
      end else begin
        valid[step] <= valid[step-1];
        if (!y[step-1][WIDTH-1]) begin
          x[step] <= x[step-1] + (y[step-1] >>> step);
          y[step] <= y[step-1] - (x[step-1] >>> step);
          z[step] <= z[step-1] + arctangent(step);
        end else begin
          x[step] <= x[step-1] - (y[step-1] >>> step);
          y[step] <= y[step-1] + (x[step-1] >>> step);
          z[step] <= z[step-1] - arctangent(step);
        end
      end
    end
  end

  // OUTPUTS
  // x never goes negative after the fold, so its low IN_WIDTH+1 bits are the envelope
  assign valid_out = valid[ITERATIONS-1];
  assign envelope = x[ITERATIONS-1][IN_WIDTH:0];
  assign angle = z[ITERATIONS-1];

endmodule
