diff --git a/rtl/pipit_config.sv b/rtl/pipit_config.sv
index a251fd5..7662a38 100644
--- a/rtl/pipit_config.sv
+++ b/rtl/pipit_config.sv
@@ -19,6 +19,7 @@ module pipit_config (
   output logic [3:0]  gain_shift,
   output logic [3:0]  phase_shift,
   output logic [8:0]  peak_start,
+  output logic [1:0]  dac_lanes,         // [0] main, [1] peak: exchange I and Q
   output logic        host_write,
   output logic        host_read,
   output logic        host_path,         // 0 main, 1 peak
@@ -53,6 +54,7 @@ module pipit_config (
   localparam logic [11:0] CAL_PEAK = 12'h006;
   localparam logic [11:0] FLAGS = 12'h007;
   localparam logic [11:0] CAL_COUNT = 12'h008;
+  localparam logic [11:0] DAC_LANES = 12'h009;
 
   // DECODE
   logic [3:0]  opcode;
@@ -83,6 +85,7 @@ module pipit_config (
       CAL_PEAK:   read_value = cal_peak;
       FLAGS:      read_value = {6'd0, flags};
       CAL_COUNT:  read_value = cal_count;
+      DAC_LANES:  read_value = {14'd0, dac_lanes};
       default: begin
         read_value = '0;
         known = 1'b0;
@@ -100,6 +103,7 @@ module pipit_config (
       CAL_DELAY:  write_value = {6'd0, data[9:0]};
       CAL_STEP:   write_value = {8'd0, data[7:0]};
       PEAK_START: write_value = {7'd0, data[8:0]};
+      DAC_LANES:  write_value = {14'd0, data[1:0]};
       default: begin
         write_value = '0;
         writable = 1'b0;
@@ -198,6 +202,7 @@ module pipit_config (
       cal_delay <= 10'h018;
       step <= 8'h22;
       peak_start <= 9'h100;
+      dac_lanes <= '0;
       staging <= '0;
     end else begin
       if (register_write && (address == CAL_DELAY)) begin
@@ -209,6 +214,9 @@ module pipit_config (
       if (register_write && (address == PEAK_START)) begin
         peak_start <= data[8:0];
       end
+      if (register_write && (address == DAC_LANES)) begin
+        dac_lanes <= data[1:0];
+      end
       if (accept && (opcode == TABLE_GAIN)) begin
         staging <= data;
       end
diff --git a/rtl/pipit_control.sv b/rtl/pipit_control.sv
index 1807da0..cc7b524 100644
--- a/rtl/pipit_control.sv
+++ b/rtl/pipit_control.sv
@@ -34,6 +34,7 @@ module pipit_control #(
   output logic [8:0]  peak_read_bin,
   input  logic [31:0] peak_read_word,
   output logic        cal_clock_request,
+  output logic [1:0]  dac_lanes,
   output logic [15:0] up_status,
   output logic        up_status_valid,
   output logic        up_status_error
@@ -79,6 +80,7 @@ module pipit_control #(
     .gain_shift      (gain_shift),
     .phase_shift     (phase_shift),
     .peak_start      (peak_start),
+    .dac_lanes       (dac_lanes),
     .host_write      (host_write),
     .host_read       (host_read),
     .host_path       (host_path),
diff --git a/rtl/pipit_dpd.sv b/rtl/pipit_dpd.sv
index d124376..fc10e4f 100644
--- a/rtl/pipit_dpd.sv
+++ b/rtl/pipit_dpd.sv
@@ -39,6 +39,7 @@ module pipit_dpd #(
   logic rst_smp_sync_n;
   logic rst_obs_sync_n;
   logic main_busy;
+  logic [1:0] dac_lanes;  // DAC_LANES: [0] main, [1] peak
   logic peak_busy;
   logic main_valid;
   logic peak_valid;
@@ -204,6 +205,7 @@ module pipit_dpd #(
     .peak_read_bin     (peak_read_bin),
     .peak_read_word    (peak_read_word),
     .cal_clock_request (cal_clock_request),
+    .dac_lanes         (dac_lanes),
     .up_status         (up_status),
     .up_status_valid   (up_status_valid),
     .up_status_error   (up_status_error)
@@ -295,6 +297,7 @@ module pipit_dpd #(
   ) u_main_drive (
     .clk         (clk_main),
     .rst_n       (rst_smp_sync_n),
+    .swap        (dac_lanes[0]),
     .i2_sample   (i2_sample),
     .i2_envelope (i2_envelope),
     .i2_angle    (i2_angle),
@@ -313,6 +316,7 @@ module pipit_dpd #(
   ) u_peak_drive (
     .clk         (clk_peak),
     .rst_n       (rst_smp_sync_n),
+    .swap        (dac_lanes[1]),
     .i2_sample   (i2_sample),
     .i2_envelope (i2_envelope),
     .i2_angle    (i2_angle),
diff --git a/rtl/pipit_drive.sv b/rtl/pipit_drive.sv
index 4be6e26..db86785 100644
--- a/rtl/pipit_drive.sv
+++ b/rtl/pipit_drive.sv
@@ -5,6 +5,7 @@ module pipit_drive #(
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        swap,          // DAC_LANES bit of this path
   input  logic        i2_sample,
   input  logic [16:0] i2_envelope,
   input  logic [15:0] i2_angle,
@@ -110,6 +111,7 @@ module pipit_drive #(
     .next_i      (saturate(rotate_i)),
     .next_q      (saturate(rotate_q)),
     .next_valid  (rotate_valid),
+    .swap        (swap),
     .drive_i     (drive_i),
     .drive_q     (drive_q),
     .drive_valid (drive_valid)
diff --git a/rtl/pipit_drive_port.sv b/rtl/pipit_drive_port.sv
index 870045f..9d2da6b 100644
--- a/rtl/pipit_drive_port.sv
+++ b/rtl/pipit_drive_port.sv
@@ -1,7 +1,9 @@
-// Output register of one drive, which loads only the DAC port pins.
+// Output register of one drive, which loads only the DAC port pins. With swap at 1 the I flops take the
+// Q word and the Q flops the I word (DAC_LANES), so a drive is exchanged whole at the edge that loads it.
 module pipit_drive_port (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        swap,
   input  logic [15:0] next_i,
   input  logic [15:0] next_q,
   input  logic        next_valid,
@@ -17,8 +19,8 @@ module pipit_drive_port (
       drive_q <= '0;
     end else begin
       drive_valid <= next_valid;
-      drive_i <= next_i;
-      drive_q <= next_q;
+      drive_i <= swap ? next_q : next_i;
+      drive_q <= swap ? next_i : next_q;
     end
   end
 
