// Regional clock gates of clk_smp and their enable flops on the ungated control branch.
module pipit_clock_control #(
  parameter int ITERATIONS = 12
) (
  input  logic clk_smp,
  input  logic rst_n,
  input  logic scan_en,
  input  logic up_rx_slot,
  input  logic main_busy,
  input  logic main_valid,
  input  logic peak_busy,
  input  logic peak_valid,
  input  logic cal_clock_request,
  output logic clk_ctrl,
  output logic clk_lookup,
  output logic clk_main,
  output logic clk_peak,
  output logic clk_cal
);

  assign clk_ctrl = clk_smp;

  // LOOKUP DRAIN COUNT
  // No sample enters while up_rx_slot is high, so the lookup pipeline (V1 to I2) is empty N+5 cycles
  // after the last cycle with up_rx_slot low. The count restarts in every such cycle.
  localparam logic [4:0] DRAIN_CYCLES = 5'(ITERATIONS + 5);

  logic [4:0] lookup_drain;
  logic       lookup_busy;

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      lookup_drain <= '0;
    end else if (!up_rx_slot) begin
      lookup_drain <= DRAIN_CYCLES;
    end else if (lookup_busy) begin
      lookup_drain <= lookup_drain - 5'd1;
    end
  end

  assign lookup_busy = (lookup_drain != 5'd0);

  // ENABLE FLOPS
  // Each enable flop drives its gate cell directly, and an enable loaded at edge k opens edge k+1.
  // up_rx_slot is taken from the port, not from S0, because the first sample after a receive slot is
  // in S0 one edge later and V1 must already get that edge. A drive gate stays open until the edge
  // after its last sample, which loads the output flops with zero. Every flop resets to open.
  logic lookup_enable;
  logic main_enable;
  logic peak_enable;
  logic cal_enable;

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      lookup_enable <= 1'b1;
      main_enable <= 1'b1;
      peak_enable <= 1'b1;
      cal_enable <= 1'b1;
    end else begin
      lookup_enable <= !up_rx_slot || lookup_busy;
      main_enable <= !up_rx_slot || lookup_busy || main_busy || main_valid;
      peak_enable <= !up_rx_slot || lookup_busy || peak_busy || peak_valid;
      cal_enable <= cal_clock_request;
    end
  end

  // REGIONAL GATES
  pipit_clock_gate u_gate_lookup (
    .clk         (clk_smp),
    .enable      (lookup_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lookup)
  );

  pipit_clock_gate u_gate_main (
    .clk         (clk_smp),
    .enable      (main_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_main)
  );

  pipit_clock_gate u_gate_peak (
    .clk         (clk_smp),
    .enable      (peak_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_peak)
  );

  pipit_clock_gate u_gate_cal (
    .clk         (clk_smp),
    .enable      (cal_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_cal)
  );

endmodule
