// Gain and phase table of one path in three copies, with the lookup read and its write-collision select.
module pipit_table_path (
  input  logic        clk_lookup,
  input  logic        clk_cal,
  input  logic        rst_n,
  input  logic [8:0]  lookup_bin,
  input  logic        lookup_enable,
  output logic [15:0] x_gain,
  output logic [15:0] x_phase,
  output logic [16:0] x_gain_slope,
  output logic [15:0] x_phase_slope,
  input  logic        write,
  input  logic [8:0]  write_bin,
  input  logic [31:0] write_word,
  input  logic        read,
  input  logic [8:0]  read_bin,
  output logic [31:0] read_word
);

  localparam logic [8:0] TOP_BIN = 9'd511;

  // TABLE COPIES
  logic [8:0]  next_write_bin;
  logic        next_write;
  logic [31:0] live_data;
  logic [31:0] next_data;
  logic [31:0] update_data;

  // NEXT holds bin a+1 at address a, so bin j lands at address j-1 and bin 0 has no NEXT word
  assign next_write_bin = write_bin - 9'd1;
  assign next_write = write && (write_bin != 9'd0);

  pipit_sram u_live (
    .write_clk     (clk_cal),
    .write_enable  (write),
    .write_address (write_bin),
    .write_data    (write_word),
    .read_clk      (clk_lookup),
    .read_enable   (lookup_enable),
    .read_address  (lookup_bin),
    .read_data     (live_data)
  );

  pipit_sram u_next (
    .write_clk     (clk_cal),
    .write_enable  (next_write),
    .write_address (next_write_bin),
    .write_data    (write_word),
    .read_clk      (clk_lookup),
    .read_enable   (lookup_enable),
    .read_address  (lookup_bin),
    .read_data     (next_data)
  );

  pipit_sram u_upd (
    .write_clk     (clk_cal),
    .write_enable  (write),
    .write_address (write_bin),
    .write_data    (write_word),
    .read_clk      (clk_cal),
    .read_enable   (read),
    .read_address  (read_bin),
    .read_data     (update_data)
  );

  // WRITE AT THE ADDRESS EDGE
  // The macros give no defined data when a read meets a write of the same word at one edge, so the
  // write landing at the lookup's address edge is kept here and replaces the read after the read register.
  logic [8:0]  address_bin;
  logic        address_write;
  logic [8:0]  address_write_bin;
  logic [31:0] address_write_word;

  always_ff @(posedge clk_lookup or negedge rst_n) begin
    if (!rst_n) begin
      address_bin <= '0;
      address_write <= 1'b0;
      address_write_bin <= '0;
      address_write_word <= '0;
    end else begin
      address_bin <= lookup_bin;
      address_write <= write;
      address_write_bin <= write_bin;
      address_write_word <= write_word;
    end
  end

  // COLLISION COMPARE
  logic live_hit;
  logic next_hit;

  assign live_hit = address_write && (address_bin == address_write_bin);
  assign next_hit = address_write && (address_write_bin != 9'd0) && (address_bin == address_write_bin - 9'd1);

  // READ REGISTERS
  logic [31:0] live_read;
  logic [31:0] next_read;
  logic        read_live_hit;
  logic        read_next_hit;
  logic        read_top_bin;
  logic [31:0] read_write_word;

  always_ff @(posedge clk_lookup or negedge rst_n) begin
    if (!rst_n) begin
      live_read <= '0;
      next_read <= '0;
      read_live_hit <= 1'b0;
      read_next_hit <= 1'b0;
      read_top_bin <= 1'b0;
      read_write_word <= '0;
    end else begin
      live_read <= live_data;
      next_read <= next_data;
      read_live_hit <= live_hit;
      read_next_hit <= next_hit;
      read_top_bin <= (address_bin == TOP_BIN);
      read_write_word <= address_write_word;
    end
  end

  // SELECT AND SLOPES
  logic [31:0] lower_word;
  logic [31:0] upper_word;
  logic [16:0] gain_slope;
  logic [15:0] phase_slope;

  assign lower_word = read_live_hit ? read_write_word : live_read;
  assign upper_word = read_next_hit ? read_write_word : next_read;

  // NEXT[511] is never written, so bin 511 takes a zero slope from this select and its word never
  // reaches the result, not even as X in a four-state simulation
  always_comb begin
    if (read_top_bin) begin
      gain_slope = '0;
      phase_slope = '0;
    end else begin
      gain_slope = {1'b0, upper_word[31:16]} - {1'b0, lower_word[31:16]};
      phase_slope = upper_word[15:0] - lower_word[15:0];
    end
  end

  always_ff @(posedge clk_lookup or negedge rst_n) begin
    if (!rst_n) begin
      x_gain <= '0;
      x_phase <= '0;
      x_gain_slope <= '0;
      x_phase_slope <= '0;
    end else begin
      x_gain <= lower_word[31:16];
      x_phase <= lower_word[15:0];
      x_gain_slope <= gain_slope;
      x_phase_slope <= phase_slope;
    end
  end

  // UPDATER COPY READ REGISTER
  logic read_pending;

  always_ff @(posedge clk_cal or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_word <= '0;
    end else begin
      read_pending <= read;
      if (read_pending) begin
        read_word <= update_data;
      end
    end
  end

endmodule
