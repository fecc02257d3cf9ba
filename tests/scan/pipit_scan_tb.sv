`timescale 1ns/1ps

module pipit_scan_tb;

  // PORTS
  logic        clk_smp = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        clk_obs = 1'b0;
  logic        rst_obs_n = 1'b0;
  logic [15:0] up_i = '0;
  logic [15:0] up_q = '0;
  logic        up_valid = 1'b0;
  logic        up_packet = 1'b0;
  logic        up_rx_slot = 1'b0;
  logic        up_ready;
  logic [15:0] up_status;
  logic        up_status_valid;
  logic        up_status_error;
  logic [15:0] fb_i = '0;
  logic [15:0] fb_q = '0;
  logic        fb_valid = 1'b0;
  logic [15:0] dac_main_i;
  logic [15:0] dac_main_q;
  logic [15:0] dac_peak_i;
  logic [15:0] dac_peak_q;
  logic        dac_valid;
  logic [3:0]  dac_fifo_status = '0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  pipit_dpd dut (
    .clk_smp         (clk_smp),
    .rst_smp_n       (rst_smp_n),
    .clk_obs         (clk_obs),
    .rst_obs_n       (rst_obs_n),
    .up_i            (up_i),
    .up_q            (up_q),
    .up_valid        (up_valid),
    .up_packet       (up_packet),
    .up_rx_slot      (up_rx_slot),
    .up_ready        (up_ready),
    .up_status       (up_status),
    .up_status_valid (up_status_valid),
    .up_status_error (up_status_error),
    .fb_i            (fb_i),
    .fb_q            (fb_q),
    .fb_valid        (fb_valid),
    .dac_main_i      (dac_main_i),
    .dac_main_q      (dac_main_q),
    .dac_peak_i      (dac_peak_i),
    .dac_peak_q      (dac_peak_q),
    .dac_valid       (dac_valid),
    .dac_fifo_status (dac_fifo_status),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CONSTANTS
  localparam int  CHAINS = 8;
  localparam real HALF_PERIOD_NS = 10.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  MARGIN_CYCLES = 256;
  localparam int  MARKER_BITS = 12;
  localparam int  MAX_CYCLES = 8192;

  // CLOCKS
  // Both clocks carry the 50 MHz scan clock in phase. Each chain stays on one clock, so the phase
  // between them does not matter.
  always #(HALF_PERIOD_NS) clk_smp = ~clk_smp;
  always #(HALF_PERIOD_NS) clk_obs = ~clk_obs;

  // PATTERN
  // Seven ones and a zero, then the chain number in four bits, then 0011 repeated. Nothing after the
  // marker holds more than three ones in a row, so the marker can only be found at its own place.
  function automatic logic pattern_bit(int chain, int cycle);
    logic [MARKER_BITS-1:0] marker;
    marker = {8'b1111_1110, 4'(chain)};
    if (cycle < MARKER_BITS) begin
      return marker[MARKER_BITS - 1 - cycle];
    end
    return (cycle - MARKER_BITS) % 4 >= 2;
  endfunction

  // SHIFT AND CHECK
  int  expected_length [CHAINS];
  int  found_delay [CHAINS];
  int  mismatches [CHAINS];
  int  cycles;
  int  failures;
  logic [CHAINS-1:0] captured [MAX_CYCLES];

  initial begin
    int longest;
    bit matched;

    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        expected_length[chain] = -1;
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    if (longest == 0) begin
      $display("SCANSHIFT FAIL no chain length given");
      $fatal(1);
    end
    cycles = longest + MARKER_BITS + MARGIN_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCANSHIFT FAIL %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end

    // Reset from the ports, which scan_mode selects, then release both
    repeat (RESET_CYCLES) @(negedge clk_smp);
    rst_smp_n = 1'b1;
    rst_obs_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk_smp);

    // Each bit is applied and the outputs sampled half a cycle ahead of the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_smp);
      captured[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end

    // The output sampled in cycle t must be the bit applied in cycle t - length
    for (int chain = 0; chain < CHAINS; chain++) begin
      found_delay[chain] = -1;
      for (int delay = 0; delay + MARKER_BITS <= cycles && found_delay[chain] < 0; delay++) begin
        matched = 1'b1;
        for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++) begin
          if (captured[delay + bit_index][chain] !== pattern_bit(chain, bit_index)) begin
            matched = 1'b0;
          end
        end
        if (matched) begin
          found_delay[chain] = delay;
        end
      end

      mismatches[chain] = 0;
      if (expected_length[chain] > 0) begin
        for (int cycle = expected_length[chain]; cycle < cycles; cycle++) begin
          if (captured[cycle][chain] !== pattern_bit(chain, cycle - expected_length[chain])) begin
            mismatches[chain]++;
          end
        end
      end

      if (expected_length[chain] > 0 && found_delay[chain] == expected_length[chain] && mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, delay %0d, %0d bits checked", chain, expected_length[chain],
          found_delay[chain], cycles - expected_length[chain]);
      end else if (expected_length[chain] > 0) begin
        failures++;
        $display("chain %0d: FAIL, %0d flops, marker found at delay %0d, %0d of %0d bits wrong", chain,
          expected_length[chain], found_delay[chain], mismatches[chain], cycles - expected_length[chain]);
      end else begin
        failures++;
        $display("chain %0d: FAIL, not whole in the database, marker found at delay %0d", chain,
          found_delay[chain]);
      end
    end

    if (failures == 0) begin
      $display("SCANSHIFT PASS");
      $finish;
    end else begin
      $display("SCANSHIFT FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

  // WATCHDOG
  initial begin
    #(2.0 * HALF_PERIOD_NS * (MAX_CYCLES + 4 * RESET_CYCLES));
    $display("SCANSHIFT FAIL watchdog");
    $fatal(1);
  end

endmodule

// Clock gate of the kit, which read_liberty leaves out: the enable is latched while CLK is low
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
