// Reset synchronizer that times both assertion and release to its clock.
module pipit_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // No asynchronous clear here: assertion must also land on a clock edge, so that
  // every flop that drives a table pin clears at the same edge
  always_ff @(posedge clk) begin
    first_stage <= rst_port_n;
    second_stage <= first_stage;
  end

  // Test mode resets straight from the port
  assign rst_n = scan_mode ? rst_port_n : second_stage;

endmodule
