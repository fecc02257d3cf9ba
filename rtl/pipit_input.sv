// Upstream port registers, splitting each transfer into a sample or a packet.
module pipit_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] up_i,
  input  logic [15:0] up_q,
  input  logic        up_valid,
  input  logic        up_packet,
  input  logic        up_rx_slot,
  output logic        up_ready,
  output logic        s0_sample,
  output logic [15:0] s0_i,
  output logic [15:0] s0_q,
  output logic        s0_packet,
  output logic [15:0] s0_packet_i,
  output logic [15:0] s0_packet_q,
  output logic        s0_rx_slot
);

  // PORT REGISTERS
  // One register holds the raw word for both uses, and the sample view is zeroed after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_ready <= 1'b0;
      s0_sample <= 1'b0;
      s0_packet <= 1'b0;
      s0_rx_slot <= 1'b0;
      s0_packet_i <= '0;
      s0_packet_q <= '0;
    end else begin
      up_ready <= 1'b1;
      s0_sample <= up_ready && up_valid && !up_packet && !up_rx_slot;
      s0_packet <= up_ready && up_valid && up_packet;
      s0_rx_slot <= up_rx_slot;
      s0_packet_i <= up_i;
      s0_packet_q <= up_q;
    end
  end

  // SAMPLE VIEW
  assign s0_i = s0_sample ? s0_packet_i : 16'd0;
  assign s0_q = s0_sample ? s0_packet_q : 16'd0;

endmodule
