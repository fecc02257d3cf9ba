diff --git a/tb/pipit_dpd_tb.sv b/tb/pipit_dpd_tb.sv
index 6528a97..7208257 100644
--- a/tb/pipit_dpd_tb.sv
+++ b/tb/pipit_dpd_tb.sv
@@ -82,6 +82,7 @@ module pipit_dpd_tb;
   localparam int CAL_PEAK = 6;
   localparam int FLAGS = 7;
   localparam int CAL_COUNT = 8;
+  localparam int DAC_LANES = 9;
 
   localparam int BAD_REQUEST = 1;
   localparam int BUSY = 2;
@@ -334,6 +335,20 @@ module pipit_dpd_tb;
   bit          datapath_ready = 1'b0;
   int          cycle = 0;
 
+  // DAC LANE ORDER
+
+  typedef struct {
+    int first_cycle;
+    int lanes;
+  } lane_change_t;
+
+  lane_change_t lane_changes[$];
+  int           port_lanes = 0;           // DAC_LANES as it acts on the drive of the cycle being checked
+  int           port_lanes_of [RING];
+  int           lanes_told [RING];        // per path, whether the checked drive reads differently in the other order
+  bit           lanes_pinned = 1'b0;      // every change of order must show in the drives either side of it
+  int           loop_lanes = 0;           // lane order of the DACs in the outside loop
+
   // REGISTER AND CALIBRATION MODEL
 
   int   reg_cal_delay;
@@ -345,6 +360,7 @@ module pipit_dpd_tb;
   int   cal_result;
   int   cal_peak;
   int   cal_count;
+  int   reg_dac_lanes;
   int   cal_mode;
   int   cal_start_cycle;
   int   cal_unsure_until;
@@ -362,6 +378,9 @@ module pipit_dpd_tb;
     cal_result = 0;
     cal_peak = 0;
     cal_count = 0;
+    reg_dac_lanes = 0;
+    port_lanes = 0;
+    lane_changes.delete();
     cal_mode = CAL_IDLE;
     cal_unsure_until = 0;
   endtask
@@ -374,6 +393,8 @@ module pipit_dpd_tb;
   int          stream_status_value;
   int          stream_drive_kind;
   int          stream_drive [4];
+  bit          stream_own_status [RING];   // status judged by the bench's own model
+  bit          stream_calibrating;
 
   // OUTSIDE LOOP
 
@@ -402,10 +423,20 @@ module pipit_dpd_tb;
     int value_q;
     int older_i;
     int older_q;
+    int main_i;
+    int main_q;
+    int peak_i;
+    int peak_q;
     #0.05;
     edge_number = smp_edge;
-    loop_sum_i[edge_number % 64] = (signed16(dac_main_i) + signed16(dac_peak_i)) >>> 1;
-    loop_sum_q[edge_number % 64] = (signed16(dac_main_q) + signed16(dac_peak_q)) >>> 1;
+
+    // DACs with exchanged lanes undo the exchange
+    main_i = signed16(loop_lanes & 1 ? dac_main_q : dac_main_i);
+    main_q = signed16(loop_lanes & 1 ? dac_main_i : dac_main_q);
+    peak_i = signed16(loop_lanes & 2 ? dac_peak_q : dac_peak_i);
+    peak_q = signed16(loop_lanes & 2 ? dac_peak_i : dac_peak_q);
+    loop_sum_i[edge_number % 64] = (main_i + peak_i) >>> 1;
+    loop_sum_q[edge_number % 64] = (main_q + peak_q) >>> 1;
     value_i = loop_sum_i[(edge_number - loop_delay + 64) % 64];
     value_q = loop_sum_q[(edge_number - loop_delay + 64) % 64];
     if (loop_half) begin
@@ -562,8 +593,18 @@ module pipit_dpd_tb;
     int slot;
     int kind;
     int status_expected;
+    bit from_stream;
+    int changed;
     slot = t % RING;
 
