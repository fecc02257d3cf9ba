`timescale 1ns/1ps

module pipit_fourstate_tb;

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
  logic        fb_valid = 1'b1;
  logic [15:0] dac_main_i;
  logic [15:0] dac_main_q;
  logic [15:0] dac_peak_i;
  logic [15:0] dac_peak_q;
  logic        dac_valid;
  logic [3:0]  dac_fifo_status = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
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
  localparam real PERIOD_NS = 8.138;
  localparam real OBS_PHASE_NS = 3.1;
  localparam real WATCHDOG_NS = 40000.0;
  localparam int  DRAIN_CYCLES = 64;

  localparam logic [3:0] REG_WRITE = 4'h1;
  localparam logic [3:0] REG_READ = 4'h2;
  localparam logic [3:0] TABLE_GAIN = 4'h3;
  localparam logic [3:0] TABLE_WRITE = 4'h4;
  localparam logic [3:0] CAL_START = 4'h7;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CAL_DELAY = 12'h001;
  localparam logic [11:0] CAL_STEP = 12'h002;
  localparam logic [11:0] PEAK_START = 12'h003;
  localparam logic [11:0] CAL_STATE = 12'h004;
  localparam logic [11:0] FLAGS = 12'h007;
  localparam logic [11:0] CAL_COUNT = 12'h008;

  // CLOCKS
  always #(PERIOD_NS / 2.0) clk_smp = ~clk_smp;

  initial begin
    #(OBS_PHASE_NS);
    forever #(PERIOD_NS / 2.0) clk_obs = ~clk_obs;
  end

  // FEEDBACK
  always @(negedge clk_obs) begin
    fb_i = 16'($urandom);
    fb_q = 16'($urandom);
  end

  // CHECKS
  bit checking = 1'b0;   // from the second clk_smp edge after power-up on
  bit in_reset = 1'b0;   // from the second clk_smp edge after a fall until the release
  bit counting = 1'b0;   // transfers and answers are counted outside reset only
  bit ready_seen = 1'b0;
  int cycles_checked = 0;
  int packets_sent = 0;
  int samples_sent = 0;
  int statuses_seen = 0;
  int drives_seen = 0;
  int unknown_drives = 0;

  task automatic fail(input string signal_name);
    $display("FOURSTATE FAIL %s %0t", signal_name, $realtime);
    $fatal(1);
  endtask

  // Every output is registered, so one sample per cycle at the falling edge covers it
  always @(negedge clk_smp) begin
    if (checking) begin
      cycles_checked++;

      if ($isunknown(up_ready)) fail("up_ready");
      if ($isunknown(up_status_valid)) fail("up_status_valid");
      if ($isunknown(up_status_error)) fail("up_status_error");
      if ($isunknown(dac_valid)) fail("dac_valid");
      if (up_status_valid && $isunknown(up_status)) fail("up_status");

      if (!dac_valid) begin
        if (dac_main_i !== 16'd0) fail("dac_main_i");
        if (dac_main_q !== 16'd0) fail("dac_main_q");
        if (dac_peak_i !== 16'd0) fail("dac_peak_i");
        if (dac_peak_q !== 16'd0) fail("dac_peak_q");
      end

      if (in_reset) begin
        if (up_ready) fail("up_ready");
        if (up_status_valid) fail("up_status_valid");
        if (dac_valid) fail("dac_valid");
      end

      if (up_ready) ready_seen = 1'b1;
      if (counting && up_status_valid) statuses_seen++;
      if (counting && dac_valid) begin
        drives_seen++;
        if ($isunknown({dac_main_i, dac_main_q, dac_peak_i, dac_peak_q})) unknown_drives++;
      end
    end
  end

  // Traffic must have flowed, or the checks above pass on a port that never opened
  task automatic check_counts();
    if (!ready_seen) begin
      $display("up_ready never rose");
      fail("up_ready");
    end
    if (statuses_seen != packets_sent) begin
      $display("%0d status words for %0d accepted packets", statuses_seen, packets_sent);
      fail("up_status_valid");
    end
    if (drives_seen != samples_sent) begin
      $display("%0d drive samples for %0d accepted samples", drives_seen, samples_sent);
      fail("dac_valid");
    end
    $display("%0d packets answered, %0d samples driven (%0d with unknown drive from unwritten bins)",
             statuses_seen, drives_seen, unknown_drives);
  endtask

  // RESETS
  // Each reset port stays low for exactly 8 cycles of its own clock
  task automatic hold_smp_reset();
    repeat (2) @(posedge clk_smp);
    checking = 1'b1;
    in_reset = 1'b1;
    repeat (6) @(posedge clk_smp);
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
    in_reset = 1'b0;
    packets_sent = 0;
    samples_sent = 0;
    statuses_seen = 0;
    drives_seen = 0;
    unknown_drives = 0;
    counting = 1'b1;
  endtask

  task automatic hold_obs_reset();
    repeat (8) @(posedge clk_obs);
    @(negedge clk_obs);
    rst_obs_n = 1'b1;
  endtask

  task automatic reset_both();
    fork
      begin
        @(negedge clk_smp);
        rst_smp_n = 1'b0;
        counting = 1'b0;
        hold_smp_reset();
      end
      begin
        @(negedge clk_obs);
        rst_obs_n = 1'b0;
        hold_obs_reset();
      end
    join
  endtask

  // TRAFFIC
  // Inputs change at the falling edge, and a transfer counts when up_ready is 1 in its cycle
  logic       rx_slot = 1'b0;
  logic [3:0] fifo_flags = '0;

  task automatic send(input logic valid, input logic packet, input logic [15:0] word_i,
                      input logic [15:0] word_q);
    @(negedge clk_smp);
    up_valid = valid;
    up_packet = packet;
    up_i = word_i;
    up_q = word_q;
    up_rx_slot = rx_slot;
    dac_fifo_status = fifo_flags;
    if (counting && up_ready === 1'b1 && valid) begin
      if (packet) begin
        packets_sent++;
      end else if (!up_rx_slot) begin
        samples_sent++;
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) send(1'b0, 1'b0, 16'd0, 16'd0);
  endtask

  task automatic sample(input logic [15:0] sample_i, input logic [15:0] sample_q);
    send(1'b1, 1'b0, sample_i, sample_q);
  endtask

  task automatic samples(input int count);
    repeat (count) sample(16'($urandom), 16'($urandom));
  endtask

  task automatic packet(input logic [3:0] opcode, input logic [11:0] address, input logic [15:0] data);
    send(1'b1, 1'b1, {opcode, address}, data);
  endtask

  task automatic wait_ready();
    while (up_ready !== 1'b1) idle(1);
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

  // SEQUENCE
  int seed = 7;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($urandom(seed));

    // power-up with every flop and memory unknown and both resets low
    fork
      hold_smp_reset();
      hold_obs_reset();
    join

    // transfers while up_ready is still low get no answer
    packet(REG_READ, ID, 16'd0);
    sample(16'h1234, 16'h4321);
    wait_ready();

    // samples back to back, with the full-scale and zero corners
    samples(12);
    sample(16'h8000, 16'h8000);
    sample(16'h7FFF, 16'h7FFF);
    sample(16'h7FFF, 16'h8000);
    sample(16'h0000, 16'h0000);
    sample(16'hFFFF, 16'h0000);
    samples(4);

    // every register, then refused requests, mixed with samples
    for (int address = 0; address <= 8; address++) begin
      packet(REG_READ, 12'(address), 16'd0);
      samples(address % 3);
    end
    packet(REG_READ, 12'h009, 16'd0);
    packet(REG_READ, 12'hFFF, 16'd0);
    packet(REG_WRITE, CAL_DELAY, 16'h0020);
    packet(REG_WRITE, CAL_STEP, 16'hFF11);
    samples(3);
    packet(REG_WRITE, PEAK_START, 16'h0080);
    packet(REG_WRITE, ID, 16'hFFFF);
    packet(REG_WRITE, CAL_STATE, 16'h0007);
    packet(TABLE_GAIN, 12'h000, 16'hBCCE);
    samples(2);
    packet(4'h0, 12'h000, 16'd0);
    packet(4'h8, 12'h123, 16'h5555);
    packet(4'hF, 12'hFFF, 16'hFFFF);
    packet(REG_READ, CAL_DELAY, 16'd0);
    packet(REG_READ, CAL_STEP, 16'd0);
    packet(REG_READ, PEAK_START, 16'd0);
    samples(6);

    // DAC FIFO flags, then their read and clear
    fifo_flags = 4'b0101;
    sample(16'h0100, 16'hFF00);
    fifo_flags = 4'b1010;
    sample(16'h0200, 16'hFE00);
    fifo_flags = 4'b0000;
    samples(2);
    packet(REG_READ, FLAGS, 16'd0);
    packet(REG_READ, FLAGS, 16'd0);

    // receive slot long enough to drain the pipeline and stop the regional clocks
    samples(3);
    rx_slot = 1'b1;
    samples(8);
    packet(REG_READ, CAL_STATE, 16'd0);
    packet(CAL_START, 12'h000, 16'd0);
    samples(20);
    idle(4);
    rx_slot = 1'b0;
    samples(10);

    // calibration start, then a table write refused as busy, which also abandons the capture
    packet(CAL_START, 12'h000, 16'd0);
    packet(TABLE_WRITE, 12'h005, 16'h1111);
    samples(8);
    packet(REG_READ, CAL_STATE, 16'd0);
    samples(48);
    packet(REG_READ, FLAGS, 16'd0);
    packet(REG_READ, CAL_STATE, 16'd0);

    // calibration whose capture request reaches clk_obs before a gap abandons it
    packet(CAL_START, 12'h000, 16'd0);
    samples(70);
    idle(3);
    samples(48);
    packet(REG_READ, FLAGS, 16'd0);
    packet(REG_READ, CAL_STATE, 16'd0);
    packet(REG_READ, CAL_COUNT, 16'd0);

    idle(DRAIN_CYCLES);
    check_counts();

    // second reset with a capture and the pipeline in flight
    samples(10);
    packet(CAL_START, 12'h000, 16'd0);
    samples(40);
    fork
      reset_both();
      samples(14);   // transfers go on while the resets are low
    join
    wait_ready();
    samples(10);
    packet(REG_READ, CAL_DELAY, 16'd0);
    packet(REG_READ, FLAGS, 16'd0);
    packet(REG_READ, CAL_STATE, 16'd0);
    samples(10);

    idle(DRAIN_CYCLES);
    check_counts();

    $display("%0d cycles checked", cycles_checked);
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
