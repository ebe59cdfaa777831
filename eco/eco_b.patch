--- a/rtl/dpm_regs.sv
+++ b/rtl/dpm_regs.sv
@@ -109,10 +109,11 @@
         read_value[12:11] = chan_idle;
       end
       CHAN_STATUS_ADDR: begin
-        read_value[4:0]  = chan_level[0];
-        read_value[5]    = chan_stall[0];
-        read_value[12:8] = chan_level[1];
-        read_value[13]   = chan_stall[1];
+        read_value[4:0]   = chan_level[0];
+        read_value[5]     = chan_stall[0];
+        read_value[12:8]  = chan_level[1];
+        read_value[13]    = chan_stall[1];
+        read_value[17:16] = overrun;
       end
       MBIST_STATUS_ADDR: begin
         read_value[0]    = mbist_running;
@@ -147,6 +148,24 @@
     end
   end
 
+  // ------------------------------------------------------------------
+  // Overrun flags
+  // ------------------------------------------------------------------
+
+  // A stall in the cycle of a clearing write leaves the flag set
+  logic [1:0] overrun;
+  logic [1:0] overrun_clear;
+
+  assign overrun_clear = write && bridge_addr == CHAN_STATUS_ADDR ? bridge_wdata[17:16] : 2'b00;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overrun <= 2'b00;
+    end else begin
+      overrun <= chan_stall | (overrun & ~overrun_clear);
+    end
+  end
+
   // ------------------------------------------------------------------
   // Clock gate
   // ------------------------------------------------------------------
