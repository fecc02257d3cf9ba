deliberate test bug: the DAC_LANES write lands one cycle late
diff --git a/rtl/pipit_config.sv b/rtl/pipit_config.sv
index 7662a38..f430047 100644
--- a/rtl/pipit_config.sv
+++ b/rtl/pipit_config.sv
@@ -192,6 +192,8 @@ module pipit_config (
 
   // CONFIGURATION REGISTERS
   logic register_write;
+  logic lanes_write;
+  logic [1:0] lanes_data;
   logic flags_read;
 
   assign register_write = accept && (opcode == REG_WRITE);
@@ -203,6 +205,8 @@ module pipit_config (
       step <= 8'h22;
       peak_start <= 9'h100;
       dac_lanes <= '0;
+      lanes_write <= 1'b0;
+      lanes_data <= '0;
       staging <= '0;
     end else begin
       if (register_write && (address == CAL_DELAY)) begin
@@ -214,8 +218,10 @@ module pipit_config (
       if (register_write && (address == PEAK_START)) begin
         peak_start <= data[8:0];
       end
-      if (register_write && (address == DAC_LANES)) begin
-        dac_lanes <= data[1:0];
+      lanes_write <= register_write && (address == DAC_LANES);
+      lanes_data <= data[1:0];
+      if (lanes_write) begin
+        dac_lanes <= lanes_data;
       end
       if (accept && (opcode == TABLE_GAIN)) begin
         staging <= data;
