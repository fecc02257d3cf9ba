deliberate test bug: a DAC_LANES write in a receive slot is dropped
--- a/rtl/pipit_config.sv
+++ b/rtl/pipit_config.sv
@@ -214,7 +214,7 @@
       if (register_write && (address == PEAK_START)) begin
         peak_start <= data[8:0];
       end
-      if (register_write && (address == DAC_LANES)) begin
+      if (register_write && (address == DAC_LANES) && !s0_rx_slot) begin
         dac_lanes <= data[1:0];
       end
       if (accept && (opcode == TABLE_GAIN)) begin
