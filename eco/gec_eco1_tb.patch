--- a/tb/gec_tb.sv
+++ b/tb/gec_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [15:0] NODE_BYTES_ADDRESS = 16'h0010;
   localparam logic [15:0] CODE_BYTES_ADDRESS = 16'h0014;
   localparam logic [15:0] CODE_PACKETS_ADDRESS = 16'h0018;
+  localparam logic [15:0] CODE_STALLS_ADDRESS = 16'h001C;
   localparam logic [15:0] WEIGHT_ADDRESS = 16'hC000;
   localparam logic [31:0] ID_VALUE = 32'h4745_4301;
   localparam logic [31:0] SHIFTS_MASK = 32'h0F1F_1F1F;
@@ -650,6 +651,7 @@
   int     progress_every = 0;
   longint tally_code_bytes = 0;
   longint tally_packets = 0;
+  longint tally_code_stalls = 0;
   int     sink_low_edges = 0;
   bit     sink_judging = 1'b0;
   int     tready_mode = 0;
@@ -936,6 +938,10 @@
     if (sink_judging && m_axis_code_tvalid === 1'b1 && m_axis_code_tready === 1'b1)
       check_code_beat();
 
+    // Count the cycles in which a beat waits at the port
+    if (sink_judging && m_axis_code_tvalid === 1'b1 && m_axis_code_tready === 1'b0)
+      tally_code_stalls++;
+
     // Drop the packets in flight once the core reset has acted
     if (rst_n === 1'b1) begin
       sink_low_edges = 0;
@@ -949,6 +955,7 @@
         packet_differs = 1'b0;
         tally_code_bytes = 0;
         tally_packets = 0;
+        tally_code_stalls = 0;
       end
     end
 
@@ -988,6 +995,7 @@
     read_check(NODE_BYTES_ADDRESS, 32'h0, '1, OKAY, "NODE_BYTES after reset");
     read_check(CODE_BYTES_ADDRESS, 32'h0, '1, OKAY, "CODE_BYTES after reset");
     read_check(CODE_PACKETS_ADDRESS, 32'h0, '1, OKAY, "CODE_PACKETS after reset");
+    read_check(CODE_STALLS_ADDRESS, 32'h0, '1, OKAY, "CODE_STALLS after reset");
   endtask
 
   // Write one table word, sometimes in pieces that must merge to the same value
@@ -1123,8 +1131,54 @@
     read_check(NODE_BYTES_ADDRESS, 32'(tally_node_bytes), '1, OKAY, {what, ": NODE_BYTES"});
     read_check(CODE_BYTES_ADDRESS, 32'(tally_code_bytes), '1, OKAY, {what, ": CODE_BYTES"});
     read_check(CODE_PACKETS_ADDRESS, 32'(tally_packets), '1, OKAY, {what, ": CODE_PACKETS"});
-    progress($sformatf("%s: %0d node bytes, %0d code bytes, %0d packets", what, tally_node_bytes, tally_code_bytes,
-                       tally_packets));
+    read_check(CODE_STALLS_ADDRESS, 32'(tally_code_stalls), '1, OKAY, {what, ": CODE_STALLS"});
+    progress($sformatf("%s: %0d node bytes, %0d code bytes, %0d packets, %0d stall cycles", what, tally_node_bytes,
+                       tally_code_bytes, tally_packets, tally_code_stalls));
+  endtask
+
+  // Read CODE_STALLS while it may count. The value is that of one clk edge during the
+  // read and may leave out the stalls of the two cycles before that edge.
+  task automatic read_stalls_counting(input string what);
+    longint low = tally_code_stalls > 2 ? tally_code_stalls - 2 : 0;
+    logic [31:0] data;
+    logic [1:0] response;
+    bit aborted;
+    axil_read(CODE_STALLS_ADDRESS, data, response, aborted);
+    if (aborted || response !== OKAY || longint'(data) < low || longint'(data) > tally_code_stalls)
+      report_error($sformatf("%s: CODE_STALLS read %h with response %b, expected %0d to %0d", what, data, response,
+                             low, tally_code_stalls));
+    else
+      progress($sformatf("%s: CODE_STALLS %0d while counting, bench count %0d", what, data, tally_code_stalls));
+  endtask
+
+  // Write CODE_STALLS while no beat is waiting: OKAY, and the count stays
+  task automatic write_stalls_unchanged(input string what);
+    if (tally_code_stalls == 0)
+      report_error($sformatf("%s: no stall was counted, so a write to CODE_STALLS proves nothing", what));
+    write_check(CODE_STALLS_ADDRESS, ~32'(tally_code_stalls), 4'hF, OKAY, {what, ": CODE_STALLS write"});
+    read_check(CODE_STALLS_ADDRESS, 32'(tally_code_stalls), '1, OKAY, {what, ": CODE_STALLS after a write"});
+    write_check(CODE_STALLS_ADDRESS, 32'h0, 4'hF, OKAY, {what, ": CODE_STALLS write of 0"});
+    read_check(CODE_STALLS_ADDRESS, 32'(tally_code_stalls), '1, OKAY, {what, ": CODE_STALLS after a write of 0"});
+  endtask
+
+  // Hold code TREADY low until a beat has waited at the port, and read CODE_STALLS
+  // while it counts. The caller releases the stall.
+  task automatic stall_at_port(input string what);
+    longint limit = cycle + 50_000;
+    tready_mode = TREADY_HELD;
+    sink_stalled = 1'b1;
+    while (m_axis_code_tvalid !== 1'b1) begin
+      @(posedge clk);
+      if (cycle > limit)
+        abort_run($sformatf("%s: no code beat reached the port", what));
+    end
+    repeat (4 + next_random(test_state) % 16) @(posedge clk);
+    read_stalls_counting(what);
+  endtask
+
+  task automatic release_stall(input int mode);
+    sink_stalled = 1'b0;
+    tready_mode = mode;
   endtask
 
   // Send subtrees, wait for every packet and check the counters
@@ -1189,12 +1243,15 @@
     count = subtrees_within(0, 260);
     encode(0, count, "random TREADY");
     next = count;
+    check_counters(case_clean(), 3'b000, "random TREADY");
+    write_stalls_unchanged("random TREADY");
 
     // TREADY toggling every cycle
     tready_mode = TREADY_TOGGLE;
     count = subtrees_within(next, 200);
     encode(next, count, "TREADY toggling");
     next += count;
+    check_counters(case_clean(), 3'b000, "TREADY toggling");
 
     // Hold TREADY low for long stretches while the node stream keeps offering beats
     tready_mode = TREADY_HELD;
@@ -1217,17 +1274,23 @@
     longint rose = -1;
     int beats = 0;
 
-    // Hold TREADY low and watch the node stream
+    // Hold TREADY low and watch the node stream, and read CODE_STALLS halfway
     sink_stalled = 1'b1;
-    repeat (length) begin
-      @(posedge clk);
-      if (s_axis_node_tvalid === 1'b1 && s_axis_node_tready === 1'b1)
-        beats++;
-      if (s_axis_node_tready === 1'b1)
-        fell = -1;
-      else if (fell < 0)
-        fell = cycle;
-    end
+    fork
+      repeat (length) begin
+        @(posedge clk);
+        if (s_axis_node_tvalid === 1'b1 && s_axis_node_tready === 1'b1)
+          beats++;
+        if (s_axis_node_tready === 1'b1)
+          fell = -1;
+        else if (fell < 0)
+          fell = cycle;
+      end
+      begin
+        repeat (length / 2) @(posedge clk);
+        read_stalls_counting($sformatf("stall %0d", number));
+      end
+    join
 
     // In a sustained run TREADY is low for about four symbol times between full beats.
     // Require three such gaps at the end before the stall counts as reaching the input.
@@ -1280,7 +1343,7 @@
           last_node_bytes = data;
         end
         4: read_check(16'h2000 + 16'(4 * (next_random(test_state) % 2048)), 32'h0, '1, SLVERR, "background table read");
-        5: read_check(16'h001C + 16'(4 * (next_random(test_state) % 8)), 32'h0, '1, SLVERR, "background unmapped read");
+        5: read_check(16'h0020 + 16'(4 * (next_random(test_state) % 8)), 32'h0, '1, SLVERR, "background unmapped read");
         default: read_check(CTRL_ADDRESS, encoding ? 32'h1 : 32'h0, '1, OKAY, "background CTRL");
       endcase
       reader_reads++;
@@ -1296,7 +1359,7 @@
   endtask
 
   task automatic run_axil_random();
-    logic [15:0] unmapped [10] = '{16'h001C, 16'h0020, 16'h0100, 16'h1000, 16'h1FFC, 16'h8800, 16'h8FFC, 16'h9400,
+    logic [15:0] unmapped [10] = '{16'h0020, 16'h0024, 16'h0100, 16'h1000, 16'h1FFC, 16'h8800, 16'h8FFC, 16'h9400,
                                    16'hA000, 16'hBFFC};
     logic [15:0] windows [7] = '{16'h2000, 16'h4004, 16'h6000, 16'h8000, 16'h9000, 16'hC000, 16'hFFFC};
     logic [31:0] data;
@@ -1339,10 +1402,12 @@
     write_check(NODE_BYTES_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY, "NODE_BYTES write");
     write_check(CODE_BYTES_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY, "CODE_BYTES write");
     write_check(CODE_PACKETS_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY, "CODE_PACKETS write");
+    write_check(CODE_STALLS_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY, "CODE_STALLS write");
     read_check(ID_ADDRESS, ID_VALUE, '1, OKAY, "ID after a write");
     read_check(NODE_BYTES_ADDRESS, 32'h0, '1, OKAY, "NODE_BYTES after a write");
     read_check(CODE_BYTES_ADDRESS, 32'h0, '1, OKAY, "CODE_BYTES after a write");
     read_check(CODE_PACKETS_ADDRESS, 32'h0, '1, OKAY, "CODE_PACKETS after a write");
+    read_check(CODE_STALLS_ADDRESS, 32'h0, '1, OKAY, "CODE_STALLS after a write");
 
     // Ignore address bits 1 and 0
     read_check(ID_ADDRESS + 16'd2, ID_VALUE, '1, OKAY, "ID at an unaligned address");
@@ -1599,12 +1664,14 @@
     int closed_before = closed_packets;
     int abandoned_before = abandoned_packets;
     int resend;
+    int mode = tready_mode;
     logic [31:0] data;
     logic [1:0] response;
     bit aborted;
 
     send(first, count);
     wait_mid_packet(closed_before);
+    stall_at_port($sformatf("stall before the %s", reset_name(kind)));
     if (kind != CORE || variant == 1)
       @(posedge axil_clk);
     progress($sformatf("%s in mid-traffic, variant %0d, %0d packets closed of %0d", reset_name(kind), variant,
@@ -1630,6 +1697,7 @@
       if (variant == 2)
         accesses_in_core_reset();
     join
+    release_stall(mode);
 
     // Access the registers in the first cycle after the reset
     if (kind == CORE && variant == 0) begin
@@ -1642,17 +1710,34 @@
         end
       join
     end else if (kind == CORE) begin
-      fork
-        read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL in the first cycle after the core reset");
-        begin
-          axil_read(NODE_BYTES_ADDRESS, data, response, aborted);
-          if (data !== 32'h0)
-            report_error($sformatf("NODE_BYTES in the first cycle after the core reset is %h", data));
-        end
-      join
+      if (variant == 1) begin
+        fork
+          read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL in the first cycle after the core reset");
+          begin
+            axil_read(NODE_BYTES_ADDRESS, data, response, aborted);
+            if (data !== 32'h0)
+              report_error($sformatf("NODE_BYTES in the first cycle after the core reset is %h", data));
+          end
+        join
+      end else begin
+
+        // Read CODE_STALLS, which counted up to the reset, and write it in the same cycle
+        fork
+          write_check(CODE_STALLS_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY,
+                      "CODE_STALLS write in the first cycle after the core reset");
+          begin
+            axil_read(CODE_STALLS_ADDRESS, data, response, aborted);
+            if (aborted || data !== 32'h0)
+              report_error($sformatf("CODE_STALLS in the first cycle after the core reset is %h, response %b", data,
+                                     response));
+          end
+        join
+        read_check(NODE_BYTES_ADDRESS, 32'h0, '1, OKAY, "NODE_BYTES after the core reset");
+      end
       wait_status(RUNNING | IDLE | ERRORS, IDLE, 20, "STATUS after the core reset");
       read_check(CODE_BYTES_ADDRESS, 32'h0, '1, OKAY, "CODE_BYTES after the core reset");
       read_check(CODE_PACKETS_ADDRESS, 32'h0, '1, OKAY, "CODE_PACKETS after the core reset");
+      read_check(CODE_STALLS_ADDRESS, 32'h0, '1, OKAY, "CODE_STALLS after the core reset");
       read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL after the core reset");
       read_check(SHIFTS_ADDRESS, shifts_value, '1, OKAY, "SHIFTS after the core reset");
       repeat (100) @(posedge clk);
@@ -1665,6 +1750,7 @@
         read_check(ID_ADDRESS, ID_VALUE, '1, OKAY, "ID in the first cycle after both resets");
       join
       read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL after both resets");
+      read_check(CODE_STALLS_ADDRESS, 32'h0, '1, OKAY, "CODE_STALLS after both resets");
       enable_after_reset("re-enable after both resets");
     end
 
@@ -1682,6 +1768,8 @@
     read_check(NODE_BYTES_ADDRESS, 32'h0, '1, SLVERR, "NODE_BYTES during the core reset");
     read_check(CODE_BYTES_ADDRESS, 32'h0, '1, SLVERR, "CODE_BYTES during the core reset");
     read_check(CODE_PACKETS_ADDRESS, 32'h0, '1, SLVERR, "CODE_PACKETS during the core reset");
+    read_check(CODE_STALLS_ADDRESS, 32'h0, '1, SLVERR, "CODE_STALLS during the core reset");
+    write_check(CODE_STALLS_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY, "CODE_STALLS write during the core reset");
     write_check(STATUS_ADDRESS, ERRORS, 4'hF, SLVERR, "STATUS write during the core reset");
     write_check(CTRL_ADDRESS, 32'h1, 4'hF, SLVERR, "CTRL write during the core reset");
     write_check(table_word, table_data(table_word), 4'hF, SLVERR, "table write during the core reset");
@@ -1696,12 +1784,21 @@
   // AXI reset alone while subtrees stream: the subtree in flight finishes, then the core stops
   task automatic axil_reset_in_traffic(input int first, input int count, input bit between);
     int held;
+    int mode = tready_mode;
+    longint stalls_before;
     send(first, count);
+
+    // Between subtrees nothing can stall, so CODE_STALLS must read the same before and after
     if (between) begin
       subtree_gap = 6000;
       wait (node_subtree < 0 && node_gap > 500 && expected_packets.size() == 0 && subtrees_started > 0);
+      stalls_before = tally_code_stalls;
+      if (stalls_before == 0)
+        report_error("no stall was counted before the AXI reset, so CODE_STALLS after it proves nothing");
+      read_check(CODE_STALLS_ADDRESS, 32'(stalls_before), '1, OKAY, "CODE_STALLS before the AXI reset");
     end else begin
       wait_mid_subtree(next_random(test_state) % 200);
+      stall_at_port("stall across the AXI reset");
     end
     @(posedge axil_clk);
     if (between)
@@ -1718,6 +1815,12 @@
       read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL in the first cycle after the AXI reset");
     join
     read_check(SHIFTS_ADDRESS, shifts_value, '1, OKAY, "SHIFTS after the AXI reset");
+    if (between) begin
+      read_check(CODE_STALLS_ADDRESS, 32'(stalls_before), '1, OKAY, "CODE_STALLS after the AXI reset");
+    end else begin
+      read_stalls_counting("stall across the AXI reset");
+      release_stall(mode);
+    end
 
     // Let the subtree in flight finish and check that nothing new starts
     wait_status(RUNNING | IDLE, IDLE, 2000, "stop after the AXI reset");
