// Input records of a calibration: I and Q from S0, table index and angle from stage B.
module pipit_records (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        iq_write,
  input  logic [8:0]  iq_address,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        polar_write,
  input  logic [8:0]  polar_address,
  input  logic [15:0] index,
  input  logic [15:0] angle,
  input  logic        read,
  input  logic [8:0]  read_address,
  output logic [31:0] iq_word,
  output logic [31:0] polar_word
);

  // MACRO PIN REGISTERS
  logic        iq_write_pin;
  logic [8:0]  iq_address_pin;
  logic [31:0] iq_data_pin;
  logic        polar_write_pin;
  logic [8:0]  polar_address_pin;
  logic [31:0] polar_data_pin;
  logic        read_pin;
  logic [8:0]  read_address_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_write_pin <= 1'b0;
      iq_address_pin <= '0;
      iq_data_pin <= '0;
      polar_write_pin <= 1'b0;
      polar_address_pin <= '0;
      polar_data_pin <= '0;
      read_pin <= 1'b0;
      read_address_pin <= '0;
    end else begin
      iq_write_pin <= iq_write;
      iq_address_pin <= iq_address;
      iq_data_pin <= {sample_i, sample_q};
      polar_write_pin <= polar_write;
      polar_address_pin <= polar_address;
      polar_data_pin <= {index, angle};
      read_pin <= read;
      read_address_pin <= read_address;
    end
  end

  // MACROS
  logic [31:0] iq_data;
  logic [31:0] polar_data;

  pipit_sram u_rec_iq (
    .write_clk     (clk),
    .write_enable  (iq_write_pin),
    .write_address (iq_address_pin),
    .write_data    (iq_data_pin),
    .read_clk      (clk),
    .read_enable   (read_pin),
    .read_address  (read_address_pin),
    .read_data     (iq_data)
  );

  pipit_sram u_rec_pol (
    .write_clk     (clk),
    .write_enable  (polar_write_pin),
    .write_address (polar_address_pin),
    .write_data    (polar_data_pin),
    .read_clk      (clk),
    .read_enable   (read_pin),
    .read_address  (read_address_pin),
    .read_data     (polar_data)
  );

  // READ REGISTERS
  logic read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      iq_word <= '0;
      polar_word <= '0;
    end else begin
      read_pending <= read_pin;
      if (read_pending) begin
        iq_word <= iq_data;
        polar_word <= polar_data;
      end
    end
  end

endmodule
