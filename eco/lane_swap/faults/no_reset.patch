deliberate test bug: DAC_LANES has no reset
--- a/rtl/pipit_config.sv
+++ b/rtl/pipit_config.sv
@@ -202,7 +202,6 @@
       cal_delay <= 10'h018;
       step <= 8'h22;
       peak_start <= 9'h100;
-      dac_lanes <= '0;
       staging <= '0;
     end else begin
       if (register_write && (address == CAL_DELAY)) begin
