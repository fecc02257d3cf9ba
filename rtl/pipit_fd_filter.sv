// Eight-tap fractional-delay filter on the captured feedback, one of four phases a sample.
module pipit_fd_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift,             // sample holds a new CAP word
  input  logic [31:0] sample,            // {I, Q}, straight from the CAP read port
  input  logic        window_valid,      // this word completes a window that gives an output
  input  logic [1:0]  phase,
  output logic        y_valid,
  output logic [16:0] y_i,
  output logic [16:0] y_q
);

  // INPUT REGISTER
  // Read flop at the CAP pins. The phase travels with each word, so a pass can change phase at its
  // first word; the first seven outputs of a pass mix passes and are never valid.
  logic [15:0] input_i;
  logic [15:0] input_q;
  logic [1:0]  input_phase;
  logic        input_fresh;
  logic        input_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_i <= '0;
      input_q <= '0;
      input_phase <= '0;
      input_fresh <= 1'b0;
      input_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      if (shift) begin
        input_i <= sample[31:16];
        input_q <= sample[15:0];
        input_phase <= phase;
      end
      input_fresh <= shift;
      input_valid <= shift && window_valid;
      y_valid <= input_valid;
    end
  end

  // ONE FILTER PER PART
  // Transposed form: each word is multiplied once by every coefficient the four phases use, and
  // the taps pick their product by phase. The multiples share 3x, 7x, 9x and 19x. Mirrored taps
  // (k and 7 - k) use the same products, and each tap keeps one sign in every phase.
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] x;

    assign x = signed'(part == 0 ? input_i : input_q);

    // SHARED MULTIPLES
    logic signed [17:0] x3;
    logic signed [18:0] x7;
    logic signed [19:0] x9;
    logic signed [19:0] x11;
    logic signed [20:0] x13;
    logic signed [20:0] x19;
    logic signed [21:0] x41;
    logic signed [22:0] x57;
    logic signed [23:0] x159;

    assign x3 = 18'(x) + (18'(x) <<< 1);
    assign x7 = (19'(x) <<< 3) - 19'(x);
    assign x9 = (20'(x) <<< 3) + 20'(x);
    assign x11 = (20'(x) <<< 3) + 20'(x3);
    assign x13 = (21'(x) <<< 4) - 21'(x3);
    assign x19 = (21'(x) <<< 4) + 21'(x3);
    assign x41 = (22'(x) <<< 5) + 22'(x9);
    assign x57 = (23'(x) <<< 6) - 23'(x7);
    assign x159 = (24'(x19) <<< 3) + 24'(x7);

    // PRODUCTS BY PHASE
    // Magnitudes of h_p[k]; taps 0, 2, 5 and 7 subtract, and sum_0 holds its value negated
    logic signed [17:0] product_0;
    logic signed [20:0] product_1;
    logic signed [21:0] product_2;
    logic signed [24:0] product_3;
    logic signed [24:0] product_4;
    logic signed [21:0] product_5;
    logic signed [20:0] product_6;
    logic signed [17:0] product_7;

    always_comb begin
      case (input_phase)
        2'd1: begin
          product_0 = x3;
          product_1 = x13;
          product_2 = 22'(x19) <<< 1;
          product_3 = 25'(x57) <<< 2;
          product_4 = 25'(x9) <<< 3;
          product_5 = 22'(x11) <<< 1;
          product_6 = 21'(x7);
          product_7 = 18'(x);
        end
        2'd2: begin
          product_0 = x3;
          product_1 = x13;
          product_2 = 22'(x41);
          product_3 = 25'(x159);
          product_4 = 25'(x159);
          product_5 = 22'(x41);
          product_6 = x13;
          product_7 = x3;
        end
        2'd3: begin
          product_0 = 18'(x);
          product_1 = 21'(x7);
          product_2 = 22'(x11) <<< 1;
          product_3 = 25'(x9) <<< 3;
          product_4 = 25'(x57) <<< 2;
          product_5 = 22'(x19) <<< 1;
          product_6 = x13;
          product_7 = x3;
        end
        default: begin
          product_0 = '0;
          product_1 = '0;
          product_2 = '0;
          product_3 = 25'(x) <<< 8;
          product_4 = '0;
          product_5 = '0;
          product_6 = '0;
          product_7 = '0;
        end
      endcase
    end

    // PARTIAL SUMS
    logic signed [17:0] sum_0;
    logic signed [20:0] sum_1;
    logic signed [21:0] sum_2;
    logic signed [24:0] sum_3;
    logic signed [24:0] sum_4;
    logic signed [24:0] sum_5;
    logic signed [24:0] sum_6;
    logic signed [24:0] total;

    assign total = sum_6 - 25'(product_7);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_0 <= '0;
        sum_1 <= '0;
        sum_2 <= '0;
        sum_3 <= '0;
        sum_4 <= '0;
        sum_5 <= '0;
        sum_6 <= '0;
      end else if (input_fresh) begin
        sum_0 <= product_0;
        sum_1 <= product_1 - 21'(sum_0);
        sum_2 <= 22'(sum_1) - product_2;
        sum_3 <= 25'(sum_2) + product_3;
        sum_4 <= sum_3 + product_4;
        sum_5 <= sum_4 - 25'(product_5);
        sum_6 <= sum_5 + 25'(product_6);
      end
    end

    logic [16:0] result;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result <= '0;
      end else if (input_fresh) begin
        result <= 17'(total >>> 8);
      end
    end

    if (part == 0) begin : g_out_i
      assign y_i = result;
    end else begin : g_out_q
      assign y_q = result;
    end
  end

endmodule
