// Rotation CORDIC that turns an amplitude and angle back into I and Q, one iteration a stage.
module pipit_cordic_rotate #(
  parameter int ITERATIONS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid_in,
  input  logic [15:0]        amplitude,
  input  logic [15:0]        angle,
  input  logic               flip,
  output logic               valid_out,
  output logic signed [18:0] out_i,
  output logic signed [18:0] out_q,
  output logic               busy
);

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

  logic signed [18:0]      x [ITERATIONS];
  logic signed [18:0]      y [ITERATIONS];
  logic [15:0]             z [ITERATIONS-1];
  logic [ITERATIONS-2:0]   flip_delay;
  logic [ITERATIONS-1:0]   valid;

  // STEP 0 FROM (AMPLITUDE, 0)
  logic signed [18:0] start_x;

  assign start_x = signed'({3'd0, amplitude});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
      flip_delay[0] <= 1'b0;
      x[0] <= '0;
      y[0] <= '0;
      z[0] <= '0;
    end else begin
      valid[0] <= valid_in;
      flip_delay[0] <= flip;
      x[0] <= start_x;
      if (!angle[15]) begin
        y[0] <= start_x;
        z[0] <= angle - arctangent(0);
      end else begin
        y[0] <= -start_x;
        z[0] <= angle + arctangent(0);
      end
    end
  end

  // STEPS 1 TO N-2
  for (genvar step = 1; step < ITERATIONS - 1; step++) begin : g_step
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[step] <= 1'b0;
        flip_delay[step] <= 1'b0;
        x[step] <= '0;
        y[step] <= '0;
        z[step] <= '0;
      end else begin
        valid[step] <= valid[step-1];
        flip_delay[step] <= flip_delay[step-1];
        if (!z[step-1][15]) begin
          x[step] <= x[step-1] - (y[step-1] >>> step);
          y[step] <= y[step-1] + (x[step-1] >>> step);
          z[step] <= z[step-1] - arctangent(step);
        end else begin
          x[step] <= x[step-1] + (y[step-1] >>> step);
          y[step] <= y[step-1] - (x[step-1] >>> step);
          z[step] <= z[step-1] + arctangent(step);
        end
      end
    end
  end

  // LAST STEP WITH QUADRANT RESTORE
  // The restore negates the last step's result. It is folded into that step's adder, so the stage keeps
  // one carry chain. Each operand is inverted where its sign flips, and the carry-ins complete the negations.
  localparam int LAST = ITERATIONS - 1;

  logic signed [18:0] shifted_x;
  logic signed [18:0] shifted_y;
  logic               restore;
  logic               invert_y;
  logic               invert_x;
  logic signed [18:0] last_x;
  logic signed [18:0] last_y;

  assign shifted_x = x[LAST-1] >>> LAST;
  assign shifted_y = y[LAST-1] >>> LAST;
  assign restore = flip_delay[LAST-1];
  assign invert_y = !z[LAST-1][15] ^ restore;
  assign invert_x = z[LAST-1][15] ^ restore;

  assign last_x = (restore ? ~x[LAST-1] : x[LAST-1]) + (invert_y ? ~shifted_y : shifted_y) + 19'(restore) + 19'(invert_y);
  assign last_y = (restore ? ~y[LAST-1] : y[LAST-1]) + (invert_x ? ~shifted_x : shifted_x) + 19'(restore) + 19'(invert_x);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[LAST] <= 1'b0;
      x[LAST] <= '0;
      y[LAST] <= '0;
    end else begin
      valid[LAST] <= valid[LAST-1];
      x[LAST] <= last_x;
      y[LAST] <= last_y;
    end
  end

  assign valid_out = valid[LAST];
  assign out_i = x[LAST];
  assign out_q = y[LAST];
  assign busy = |valid;

endmodule
