deliberate test bug: the status word of a DAC_LANES write is not masked to bits 1:0
--- a/rtl/pipit_config.sv
+++ b/rtl/pipit_config.sv
@@ -103,7 +103,7 @@
       CAL_DELAY:  write_value = {6'd0, data[9:0]};
       CAL_STEP:   write_value = {8'd0, data[7:0]};
       PEAK_START: write_value = {7'd0, data[8:0]};
-      DAC_LANES:  write_value = {14'd0, data[1:0]};
+      DAC_LANES:  write_value = data;
       default: begin
         write_value = '0;
         writable = 1'b0;
