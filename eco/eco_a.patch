--- a/rtl/dpm_arb.sv
+++ b/rtl/dpm_arb.sv
@@ -1,6 +1,6 @@
 // ------------------------------------------------------------------
 // dpm_arb.sv
-// Round-robin bank arbiter for four lanes
+// Bank arbiter for four lanes with channel priority
 // ------------------------------------------------------------------
 
 module dpm_arb (
@@ -10,6 +10,7 @@
   input  logic            mbist_active,
   input  logic [3:0]      lane_req_valid,
   input  logic [3:0][2:0] lane_req_bank,
+  input  logic [1:0][4:0] chan_level,
   output logic [3:0]      lane_gnt,
   output logic [7:0][3:0] bank_gnt
 );
@@ -23,6 +24,27 @@
   logic [7:0][3:0][1:0] rank;
   logic [7:0][3:0][3:0] ahead;
   logic [3:0][7:0]      lane_bank_gnt;
+  logic [1:0]           urgent;
+  logic [1:0][2:0]      priority_count;
+  logic [1:0]           host_held;
+  logic [3:0]           request_valid;
+
+  // ------------------------------------------------------------------
+  // Channel priority
+  // ------------------------------------------------------------------
+
+  // A channel whose inbound FIFO holds 12 words or more holds both host
+  // lanes off the bank it requests, for at most 4 grants in a row
+  for (genvar chan = 0; chan < 2; chan++) begin : g_urgent
+    assign urgent[chan] = chan_level[chan] >= 5'd12 && priority_count[chan] < 3'd4;
+  end
+
+  for (genvar host = 0; host < 2; host++) begin : g_held
+    assign host_held[host] = (urgent[0] & lane_req_valid[0] & (lane_req_bank[0] == lane_req_bank[host + 2]))
+                           | (urgent[1] & lane_req_valid[1] & (lane_req_bank[1] == lane_req_bank[host + 2]));
+  end
+
+  assign request_valid = {lane_req_valid[3:2] & ~host_held, lane_req_valid[1:0]};
 
   // ------------------------------------------------------------------
   // Grant per bank
@@ -33,7 +55,7 @@
   // passes only through the bank decode, one AND-OR stage and the grant OR.
   for (genvar bank = 0; bank < 8; bank++) begin : g_bank
     for (genvar lane = 0; lane < 4; lane++) begin : g_lane
-      assign bank_req[bank][lane] = lane_req_valid[lane] & (lane_req_bank[lane] == 3'(bank)) & ~mbist_active;
+      assign bank_req[bank][lane] = request_valid[lane] & (lane_req_bank[lane] == 3'(bank)) & ~mbist_active;
       assign rank[bank][lane]     = 2'(lane) - first_lane[bank];
 
       for (genvar other = 0; other < 4; other++) begin : g_other
@@ -79,5 +101,17 @@
       end
     end
   end
+
+  for (genvar chan = 0; chan < 2; chan++) begin : g_count
+    always_ff @(posedge gated_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        priority_count[chan] <= 3'd0;
+      end else if (!lane_gnt[chan]) begin
+        priority_count[chan] <= 3'd0;
+      end else if (urgent[chan]) begin
+        priority_count[chan] <= priority_count[chan] + 3'd1;
+      end
+    end
+  end
 
 endmodule
--- a/rtl/dpm.sv
+++ b/rtl/dpm.sv
@@ -461,6 +461,7 @@
     .mbist_active   (mbist_active),
     .lane_req_valid (lane_req_valid),
     .lane_req_bank  (lane_req_bank),
+    .chan_level     (chan_level),
     .lane_gnt       (lane_gnt),
     .bank_gnt       (bank_gnt)
   );
