deliberate test bug: a DAC_LANES write is not refused while a calibration runs
--- a/rtl/pipit_config.sv
+++ b/rtl/pipit_config.sv
@@ -126,7 +126,7 @@
         if (!writable) begin
           error = 1'b1;
           word = BAD_REQUEST;
-        end else if (cal_busy) begin
+        end else if (cal_busy && address != DAC_LANES) begin
           error = 1'b1;
           word = BUSY;
         end else begin
