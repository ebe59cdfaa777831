--- a/tb/dpm_tb.sv
+++ b/tb/dpm_tb.sv
@@ -734,6 +734,8 @@
   logic        sync_ready   [2] = '{1'b0, 1'b0};
   logic        sync_go      [2] = '{1'b0, 1'b0};
   int          stall_cycles [2] = '{0, 0};
+  logic [1:0]  overrun_seen     = '0;
+  int          rx_words     [2] = '{0, 0};
   int          sectors_sent [2] = '{0, 0};
   int          sectors_taken [2] = '{0, 0};
   int          stray_words  [2] = '{0, 0};
@@ -845,6 +847,7 @@
         tx_accepting[k] = 1'b0;
         tx_waiting[k] = 1'b0;
         sync_ready[k] = 1'b0;
+        overrun_seen[k] = 1'b0;
       end else begin
         if (exec_state[k] == EXEC_IDLE && exec_parts[k].size() > 0) start_part(k);
 
@@ -865,6 +868,7 @@
         if (exec_state[k] == EXEC_READ) begin
           if (rx_holding[k] && rx_ready_seen[k]) begin
             rx_holding[k] = 1'b0;
+            rx_words[k]++;
             exec_word[k]++;
             if (exec_word[k] == SECTOR_WORDS + 1) begin
               exec_word[k] = 0;
@@ -873,6 +877,7 @@
             end
           end else if (rx_holding[k] && exec_word[k] > 0) begin
             stall_cycles[k]++;
+            overrun_seen[k] = 1'b1;
             if (stall_check) report_error($sformatf("formatter %0d stalled at word %0d of a sector", k, exec_word[k]));
           end
           if (!rx_holding[k]) begin
@@ -1193,10 +1198,27 @@
     repeat (count) @(posedge clk);
   endtask
 
+  // Overrun flags against the stalls seen since the last clear, then cleared
+  task automatic check_overrun();
+    logic [31:0] value;
+    logic [31:0] expected;
+    expected = {14'd0, overrun_seen, 16'd0};
+    apb_read(REG_CHAN_STATUS, value);
+    if ((value & 32'h0003_3F3F) != expected) begin
+      report_error($sformatf("CHAN_STATUS %h when quiet, expected %h (stall cycles so far %0d and %0d)",
+                             value, expected, stall_cycles[0], stall_cycles[1]));
+    end
+    if (overrun_seen != 2'b00) begin
+      apb_write(REG_CHAN_STATUS, expected);
+      overrun_seen = 2'b00;
+      apb_expect(REG_CHAN_STATUS, 32'd0, 32'h0003_3F3F);
+    end
+  endtask
+
   task automatic check_quiet();
     wait_cycles(8);
     apb_expect(REG_STATUS, 32'h0000_1F00, 32'h0000_1F3F);
-    apb_expect(REG_CHAN_STATUS, 32'd0, 32'h0003_3F3F);
+    check_overrun();
   endtask
 
   function automatic void set_gaps(int rx, int tx, int read, int write, int part, int completion);
@@ -1239,18 +1261,34 @@
   logic stall_allowed = 1'b0;
   int   level_peak [2] = '{0, 0};
   int   stall_seen [2] = '{0, 0};
+  int   urgent_polls [2] = '{0, 0};
 
+  // A poll counts as urgent when the channel shows 12 or more words while it takes words
+  // from its formatter and the host takes read beats
   task automatic poll_levels();
     logic [31:0] value;
+    logic [1:0]  flags_before;
+    int          words_before [2];
+    longint      beats_before;
+    int          level;
     while (load_active) begin
+      flags_before = overrun_seen;
+      words_before = rx_words;
+      beats_before = beat_count;
       apb_read(REG_CHAN_STATUS, value);
+      for (int k = 0; k < 2; k++) begin
+        level = int'(k == 0 ? value[4:0] : value[12:8]);
+        if (level >= 12 && rx_words[k] - words_before[k] >= 8 && beat_count - beats_before >= 4) urgent_polls[k]++;
+        if (flags_before[k] && !value[16 + k]) report_error($sformatf("CHAN_STATUS %h: channel %0d overrun flag clear after a stall", value, k));
+        if (value[16 + k] && !overrun_seen[k]) report_error($sformatf("CHAN_STATUS %h: channel %0d overrun flag set with no stall", value, k));
+      end
       if (int'(value[4:0]) > level_peak[0]) level_peak[0] = int'(value[4:0]);
       if (int'(value[12:8]) > level_peak[1]) level_peak[1] = int'(value[12:8]);
       if (value[5]) stall_seen[0]++;
       if (value[13]) stall_seen[1]++;
       if (!stall_allowed && (value[5] || value[13])) report_error($sformatf("CHAN_STATUS shows a stall: %h", value));
       if (value[4:0] > 5'd16 || value[12:8] > 5'd16) report_error($sformatf("CHAN_STATUS level above 16: %h", value));
-      if (value[31:14] != '0 || value[7:6] != '0) report_error($sformatf("CHAN_STATUS reserved bits set: %h", value));
+      if (value[31:18] != '0 || value[15:14] != '0 || value[7:6] != '0) report_error($sformatf("CHAN_STATUS reserved bits set: %h", value));
     end
   endtask
 
@@ -1620,7 +1658,13 @@
     void'(queue_command(1'b0, 6'd6, 48'd32, 4));
     for (int waited = 0; waited < 20000 && stall_cycles[0] < stalled + 100; waited++) @(posedge clk);
     apb_read(REG_CHAN_STATUS, read_data);
-    if (read_data[5:0] != 6'h30) report_error($sformatf("CHAN_STATUS %h before the core reset, expected a stall at level 16", read_data));
+    if ((read_data & 32'h0003_3F3F) != 32'h0001_0030) begin
+      report_error($sformatf("CHAN_STATUS %h before the core reset, expected a stall at level 16 and channel 0's overrun flag alone", read_data));
+    end
+
+    // A clear while the stall goes on leaves the flag set, since every stall cycle sets it
+    apb_write(REG_CHAN_STATUS, 32'h0001_0000);
+    apb_expect(REG_CHAN_STATUS, 32'h0001_0030, 32'h0003_3F3F);
     @(posedge clk);
     #(1.0);
     rst_n = 1'b0;
@@ -1652,6 +1696,8 @@
         report_error($sformatf("formatter %0d: %0d of 3 words taken in the first three cycles of rx_ready", k, words_taken[k]));
       end
     end
+
+    // Words dropped, and both overrun flags cleared by the reset
     wait_cycles(8);
     apb_expect(REG_CHAN_STATUS, 32'd0, 32'h0003_3F3F);
 
@@ -1720,6 +1766,7 @@
     int          trials;
     int          id;
     int          moved;
+    int          stalled;
     firmware_start(0);
 
     // Undefined addresses and read-only registers
@@ -1734,6 +1781,7 @@
     apb_access(1'b1, REG_STATUS, 32'hFFFF_FFFF, value, slave_error);
     apb_expect(REG_STATUS, 32'h0000_1F00, 32'h0000_1F3F);
     apb_access(1'b1, REG_CHAN_STATUS, 32'hFFFF_FFFF, value, slave_error);
+    overrun_seen = 2'b00;
     apb_expect(REG_CHAN_STATUS, 32'd0, 32'h0003_3F3F);
     apb_write(REG_MBIST_CTRL, 32'd0);
     apb_expect(REG_MBIST_STATUS, 32'd0, 32'h0000_FF0F);
@@ -1820,6 +1868,15 @@
     wait_idle(20000);
     check_quiet();
 
+    // Channel 1 stalls behind a host that stops reading, and its overrun flag is left set
+    stalled = stall_cycles[1];
+    read_hold = 1'b1;
+    void'(queue_command(1'b0, 6'd7, 48'd16, 3));
+    for (int waited = 0; waited < 20000 && stall_cycles[1] < stalled + 20; waited++) @(posedge clk);
+    read_hold = 1'b0;
+    wait_idle(30000);
+    apb_expect(REG_CHAN_STATUS, 32'h0002_0000, 32'h0003_3F3F);
+
     // APB reset alone in mid-traffic
     set_gaps(5, 10, 10, 10, 10, 10);
     program_band(1);
@@ -1850,6 +1907,8 @@
     apb_transfer(1'b0, REG_CTRL, 32'd0, 1'b1, value, slave_error, aborted);
     if (aborted || slave_error || value != 32'd1) report_error($sformatf("CTRL reads %h after an APB reset in traffic", value));
     apb_expect(REG_RESET_STATUS, 32'd1, 32'd1);
+    apb_read(REG_CHAN_STATUS, value);
+    if (!value[17]) report_error($sformatf("CHAN_STATUS %h after an APB reset: channel 1's overrun flag was cleared", value));
     apb_write(REG_RESET_STATUS, 32'd1);
     wait_idle(40000);
     check_quiet();
@@ -2110,7 +2169,7 @@
     int          ran_count;
     int          boundary;
     longint      start;
-    watchdog_ns = 4.0e6;
+    watchdog_ns = 5.0e6;
     firmware_start(0);
 
     // A slow host backs the ring up into the formatter
@@ -2130,8 +2189,49 @@
     if (level_peak[0] != 16) report_error($sformatf("channel 0 peak level %0d with the formatter stalled", level_peak[0]));
     if (stall_seen[1] != 0) report_error("CHAN_STATUS showed a stall on idle channel 1");
     stall_allowed = 1'b0;
+
+    // Overrun flag of channel 0 outlasts the stall and clears on a write of 1 to its own bit
+    wait_cycles(8);
+    apb_expect(REG_CHAN_STATUS, 32'h0001_0000, 32'h0003_3F3F);
+    apb_write(REG_CHAN_STATUS, 32'd0);
+    apb_expect(REG_CHAN_STATUS, 32'h0001_0000, 32'h0003_3F3F);
+    apb_write(REG_CHAN_STATUS, 32'hFFFE_FFFF);
+    apb_expect(REG_CHAN_STATUS, 32'h0001_0000, 32'hFFFF_FFFF);
+    apb_write(REG_CHAN_STATUS, 32'h0001_0000);
+    overrun_seen = 2'b00;
+    apb_expect(REG_CHAN_STATUS, 32'd0, 32'hFFFF_FFFF);
     check_quiet();
 
+    // Both rings back up behind a host that stops reading, then drain with all four lanes
+    // busy, so that each channel writes with 12 or more words waiting while the host lanes
+    // read. Each trial ends with both overrun flags set.
+    stall_allowed = 1'b1;
+    urgent_polls = '{0, 0};
+    for (int trial = 0; trial < 3; trial++) begin
+      int stalled [2];
+      set_gaps(2 * trial, 0, 20 * trial, 0, 0, 0);
+      read_hold = 1'b1;
+      stalled = stall_cycles;
+      void'(queue_command(1'b0, 6'(50 + 2 * trial), 48'(32 * trial), 8));
+      void'(queue_command(1'b0, 6'(51 + 2 * trial), 48'(32 * trial + 16), 8));
+      for (int waited = 0; waited < 20000 && (stall_cycles[0] < stalled[0] + 50 || stall_cycles[1] < stalled[1] + 50); waited++) begin
+        @(posedge clk);
+      end
+      if (stall_cycles[0] < stalled[0] + 50 || stall_cycles[1] < stalled[1] + 50) report_error("both formatters did not stall");
+      read_hold = 1'b0;
+      load_active = 1'b1;
+      fork
+        poll_levels();
+      join_none
+      wait_idle(60000);
+      load_active = 1'b0;
+      if (overrun_seen != 2'b11) report_error("a formatter did not stall while the host held its beats");
+      check_quiet();
+    end
+    stall_allowed = 1'b0;
+    $display("inbound FIFO at 12 or more while the host read: %0d and %0d polls", urgent_polls[0], urgent_polls[1]);
+    if (urgent_polls[0] == 0 || urgent_polls[1] == 0) report_error("a channel never took words with 12 or more waiting while the host read");
+
     // Read, write, read, write, read on one actuator with the host behind
     set_gaps(0, 0, 60, 0, 0, 0);
     void'(queue_command(1'b0, 6'd1, 48'd0, 3));
