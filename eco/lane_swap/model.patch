diff --git a/model/pipit_model.py b/model/pipit_model.py
index d747e35..d31de5b 100644
--- a/model/pipit_model.py
+++ b/model/pipit_model.py
@@ -32,6 +32,7 @@ CAL_RESULT = 0x005
 CAL_PEAK = 0x006
 FLAGS = 0x007
 CAL_COUNT = 0x008
+DAC_LANES = 0x009
 
 ID_VALUE = 0x5D01
 
@@ -49,6 +50,7 @@ FLAG_DONE = 1 << 9
 
 STATUS_LATENCY = 5
 WRITE_LATENCY = 2
+LANE_LATENCY = 3
 
 
 def signed16(value):
@@ -299,7 +301,8 @@ class Block:
     """The clk_smp side, one step() per cycle from the first cycle with up_ready high.
 
     A calibration is followed up to the end of its record window only, because
-    its end is not tied to a cycle.
+    its end is not tied to a cycle. `outputs` holds the drive as it leaves the
+    ports, in the lane order that DAC_LANES gives.
     """
 
     def __init__(self, iterations=12):
@@ -315,6 +318,7 @@ class Block:
         self.cal_peak = 0
         self.flags = 0
         self.cal_count = 0
+        self.dac_lanes = 0
         self.staging = 0
         self.cal_running = False
         self.cal_start_cycle = None
@@ -334,6 +338,7 @@ class Block:
             CAL_PEAK: self.cal_peak,
             FLAGS: self.flags,
             CAL_COUNT: self.cal_count,
+            DAC_LANES: self.dac_lanes,
         }
         return values.get(number)
 
@@ -345,15 +350,17 @@ class Block:
         busy = self.cal_running
 
         if opcode == REG_WRITE:
-            if address in (CAL_DELAY, CAL_STEP, PEAK_START):
+            if address in (CAL_DELAY, CAL_STEP, PEAK_START, DAC_LANES):
                 if busy:
                     return 1, BUSY
                 if address == CAL_DELAY:
                     self.cal_delay = word_q & 0x3FF
                 elif address == CAL_STEP:
                     self.cal_step = word_q & 0xFF
-                else:
+                elif address == PEAK_START:
                     self.peak_start = word_q & 0x1FF
+                else:
+                    self.dac_lanes = word_q & 0x3
                 return 0, self.register_value(address)
             return 1, BAD_REQUEST
         if opcode == REG_READ:
@@ -414,6 +421,9 @@ class Block:
             answer = self.packet(word_i & 0xFFFF, word_q & 0xFFFF, rx_slot)
             self.statuses[cycle + STATUS_LATENCY] = answer
 
+        # Lane order of the drive on the ports three cycles on, after this cycle's packet
+        self.exchange_lanes(cycle + LANE_LATENCY)
+
         # Events of this cycle
         self.flags |= fifo_status & 0xF
         if abandon:
@@ -445,6 +455,18 @@ class Block:
         drive_values = drive(value[0], value[1], main, peak, self.iterations)
         self.outputs[output_cycle] = (1,) + drive_values
 
+    def exchange_lanes(self, output_cycle):
+        """Apply DAC_LANES as it stands to the drive on the ports in `output_cycle`."""
+        output = self.outputs.get(output_cycle)
+        if output is None:
+            return
+        valid, main_i, main_q, peak_i, peak_q = output
+        if self.dac_lanes & 1:
+            main_i, main_q = main_q, main_i
+        if self.dac_lanes & 2:
+            peak_i, peak_q = peak_q, peak_i
+        self.outputs[output_cycle] = (valid, main_i, main_q, peak_i, peak_q)
+
     def previous_word(self, table, bin_number, landing):
         word = None
         for write_landing, write_table, write_bin, write_word in self.pending_writes:
