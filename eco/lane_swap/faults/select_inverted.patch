deliberate test bug: the peaking drive's lane select is inverted
diff --git a/rtl/pipit_dpd.sv b/rtl/pipit_dpd.sv
index fc10e4f..44cb08b 100644
--- a/rtl/pipit_dpd.sv
+++ b/rtl/pipit_dpd.sv
@@ -316,7 +316,7 @@ module pipit_dpd #(
   ) u_peak_drive (
     .clk         (clk_peak),
     .rst_n       (rst_smp_sync_n),
-    .swap        (dac_lanes[1]),
+    .swap        (!dac_lanes[1]),
     .i2_sample   (i2_sample),
     .i2_envelope (i2_envelope),
     .i2_angle    (i2_angle),
