// Output register of one drive, which loads only the DAC port pins. With swap at 1 the I flops take the
// Q word and the Q flops the I word (DAC_LANES), so a drive is exchanged whole at the edge that loads it.
module pipit_drive_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        swap,
  input  logic [15:0] next_i,
  input  logic [15:0] next_q,
  input  logic        next_valid,
  output logic [15:0] drive_i,
  output logic [15:0] drive_q,
  output logic        drive_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_valid <= 1'b0;
      drive_i <= '0;
      drive_q <= '0;
    end else begin
      drive_valid <= next_valid;
      drive_i <= swap ? next_q : next_i;
      drive_q <= swap ? next_i : next_q;
    end
  end

endmodule