+    // Lane order from the writes of cycle t - 3 and earlier
+    while (lane_changes.size() > 0 && lane_changes[0].first_cycle <= t) begin
+      port_lanes = lane_changes[0].lanes;
+      void'(lane_changes.pop_front());
+    end
+    port_lanes_of[slot] = port_lanes;
+    lanes_told[slot] = 0;
+
     // Reset behaviour at the ports. Until the second edge after a fall the block runs on.
     if (!rst_smp_n && int'(smp_edge) - smp_fall_edge >= 2) begin
       if (up_ready !== 1'b0 || up_status_valid !== 1'b0 || dac_valid !== 1'b0)
@@ -592,7 +633,9 @@ module pipit_dpd_tb;
     seen_dac_valid[slot] = dac_valid;
 
     // Status word
-    if (stream_active) begin
+    from_stream = stream_active && !stream_own_status[slot];
+    stream_own_status[slot] = 1'b0;
+    if (from_stream) begin
       status_expected = stream_status_kind;
     end else begin
       status_expected = status_kind[slot];
@@ -603,8 +646,8 @@ module pipit_dpd_tb;
       S_VALUE, S_ERROR, S_ANY: begin
         bit error_expected;
         int value_expected;
-        error_expected = stream_active ? stream_status_error : status_error[slot];
-        value_expected = stream_active ? stream_status_value : status_value[slot];
+        error_expected = from_stream ? stream_status_error : status_error[slot];
+        value_expected = from_stream ? stream_status_value : status_value[slot];
         if (status_expected == S_VALUE) statuses_checked++;
         if (up_status_valid !== 1'b1) begin
           fail("missing status word");
@@ -656,15 +699,31 @@ module pipit_dpd_tb;
       D_VALUE, D_PENDING: begin
         int expected [4];
         string message;
+        int swap;
         for (int k = 0; k < 4; k++)
           expected[k] = stream_active ? stream_drive[k] : drive_value[slot][k];
+
+        // Lane exchange, which the stream vectors already hold
+        if (!stream_active && (port_lanes & 1)) begin
+          swap = expected[0];
+          expected[0] = expected[1];
+          expected[1] = swap;
+        end
+        if (!stream_active && (port_lanes & 2)) begin
+          swap = expected[2];
+          expected[2] = expected[3];
+          expected[3] = swap;
+        end
+        lanes_told[slot] = {30'd0, expected[2][15:0] != expected[3][15:0],
+                            expected[0][15:0] != expected[1][15:0]};
+
         if (dac_valid !== 1'b1) begin
           fail("dac_valid low where a sample is due");
         end else if (dac_main_i !== expected[0][15:0] || dac_main_q !== expected[1][15:0] ||
                      dac_peak_i !== expected[2][15:0] || dac_peak_q !== expected[3][15:0]) begin
-          message = $sformatf("drive %04h %04h %04h %04h, expected %04h %04h %04h %04h",
+          message = $sformatf("drive %04h %04h %04h %04h, expected %04h %04h %04h %04h in lane order %0d",
                               dac_main_i, dac_main_q, dac_peak_i, dac_peak_q, expected[0][15:0],
-                              expected[1][15:0], expected[2][15:0], expected[3][15:0]);
+                              expected[1][15:0], expected[2][15:0], expected[3][15:0], port_lanes);
           if (kind == D_VALUE || t - latency <= lookups_before_update) begin
             fail(message);
           end else if (pending_mismatch < 0) begin
@@ -678,6 +737,13 @@ module pipit_dpd_tb;
       default: ;
     endcase
     drive_kind[slot] = D_NOCHECK;
+
+    // A change of lane order must show in the drives of both cycles beside it
+    changed = port_lanes ^ port_lanes_of[(t + RING - 1) % RING];
+    if (lanes_pinned && changed != 0 &&
+        (lanes_told[slot] & lanes_told[(t + RING - 1) % RING] & changed) != changed)
+      fail($sformatf("bench: the drives of cycles %0d and %0d do not tell lane order %0d from %0d",
+                     t - 1, t, port_lanes_of[(t + RING - 1) % RING], port_lanes));
   endtask
 
   // PACKET MODEL
@@ -705,7 +771,8 @@ module pipit_dpd_tb;
 
     case (opcode)
       REG_WRITE: begin
-        if (address == CAL_DELAY || address == CAL_STEP || address == PEAK_START) begin
+        if (address == CAL_DELAY || address == CAL_STEP || address == PEAK_START ||
+            address == DAC_LANES) begin
           if (unsure) begin
             fail("bench: register write while the calibration state is unsure");
             expect_status(t, S_ANY, 0, 0);
@@ -715,8 +782,16 @@ module pipit_dpd_tb;
             if (address == CAL_DELAY) reg_cal_delay = word_q & 'h3FF;
             if (address == CAL_STEP) reg_cal_step = word_q & 'hFF;
             if (address == PEAK_START) reg_peak_start = word_q & 'h1FF;
+            if (address == DAC_LANES) begin
+              lane_change_t change;
+              reg_dac_lanes = word_q & 'h3;
+              change.first_cycle = t + 3;
+              change.lanes = reg_dac_lanes;
+              lane_changes.push_back(change);
+            end
             expect_status(t, S_VALUE, 0, address == CAL_DELAY ? reg_cal_delay :
-                                         address == CAL_STEP ? reg_cal_step : reg_peak_start);
+                                         address == CAL_STEP ? reg_cal_step :
+                                         address == PEAK_START ? reg_peak_start : reg_dac_lanes);
           end
         end else begin
           expect_status(t, S_VALUE, 1, BAD_REQUEST);
@@ -728,6 +803,7 @@ module pipit_dpd_tb;
           CAL_DELAY: expect_status(t, S_VALUE, 0, reg_cal_delay);
           CAL_STEP: expect_status(t, S_VALUE, 0, reg_cal_step);
           PEAK_START: expect_status(t, S_VALUE, 0, reg_peak_start);
+          DAC_LANES: expect_status(t, S_VALUE, 0, reg_dac_lanes);
           CAL_STATE: expect_status(t, cal_mode == CAL_IDLE ? S_VALUE : S_STATE, 0, 0);
           CAL_RESULT: expect_status(t, cal_mode == CAL_IDLE ? S_VALUE : busy ? S_OLD : S_ERROR, 0,
                                     cal_result);
@@ -862,6 +938,17 @@ module pipit_dpd_tb;
     // Stream packets are judged from the vectors, and only their presence after the stream ends
     if (stream_active) begin
       if (accepted && packet) status_kind[(t + 5) % RING] = S_ANY;
+
+      // Vectors made before DAC_LANES take 0x009 as unknown, so the bench answers for it itself.
+      // It does not follow a calibration in a stream, so none may run there.
+      if (accepted && packet && word_i[11:0] == DAC_LANES &&
+          (word_i[15:12] == REG_WRITE || word_i[15:12] == REG_READ)) begin
+        if (stream_calibrating) fail("bench: DAC_LANES packet in a stream after a CAL_START");
+        model_packet(t, word_i[15:0], word_q[15:0], slot);
+        stream_own_status[(t + 5) % RING] = 1'b1;
+      end
+      if (accepted && packet && word_i[15:12] == CAL_START) stream_calibrating = 1'b1;
+
       compute_drive(t - iterations - 2);
       return;
     end
@@ -1179,6 +1266,7 @@ module pipit_dpd_tb;
   endtask
 
   task automatic case_setup();
+    if (reg_dac_lanes != loop_lanes) packet(REG_WRITE, DAC_LANES, loop_lanes);
     loop_delay = case_data[2];
     loop_half = case_data[3][0];
     loop_quarters = case_data[4];
@@ -1374,6 +1462,10 @@ module pipit_dpd_tb;
     traffic(200, 1);
     case_capture(start);
     traffic(600);
+
+    // Lane order held in the search
+    packet(REG_WRITE, DAC_LANES, loop_lanes ^ 3);
+    packet(REG_READ, DAC_LANES);
     poll_update_end(done);
     if (done < 0) return;
     $display("%s: calibration ended by cycle %0d, %0d cycles after CAL_START", name, done,
@@ -1412,6 +1504,7 @@ module pipit_dpd_tb;
     void'($fscanf(file, "%d\n", count));
     idle(latency + 8);
     forget_tables();
+    stream_calibrating = 1'b0;
     stream_active = 1'b1;
     for (int line = 0; line < count; line++) begin
       fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h\n", control, fifo, word_i, word_q,
@@ -1442,6 +1535,116 @@ module pipit_dpd_tb;
     idle(8);
   endtask
 
+  // LANE EXCHANGE
+
+  // Sample whose main and peaking drives each read differently in the other lane order
+  task automatic distinct_sample();
+    int value;
+    int envelope;
+    int angle;
+    int index;
+    int bin;
+    int values [4];
+    for (int attempt = 0; attempt < 20; attempt++) begin
+      value = random_sample_word();
+      cordic_vector(value >>> 16, signed16(value), envelope, angle);
+      index = table_index(envelope);
+      bin = index >> 7;
+      if (!lookup_known[0][bin] || !lookup_known[1][bin] ||
+          (bin < BINS - 1 && (!lookup_known[0][bin + 1] || !lookup_known[1][bin + 1]))) break;
+      for (int path = 0; path < 2; path++)
+        path_drive(envelope, angle, index, lookup_table[path][bin],
+                   bin < BINS - 1 ? lookup_table[path][bin + 1] : 32'h0,
+                   values[2 * path], values[2 * path + 1]);
+      if (values[0][15:0] != values[1][15:0] && values[2][15:0] != values[3][15:0]) break;
+    end
+    sample(value >>> 16, signed16(value));
+  endtask
+
+  task automatic lane_traffic(input int count);
+    for (int k = 0; k < count; k++) distinct_sample();
+  endtask
+
+  task automatic slot_cycles(input int count);
+    int value;
+    for (int k = 0; k < count; k++) begin
+      value = random_sample_word();
+      step(1, 0, value >>> 16, signed16(value), 1'b1);
+    end
+  endtask
+
+  // Writes of DAC_LANES between samples. Each write is followed by traffic for longer than the
+  // latency, so the packets' own empty drives never fall beside a change of order.
+  task automatic lane_exchange_in_traffic();
+    int values [9] = '{1, 3, 2, 0, 3, 0, 2, 1, 0};
+    packet(REG_READ, DAC_LANES);
+    lane_traffic(latency + 4);
+    lanes_pinned = 1'b1;
+
+    // Each bit alone, both, and back to 0
+    foreach (values[k]) begin
+      packet(REG_WRITE, DAC_LANES, values[k]);
+      packet(REG_READ, DAC_LANES);
+      lane_traffic(latency + 4);
+    end
+
+    // Bits 15:2 read as 0; a write of the value in place changes no port
+    packet(REG_WRITE, DAC_LANES, 'hFFFD);
+    packet(REG_WRITE, DAC_LANES, 'h7FF1);
+    packet(REG_READ, DAC_LANES);
+    lane_traffic(latency + 4);
+
+    // Writes in consecutive cycles leave one drive in each order
+    packet(REG_WRITE, DAC_LANES, 'hFFFE);
+    packet(REG_WRITE, DAC_LANES, 0);
+    packet(REG_WRITE, DAC_LANES, 3);
+    packet(REG_WRITE, DAC_LANES, 1);
+    packet(REG_WRITE, DAC_LANES, 2);
+    packet(REG_READ, DAC_LANES);
+    lane_traffic(latency + 4);
+
+    // A write undone in the next cycle exchanges the drive of one cycle
+    packet(REG_WRITE, DAC_LANES, 1);
+    packet(REG_WRITE, DAC_LANES, 2);
+    lane_traffic(latency + 4);
+    lanes_pinned = 1'b0;
+  endtask
+
+  // Writes of DAC_LANES in receive slots: in a short one while the drives of the samples before it
+  // are still leaving, and in a long one while the drive gates are stopped
+  task automatic lane_exchange_in_slot();
+    int first_sample;
+    int first_drive;
+    lane_traffic(latency + 4);
+    lanes_pinned = 1'b1;
+
+    // Short slot
+    slot_cycles(2);
+    packet(REG_WRITE, DAC_LANES, 3, 1'b1);
+    slot_cycles(2);
+    lane_traffic(latency + 4);
+
+    // Long slot, written in its first cycle, then twice with the drives drained
+    packet(REG_WRITE, DAC_LANES, 1, 1'b1);
+    slot_cycles(latency + 4);
+    lanes_pinned = 1'b0;
+    slot_cycles(6);
+    packet(REG_WRITE, DAC_LANES, 3, 1'b1);
+    packet(REG_READ, DAC_LANES, 0, 1'b1);
+    slot_cycles(4);
+    packet(REG_WRITE, DAC_LANES, 2, 1'b1);
+
+    // The first sample after the slot leaves in the last order written
+    distinct_sample();
+    first_sample = cycle;
+    lane_traffic(latency + 4);
+    first_drive = (first_sample + latency) % RING;
+    if (port_lanes_of[first_drive] != 2 || lanes_told[first_drive] != 3)
+      fail("bench: the first drive after the slot does not show its lane order");
+    packet(REG_READ, DAC_LANES);
+    lane_traffic(latency + 4);
+  endtask
+
   // TESTS
 
   task automatic test_workload();
@@ -1484,6 +1687,8 @@ module pipit_dpd_tb;
   endtask
 
   task automatic test_calibration(input string name);
+    // cal_lag15 runs with both paths' lanes exchanged, and DACs to match
+    if (name == "cal_lag15") loop_lanes = 3;
     run_case(name, 1'b1);
   endtask
 
@@ -1501,11 +1706,13 @@ module pipit_dpd_tb;
     reset_after_stream();
     write_random_tables();
     idle(8);
+    lane_exchange_in_traffic();
 
     // Refusals during the search of a calibration
     load_case("cal_lag0");
     loop_delay = case_data[2];
     packet(REG_WRITE, CAL_DELAY, case_data[1]);
+    packet(REG_WRITE, DAC_LANES, 2);
     traffic(100);
     case_capture(start);
     traffic(1500);
@@ -1516,12 +1723,14 @@ module pipit_dpd_tb;
     packet(REG_WRITE, CAL_DELAY, 3);
     packet(REG_WRITE, CAL_STEP, 3);
     packet(REG_WRITE, PEAK_START, 3);
+    packet(REG_WRITE, DAC_LANES, 1);
     packet(REG_WRITE, CAL_RESULT, 3);
     packet(CAL_START);
     packet(CAL_START, 0, 0, 1'b1);
     packet(REG_READ, CAL_DELAY);
     packet(REG_READ, CAL_STEP);
     packet(REG_READ, PEAK_START);
+    packet(REG_READ, DAC_LANES);
     packet(REG_READ, CAL_STATE);
     packet(REG_READ, CAL_RESULT);
     packet(REG_READ, CAL_PEAK);
@@ -1547,6 +1756,7 @@ module pipit_dpd_tb;
     packet(REG_READ, CAL_COUNT);
     packet(TABLE_READ_GAIN, 'h005);
     packet(TABLE_READ_PHASE, 'h205);
+    packet(REG_WRITE, DAC_LANES, 0);
     while (rst_obs_n !== 1'b1) traffic(1);
     traffic(7);
     packet(CAL_START);
@@ -1561,6 +1771,14 @@ module pipit_dpd_tb;
     run_stream(name);
   endtask
 
+  task automatic test_rx_slot();
+    run_stream("rx_slot");
+    reset_after_stream();
+    write_random_tables();
+    idle(8);
+    lane_exchange_in_slot();
+  endtask
+
   // Capture aborts: gap, packet, fb_valid gap, no acknowledge
   task automatic test_cal_abort();
     int start;
@@ -1671,8 +1889,10 @@ module pipit_dpd_tb;
         write_word($urandom_range(1, 0), $urandom_range(511, 0), $urandom());
       end else if (choice < 94 && cal_mode == CAL_IDLE) begin
         packet(TABLE_READ_GAIN, $urandom_range(1023, 0));
-      end else if (choice < 96 && cal_mode == CAL_IDLE) begin
+      end else if (choice < 95 && cal_mode == CAL_IDLE) begin
         packet(REG_WRITE, CAL_STEP, $urandom());
+      end else if (choice < 96 && cal_mode == CAL_IDLE) begin
+        packet(REG_WRITE, DAC_LANES, $urandom());
       end else begin
         step(0, 0, 0, 0, 0, 4'($urandom_range(15, 0)));
       end
@@ -1701,6 +1921,7 @@ module pipit_dpd_tb;
     packet(REG_READ, CAL_STATE);
     packet(REG_READ, CAL_COUNT);
     packet(REG_READ, CAL_RESULT);
+    packet(REG_READ, DAC_LANES);
   endtask
 
   // Reset inside a receive slot: the slot rises after a run of samples, the reset falls while they
@@ -1989,7 +2210,9 @@ module pipit_dpd_tb;
     int last_edge;
     real half_ns;
     half_ns = period_ns / 2.0;
-    traffic(60);
+    traffic(30);
+    packet(REG_WRITE, DAC_LANES, 3);
+    traffic(30);
     scan_mode = 1'b1;
     traffic(2 + $urandom_range(4, 0));
     step();
@@ -2024,8 +2247,11 @@ module pipit_dpd_tb;
     write_random_tables();
     idle(8);
 
-    // Mid-traffic at the minimum length, then a longer one, from random activity
+    // Mid-traffic at the minimum length with both lanes exchanged, then a longer one, from random
+    // activity
     random_activity(300);
+    packet(REG_WRITE, DAC_LANES, 3);
+    traffic(latency);
     pulse_smp_reset(edge_offset(), reset_length(1'b1));
     random_activity(3);
     first_access_after_smp_reset();
@@ -2075,13 +2301,15 @@ module pipit_dpd_tb;
     write_random_tables();
     idle(8);
 
-    // Alone with no calibration: traffic goes on, PEER_RESET, no flag
+    // Alone with no calibration: traffic goes on, PEER_RESET, no flag, DAC_LANES kept
     random_activity(100);
+    packet(REG_WRITE, DAC_LANES, 3);
     pulse_obs_reset(edge_offset(), 40 * period_ns);
     traffic(12);
     packet(CAL_START);
     packet(CAL_START, 0, 0, 1'b1);
     settle_after_obs_reset(1'b0);
+    packet(REG_READ, DAC_LANES);
     random_activity(100);
 
     // Each phase of the capture handshake, and the search
@@ -2116,6 +2344,7 @@ module pipit_dpd_tb;
     // Together from random activity, in random order, at and above the minimum length
     for (int k = 0; k < 3; k++) begin
       random_activity(200 + $urandom_range(200, 0));
+      packet(REG_WRITE, DAC_LANES, k + 1);
       pulse_obs_reset(edge_offset(), reset_length(1'b1) + $urandom_range(2, 0) * period_ns);
       pulse_smp_reset(edge_offset() / 2.0, reset_length(k == 0));
       traffic(3);
@@ -2162,7 +2391,7 @@ module pipit_dpd_tb;
       "cal_half": test_half_and_constant();
       "packets": test_packets();
       "lookup": test_stream("lookup");
-      "rx_slot": test_stream("rx_slot");
+      "rx_slot": test_rx_slot();
       "cal_abort": test_cal_abort();
       "reset_smp": test_reset_smp();
       "reset_obs": test_reset_obs();
