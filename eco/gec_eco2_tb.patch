--- a/tb/gec_tb.sv
+++ b/tb/gec_tb.sv
@@ -21,6 +21,8 @@
   localparam logic [31:0] RUNNING = 32'h0000_0001;
   localparam logic [31:0] IDLE = 32'h0000_0002;
   localparam logic [31:0] ERRORS = 32'h0000_0700;
+  localparam logic [31:0] ENABLE = 32'h0000_0001;
+  localparam logic [31:0] FREEZE = 32'h0000_0002;
 
   // Limits of the specification
   localparam int CORE_RESET_CYCLES = 16;
@@ -458,6 +460,10 @@
   bit axil_slow_ready = 1'b0;
   int write_accepts = 0;
 
+  // Delays of AW and W for the next write alone, when the order is not random
+  int next_aw_delay = 0;
+  int next_w_delay = 0;
+
   always @(posedge axil_clk) begin
     int unsigned value;
     if (!axil_slow_ready) begin
@@ -494,6 +500,11 @@
           w_delay = (choice >> 12) % 3;
         end
       endcase
+    end else begin
+      aw_delay = next_aw_delay;
+      w_delay = next_w_delay;
+      next_aw_delay = 0;
+      next_w_delay = 0;
     end
 
     forever begin
@@ -652,6 +663,10 @@
   longint tally_code_bytes = 0;
   longint tally_packets = 0;
   longint tally_code_stalls = 0;
+  longint frozen_code_bytes = 0;
+  longint frozen_packets = 0;
+  longint frozen_code_stalls = 0;
+  longint counter_slip [4] = '{0, 0, 0, 0};
   int     sink_low_edges = 0;
   bit     sink_judging = 1'b0;
   int     tready_mode = 0;
@@ -689,6 +704,7 @@
   bit         source_hold = 1'b0;
   int         subtrees_started = 0;
   longint     tally_node_bytes = 0;
+  longint     frozen_node_bytes = 0;
 
   // Throughput window of the workload
   bit         measure_throughput = 1'b0;
@@ -820,6 +836,7 @@
         beat_pending = 1'b0;
         node_gap = 0;
         tally_node_bytes = 0;
+        frozen_node_bytes = 0;
         source_tvalid <= 1'b0;
       end
       node_reset_seen = 1'b1;
@@ -864,9 +881,114 @@
   localparam int TREADY_RANDOM = 1;
   localparam int TREADY_TOGGLE = 2;
   localparam int TREADY_HELD = 3;
+  localparam int TREADY_PLANNED = 4;
 
   bit sink_stalled = 1'b0;
 
+  // FREEZE as the ports show it. A CTRL write with WSTRB bit 0 changes it at the clk edge
+  // F two edges after its later handshake, and a core reset holds it at 0. An event at
+  // edge s counts with the value from edge s on. The AXI reset reaches CTRL through the
+  // two-register reset pipeline, so it clears FREEZE at its third axil_clk edge, e3.
+  localparam int AXIL_RESET_FREEZE_DELAY = 4;
+
+  bit          freeze_seen = 1'b0;
+  bit          freeze_due = 1'b0;
+  bit          freeze_next = 1'b0;
+  longint      freeze_edge = -100;
+  longint      write_edge = -100;
+  longint      write_first_edge = -100;
+  bit          write_address_seen = 1'b0;
+  bit          write_data_seen = 1'b0;
+  logic [15:0] write_address;
+  logic [31:0] write_data;
+  logic [3:0]  write_strobe;
+  bit          axil_reset_seen = 1'b0;
+
+  function automatic void track_freeze();
+
+    // Pair the AW and W handshakes on axil_clk edges, which are the odd clk edges
+    if (cycle % 2 == 1 && s_axil_aresetn !== 1'b1) begin
+      if (!axil_reset_seen) begin
+        freeze_due = 1'b1;
+        freeze_next = 1'b0;
+        freeze_edge = cycle + AXIL_RESET_FREEZE_DELAY;
+      end
+      axil_reset_seen = 1'b1;
+      write_address_seen = 1'b0;
+      write_data_seen = 1'b0;
+    end else if (cycle % 2 == 1) begin
+      axil_reset_seen = 1'b0;
+      if (!write_address_seen && !write_data_seen && ((s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
+          || (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)))
+        write_first_edge = cycle;
+      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
+        write_address_seen = 1'b1;
+        write_address = s_axil_awaddr;
+      end
+      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
+        write_data_seen = 1'b1;
+        write_data = s_axil_wdata;
+        write_strobe = s_axil_wstrb;
+      end
+      if (write_address_seen && write_data_seen) begin
+        write_edge = cycle;
+        write_address_seen = 1'b0;
+        write_data_seen = 1'b0;
+        if (write_address[15:2] == CTRL_ADDRESS[15:2] && write_strobe[0] && rst_n === 1'b1) begin
+          freeze_due = 1'b1;
+          freeze_next = write_data[1];
+          freeze_edge = cycle + 2;
+        end
+      end
+    end
+
+    // Apply the change, or hold FREEZE at 0 in a core reset
+    if (rst_n !== 1'b1) begin
+      freeze_seen = 1'b0;
+      freeze_due = 1'b0;
+    end else if (freeze_due && cycle == freeze_edge) begin
+      freeze_seen = freeze_next;
+      freeze_due = 1'b0;
+    end
+  endfunction
+
+  // Port events of the last 64 clk edges: bit 0 a stall, bit 1 a transfer, bit 2 one with TLAST
+  localparam logic [2:0] STALL = 3'b001;
+  localparam logic [2:0] BEAT = 3'b010;
+  localparam logic [2:0] LAST_BEAT = 3'b110;
+  logic [2:0] port_events [0:63];
+  longint     port_event_cycle [0:63];
+
+  function automatic logic [2:0] events_at(input longint edge_cycle);
+    int slot = int'(edge_cycle % 64);
+    if (port_event_cycle[slot] != edge_cycle)
+      return 3'bxxx;
+    return port_events[slot];
+  endfunction
+
+  // TREADY in planned mode is low, except for single pulses that a test asks for and for
+  // the edges H + k, with H the handshake edge of the next CTRL write, set in the plan
+  bit          plan_armed = 1'b0;
+  longint      plan_base = -100;
+  logic [15:0] plan_ready = '0;
+  bit          pulse_request = 1'b0;
+
+  function automatic logic planned_tready();
+    longint offset;
+    if (plan_armed && write_edge == cycle) begin
+      plan_base = cycle;
+      plan_armed = 1'b0;
+    end
+    offset = cycle + 1 - plan_base;
+    if (offset >= 0 && offset < 16)
+      return plan_ready[offset];
+    if (pulse_request) begin
+      pulse_request = 1'b0;
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   function automatic void code_mismatch(input int subtree, input string message);
     if (expect_differs[subtree]) begin
       packet_differs = 1'b1;
@@ -884,9 +1006,15 @@
     logic [7:0] got;
     logic [7:0] want;
 
-    tally_code_bytes += $countones(m_axis_code_tkeep);
-    if (m_axis_code_tlast === 1'b1)
-      tally_packets++;
+    if (freeze_seen) begin
+      frozen_code_bytes += $countones(m_axis_code_tkeep);
+      if (m_axis_code_tlast === 1'b1)
+        frozen_packets++;
+    end else begin
+      tally_code_bytes += $countones(m_axis_code_tkeep);
+      if (m_axis_code_tlast === 1'b1)
+        tally_packets++;
+    end
     if (expected_packets.size() == 0) begin
       report_error($sformatf("code beat %h/%h with no subtree in flight", m_axis_code_tdata, m_axis_code_tkeep));
       return;
@@ -932,6 +1060,8 @@
   always @(posedge clk) begin
     int unsigned value;
 
+    track_freeze();
+
     // Judge no output before the power-on reset has acted
     if (rst_n === 1'b1)
       sink_judging = 1'b1;
@@ -939,8 +1069,17 @@
       check_code_beat();
 
     // Count the cycles in which a beat waits at the port
-    if (sink_judging && m_axis_code_tvalid === 1'b1 && m_axis_code_tready === 1'b0)
-      tally_code_stalls++;
+    if (sink_judging && m_axis_code_tvalid === 1'b1 && m_axis_code_tready === 1'b0) begin
+      if (freeze_seen)
+        frozen_code_stalls++;
+      else
+        tally_code_stalls++;
+    end
+    port_events[int'(cycle % 64)] = {m_axis_code_tvalid === 1'b1 && m_axis_code_tready === 1'b1
+                                       && m_axis_code_tlast === 1'b1,
+                                     m_axis_code_tvalid === 1'b1 && m_axis_code_tready === 1'b1,
+                                     m_axis_code_tvalid === 1'b1 && m_axis_code_tready === 1'b0};
+    port_event_cycle[int'(cycle % 64)] = cycle;
 
     // Drop the packets in flight once the core reset has acted
     if (rst_n === 1'b1) begin
@@ -956,6 +1095,10 @@
         tally_code_bytes = 0;
         tally_packets = 0;
         tally_code_stalls = 0;
+        frozen_code_bytes = 0;
+        frozen_packets = 0;
+        frozen_code_stalls = 0;
+        counter_slip = '{0, 0, 0, 0};
       end
     end
 
@@ -980,6 +1123,7 @@
         end
       end
       TREADY_HELD: m_axis_code_tready <= !sink_stalled;
+      TREADY_PLANNED: m_axis_code_tready <= planned_tready();
       default: m_axis_code_tready <= !m_axis_code_tready;
     endcase
   end
@@ -1128,7 +1272,7 @@
     wait_status(IDLE, IDLE, 400, {what, ": IDLE"});
     if (errors_known)
       read_check(STATUS_ADDRESS, {21'h0, errors, 8'h0}, ERRORS, OKAY, {what, ": error bits"});
-    read_check(NODE_BYTES_ADDRESS, 32'(tally_node_bytes), '1, OKAY, {what, ": NODE_BYTES"});
+    read_check(NODE_BYTES_ADDRESS, 32'(tally_node_bytes - frozen_node_bytes), '1, OKAY, {what, ": NODE_BYTES"});
     read_check(CODE_BYTES_ADDRESS, 32'(tally_code_bytes), '1, OKAY, {what, ": CODE_BYTES"});
     read_check(CODE_PACKETS_ADDRESS, 32'(tally_packets), '1, OKAY, {what, ": CODE_PACKETS"});
     read_check(CODE_STALLS_ADDRESS, 32'(tally_code_stalls), '1, OKAY, {what, ": CODE_STALLS"});
@@ -2158,6 +2302,421 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Counter freeze
+
+  // Beats that beat_to_port waits for
+  localparam int PORT_ANY = 0;
+  localparam int PORT_LAST = 1;
+  localparam int PORT_BEFORE_LAST = 2;
+  localparam int PORT_FINAL = 3;
+
+  // Time for the coder to fill the output behind a held beat
+  localparam int FILL_CYCLES = 3000;
+
+  // axil_clk cycles without a write before a timed one, because the slave may take a
+  // cycle to become ready again after a B handshake
+  localparam int IDLE_BEFORE_WRITE = 6;
+
+  // PORT_LAST is a TLAST beat with another packet behind it, PORT_BEFORE_LAST the beat
+  // before a TLAST beat, and PORT_FINAL the TLAST beat of the last packet in flight
+  function automatic bit port_holds(input int wanted);
+    int remaining;
+    if (m_axis_code_tvalid !== 1'b1 || expected_packets.size() == 0)
+      return 1'b0;
+    remaining = code_length(expected_packets[0]) - code_offset - $countones(m_axis_code_tkeep);
+    case (wanted)
+      PORT_LAST: return m_axis_code_tlast === 1'b1 && expected_packets.size() > 1;
+      PORT_BEFORE_LAST: return m_axis_code_tlast === 1'b0 && remaining > 0 && remaining <= 8;
+      PORT_FINAL: return m_axis_code_tlast === 1'b1 && expected_packets.size() == 1;
+      default: return 1'b1;
+    endcase
+  endfunction
+
+  // Hold code TREADY low and let the beats through one at a time until the port holds the one wanted
+  task automatic beat_to_port(input int wanted, input string what);
+    longint limit = cycle + 200_000;
+    tready_mode = TREADY_PLANNED;
+    forever begin
+      @(negedge clk);
+      if (port_holds(wanted))
+        return;
+      if (cycle > limit)
+        abort_run($sformatf("%s: the beat wanted never reached the code port", what));
+      if (m_axis_code_tvalid === 1'b1) begin
+        pulse_request = 1'b1;
+        repeat (2) @(posedge clk);
+      end
+    end
+  endtask
+
+  // Wait until every subtree sent is in, then hold the TLAST beat of the last packet at the
+  // port. The node input has then taken every byte, so no node byte can count until more are sent.
+  task automatic hold_final_beat(input string what);
+    longint limit = cycle + 400_000;
+    while (!source_idle()) begin
+      @(posedge clk);
+      if (cycle > limit)
+        abort_run($sformatf("%s: the node source did not finish", what));
+    end
+    beat_to_port(PORT_FINAL, what);
+  endtask
+
+  // Write CTRL with TREADY following the plan, in which bit k is TREADY at edge H + k of the
+  // write's later handshake, so bits 1 and 2 are the edges F - 1 and F. AW or W can be held
+  // back by some axil_clk cycles.
+  task automatic freeze_write(input logic [31:0] value, input logic [15:0] plan, input int aw_delay, input int w_delay,
+                              input string what);
+    plan_ready = plan;
+    plan_armed = 1'b1;
+    next_aw_delay = aw_delay;
+    next_w_delay = w_delay;
+    write_check(CTRL_ADDRESS, value, 4'hF, OKAY, what);
+    progress($sformatf("%s: handshakes at edges %0d and %0d, FREEZE %0d from edge %0d", what, write_first_edge,
+                       write_edge, value[1], write_edge + 2));
+    if ((aw_delay != w_delay) != (write_edge != write_first_edge))
+      report_error($sformatf("%s: the AW and W handshakes came at edges %0d and %0d, against the delays %0d and %0d",
+                             what, write_first_edge, write_edge, aw_delay, w_delay));
+    while (cycle < write_edge + 20)
+      @(posedge clk);
+    if (plan_armed)
+      report_error($sformatf("%s: TREADY did not follow the plan", what));
+    plan_armed = 1'b0;
+  endtask
+
+  // Check the port events at F - 1 and F under a mask against those the test placed there
+  function automatic void check_edge_events(input longint freeze_at, input logic [2:0] placed_previous,
+                                            input logic [2:0] placed_at, input logic [2:0] mask, input string what);
+    logic [2:0] seen_previous = events_at(freeze_at - 1);
+    logic [2:0] seen_at = events_at(freeze_at);
+    if (((seen_previous ^ placed_previous) & mask) !== 3'b000 || ((seen_at ^ placed_at) & mask) !== 3'b000)
+      report_error($sformatf("%s: port events %b at F - 1 and %b at F, placed %b and %b, so the edge is not pinned",
+                             what, seen_previous, seen_at, placed_previous, placed_at));
+  endfunction
+
+  // Counters in the order of their addresses
+  localparam int NODE_BYTES = 0;
+  localparam int CODE_BYTES = 1;
+  localparam int CODE_PACKETS = 2;
+  localparam int CODE_STALLS = 3;
+
+  function automatic longint counter_tally(input int counter);
+    case (counter)
+      NODE_BYTES: return tally_node_bytes - frozen_node_bytes;
+      CODE_BYTES: return tally_code_bytes;
+      CODE_PACKETS: return tally_packets;
+      default: return tally_code_stalls;
+    endcase
+  endfunction
+
+  // Read a counter that cannot move. A difference is reported once and then carried in
+  // counter_slip, so that each later check judges only its own freeze edge.
+  task automatic counter_check(input int counter, input longint expected, input string what);
+    logic [15:0] address = NODE_BYTES_ADDRESS + 16'(4 * counter);
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          aborted;
+    axil_read(address, data, response, aborted);
+    if (aborted || response !== OKAY) begin
+      report_error($sformatf("%s: read of %h answered %b", what, address, response));
+    end else if (data !== 32'(expected + counter_slip[counter])) begin
+      report_error($sformatf("%s: read of %h gave %0d, expected %0d", what, address, data,
+                             32'(expected + counter_slip[counter])));
+      counter_slip[counter] = longint'(data) - expected;
+    end
+  endtask
+
+  task automatic read_counters(input string what);
+    counter_check(NODE_BYTES, counter_tally(NODE_BYTES), {"NODE_BYTES ", what});
+    counter_check(CODE_BYTES, counter_tally(CODE_BYTES), {"CODE_BYTES ", what});
+    counter_check(CODE_PACKETS, counter_tally(CODE_PACKETS), {"CODE_PACKETS ", what});
+    counter_check(CODE_STALLS, counter_tally(CODE_STALLS), {"CODE_STALLS ", what});
+  endtask
+
+  function automatic void report_lost(input string what);
+    progress($sformatf("%s: %0d node bytes, %0d code bytes, %0d packets and %0d stall cycles frozen so far", what,
+                       frozen_node_bytes, frozen_code_bytes, frozen_packets, frozen_code_stalls));
+  endfunction
+
+  // Read-back, byte strobes, and FREEZE beside ENABLE
+  task automatic freeze_registers();
+    progress("FREEZE read-back and byte strobes");
+    read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL before FREEZE is written");
+    write_check(CTRL_ADDRESS, FREEZE, 4'hF, OKAY, "CTRL write of FREEZE alone");
+    read_check(CTRL_ADDRESS, FREEZE, '1, OKAY, "CTRL read-back of FREEZE alone");
+    read_check(STATUS_ADDRESS, IDLE, RUNNING | IDLE, OKAY, "STATUS with FREEZE alone set");
+    write_check(CTRL_ADDRESS, ~ENABLE, 4'hF, OKAY, "CTRL write of ones except ENABLE");
+    read_check(CTRL_ADDRESS, FREEZE, '1, OKAY, "CTRL bits other than FREEZE after a write of ones except ENABLE");
+    write_check(CTRL_ADDRESS, 32'h0, 4'b1110, OKAY, "CTRL write of 0 without byte 0");
+    read_check(CTRL_ADDRESS, FREEZE, '1, OKAY, "FREEZE after a write of 0 without byte 0");
+    write_check(CTRL_ADDRESS, 32'h0, 4'h0, OKAY, "CTRL write of 0 without strobes");
+    read_check(CTRL_ADDRESS, FREEZE, '1, OKAY, "FREEZE after a write of 0 without strobes");
+    write_check(CTRL_ADDRESS, 32'h0, 4'b0001, OKAY, "CTRL write of 0 with byte 0 alone");
+    read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "FREEZE after a write of 0 with byte 0 alone");
+    write_check(CTRL_ADDRESS, FREEZE, 4'b1110, OKAY, "CTRL write of FREEZE without byte 0");
+    read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "FREEZE after a write of FREEZE without byte 0");
+
+    progress("FREEZE beside ENABLE");
+    write_check(CTRL_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY, "CTRL write of all ones");
+    read_check(CTRL_ADDRESS, ENABLE | FREEZE, '1, OKAY, "CTRL after a write of all ones");
+    wait_status(RUNNING, RUNNING, 50, "start with FREEZE set");
+    write_check(CTRL_ADDRESS, ENABLE, 4'hF, OKAY, "FREEZE cleared with ENABLE kept");
+    read_check(CTRL_ADDRESS, ENABLE, '1, OKAY, "CTRL after FREEZE is cleared while running");
+    read_check(STATUS_ADDRESS, RUNNING, RUNNING, OKAY, "STATUS after FREEZE is cleared while running");
+    write_check(CTRL_ADDRESS, ENABLE | FREEZE, 4'hF, OKAY, "FREEZE set with ENABLE kept");
+    read_check(CTRL_ADDRESS, ENABLE | FREEZE, '1, OKAY, "CTRL after FREEZE is set while running");
+    read_check(STATUS_ADDRESS, RUNNING, RUNNING, OKAY, "STATUS after FREEZE is set while running");
+    write_check(CTRL_ADDRESS, FREEZE, 4'hF, OKAY, "ENABLE cleared with FREEZE kept");
+    wait_status(RUNNING | IDLE, IDLE, 400, "stop with FREEZE kept");
+    read_check(CTRL_ADDRESS, FREEZE, '1, OKAY, "CTRL after ENABLE is cleared with FREEZE kept");
+    write_check(CTRL_ADDRESS, 32'h0, 4'hF, OKAY, "CTRL cleared");
+    read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL after it is cleared");
+  endtask
+
+  // Set or clear FREEZE at the edge that takes the second byte of a subtree's first beat. From
+  // an empty node input the bytes of a beat moved at edge t are taken at t + 3 and t + 4, so
+  // the write's handshake must come at t + 2, and the first byte counts with the old FREEZE.
+  task automatic node_freeze_edge(input int subtree, input bit set);
+    string       what = $sformatf("FREEZE %s at the second node byte", set ? "set" : "cleared");
+    logic [31:0] held = set ? ENABLE : ENABLE | FREEZE;
+    longint      start;
+    longint      lead;
+    longint      transfer;
+    wait_status(RUNNING | IDLE, RUNNING | IDLE, 400, {what, ": running and idle"});
+
+    // Time the handshake with a write of the value that CTRL holds, after the same idle time
+    repeat (IDLE_BEFORE_WRITE) @(posedge axil_clk);
+    start = cycle;
+    write_check(CTRL_ADDRESS, held, 4'hF, OKAY, {what, ": write to time the handshake"});
+    lead = write_edge - start;
+
+    // Present the first beat at t - 1 while the write starts at the next axil_clk edge
+    source_hold = 1'b1;
+    send(subtree, 1);
+    repeat (IDLE_BEFORE_WRITE - 1) @(posedge axil_clk);
+    start = cycle + 2;
+    transfer = start + lead - 2;
+    fork
+      begin
+        @(posedge axil_clk);
+        write_check(CTRL_ADDRESS, held ^ FREEZE, 4'hF, OKAY, what);
+      end
+      begin
+        repeat (lead - 2) @(posedge clk);
+        @(negedge clk);
+        source_hold = 1'b0;
+      end
+    join
+    progress($sformatf("%s: beat at edge %0d, handshake at %0d", what, first_accept_cycle[subtree], write_edge));
+    if (write_edge != start + lead || first_accept_cycle[subtree] != transfer)
+      report_error($sformatf("%s: handshake at edge %0d and first beat at %0d, placed at %0d and %0d", what, write_edge,
+                             first_accept_cycle[subtree], start + lead, transfer));
+    wait_drained(what);
+
+    // Check the count once every byte is taken
+    frozen_node_bytes += set ? node_length(subtree) - 1 : 1;
+    counter_check(NODE_BYTES, counter_tally(NODE_BYTES),
+                  $sformatf("NODE_BYTES with FREEZE %s at the second byte of a beat", set ? "set" : "cleared"));
+  endtask
+
+  // Set and clear FREEZE with code beats, or stalls, placed at F - 1 and F. The node input
+  // takes bytes at unknown edges meanwhile, so NODE_BYTES is not checked until a core reset.
+  task automatic code_freeze_edges(input int first, input int count);
+    progress($sformatf("freeze edges on the code stream: subtrees %0d to %0d", first, first + count - 1));
+    tready_mode = TREADY_PLANNED;
+    send(first, count);
+
+    // Set between the last two beats of a packet, so the TLAST beat moves at F
+    beat_to_port(PORT_BEFORE_LAST, "set between two beats");
+    repeat (FILL_CYCLES) @(posedge clk);
+    freeze_write(ENABLE | FREEZE, 16'h0006, 0, 0, "FREEZE set between two beats");
+    check_edge_events(write_edge + 2, BEAT, LAST_BEAT, 3'b111, "FREEZE set between two beats");
+    counter_check(CODE_BYTES, counter_tally(CODE_BYTES), "CODE_BYTES with FREEZE set between two beats");
+    counter_check(CODE_PACKETS, counter_tally(CODE_PACKETS), "CODE_PACKETS with FREEZE set at a TLAST beat");
+    counter_check(CODE_STALLS, counter_tally(CODE_STALLS), "CODE_STALLS with FREEZE set between two beats");
+
+    // Clear at the same place in another packet
+    beat_to_port(PORT_BEFORE_LAST, "clear between two beats");
+    repeat (FILL_CYCLES) @(posedge clk);
+    freeze_write(ENABLE, 16'h0006, 0, 0, "FREEZE cleared between two beats");
+    check_edge_events(write_edge + 2, BEAT, LAST_BEAT, 3'b111, "FREEZE cleared between two beats");
+    counter_check(CODE_BYTES, counter_tally(CODE_BYTES), "CODE_BYTES with FREEZE cleared between two beats");
+    counter_check(CODE_PACKETS, counter_tally(CODE_PACKETS), "CODE_PACKETS with FREEZE cleared at a TLAST beat");
+    report_lost("freeze edges between two beats");
+
+    // Set with the TLAST beat at F - 1 and the next packet's first beat at F
+    beat_to_port(PORT_LAST, "set after a TLAST beat");
+    repeat (FILL_CYCLES) @(posedge clk);
+    freeze_write(ENABLE | FREEZE, 16'h0006, 0, 0, "FREEZE set after a TLAST beat");
+    check_edge_events(write_edge + 2, LAST_BEAT, BEAT, 3'b011, "FREEZE set after a TLAST beat");
+    counter_check(CODE_PACKETS, counter_tally(CODE_PACKETS), "CODE_PACKETS with FREEZE set after a TLAST beat");
+    counter_check(CODE_BYTES, counter_tally(CODE_BYTES), "CODE_BYTES with FREEZE set after a TLAST beat");
+
+    // Clear in the same way
+    beat_to_port(PORT_LAST, "clear after a TLAST beat");
+    repeat (FILL_CYCLES) @(posedge clk);
+    freeze_write(ENABLE, 16'h0006, 0, 0, "FREEZE cleared after a TLAST beat");
+    check_edge_events(write_edge + 2, LAST_BEAT, BEAT, 3'b011, "FREEZE cleared after a TLAST beat");
+    counter_check(CODE_PACKETS, counter_tally(CODE_PACKETS), "CODE_PACKETS with FREEZE cleared after a TLAST beat");
+    counter_check(CODE_BYTES, counter_tally(CODE_BYTES), "CODE_BYTES with FREEZE cleared after a TLAST beat");
+    report_lost("freeze edges after a TLAST beat");
+
+    // Set in a stall, which lasts over both edges, with W three axil_clk cycles after AW, and
+    // read the count twice while frozen
+    beat_to_port(PORT_ANY, "set in a stall");
+    freeze_write(ENABLE | FREEZE, 16'h0000, 0, 3, "FREEZE set in a stall");
+    check_edge_events(write_edge + 2, STALL, STALL, 3'b111, "FREEZE set in a stall");
+    counter_check(CODE_STALLS, counter_tally(CODE_STALLS), "CODE_STALLS with FREEZE set in a stall");
+    repeat (300) @(posedge clk);
+    counter_check(CODE_STALLS, counter_tally(CODE_STALLS), "CODE_STALLS held while frozen in a stall");
+
+    // Clear in a stall with AW two cycles after W, then end the stalls and let the packets out
+    freeze_write(ENABLE, 16'h0000, 2, 0, "FREEZE cleared in a stall");
+    check_edge_events(write_edge + 2, STALL, STALL, 3'b111, "FREEZE cleared in a stall");
+    tready_mode = TREADY_HIGH;
+    wait_drained("freeze edges on the code stream");
+    wait_status(IDLE, IDLE, 400, "idle after the freeze edges");
+    counter_check(CODE_STALLS, counter_tally(CODE_STALLS), "CODE_STALLS with FREEZE cleared in a stall");
+    counter_check(CODE_BYTES, counter_tally(CODE_BYTES), "CODE_BYTES after the freeze edges");
+    counter_check(CODE_PACKETS, counter_tally(CODE_PACKETS), "CODE_PACKETS after the freeze edges");
+    report_lost("freeze edges on the code stream");
+  endtask
+
+  // Core reset with FREEZE set: CTRL writes in it are refused, and CTRL reads 0 in it and after it
+  task automatic core_reset_frozen();
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          aborted;
+    progress("core reset with FREEZE set");
+    write_check(CTRL_ADDRESS, ENABLE | FREEZE, 4'hF, OKAY, "FREEZE set before the core reset");
+    read_check(CTRL_ADDRESS, ENABLE | FREEZE, '1, OKAY, "CTRL before the core reset with FREEZE set");
+    @(posedge clk);
+    fork
+      core_reset(200);
+      begin
+        repeat (6) @(posedge clk);
+        @(posedge axil_clk);
+        write_check(CTRL_ADDRESS, ENABLE | FREEZE, 4'hF, SLVERR, "CTRL write during the core reset with FREEZE set");
+        read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL read during the core reset with FREEZE set");
+        write_check(CTRL_ADDRESS, FREEZE, 4'hF, SLVERR, "CTRL write of FREEZE alone during the core reset");
+        read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL read after a refused write of FREEZE in the core reset");
+        if (rst_n !== 1'b0)
+          report_error("the CTRL accesses outlasted the core reset, so their responses prove nothing");
+      end
+    join
+
+    // In the first cycle after the reset either response is allowed, and both read 0
+    axil_read(CTRL_ADDRESS, data, response, aborted);
+    if (aborted || data !== 32'h0)
+      report_error($sformatf("CTRL in the first cycle after the core reset with FREEZE set reads %h, response %b", data,
+                             response));
+    repeat (4) @(posedge axil_clk);
+    read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL after the core reset with FREEZE set");
+    wait_status(RUNNING | IDLE | ERRORS, IDLE, 20, "STATUS after the core reset with FREEZE set");
+    check_counters(1'b1, 3'b000, "after the core reset with FREEZE set");
+  endtask
+
+  // Send subtrees without waiting for them
+  task automatic encode_start(input int first, input int count, input string what);
+    progress($sformatf("%s: subtrees %0d to %0d, %0d bytes", what, first, first + count - 1,
+                       subtree_bytes(first, count)));
+    send(first, count);
+  endtask
+
+  // The whole case with FREEZE set over a stretch of subtrees in the middle. Both freeze edges
+  // come while the node input is empty (every subtree sent is in, and the last packet's TLAST
+  // beat waits at the port), so the node bytes lost are exactly those of the subtrees sent in
+  // between. The code events lost are counted at the port.
+  task automatic workload_frozen();
+    int leading = subtrees_within(0, 100);
+    int frozen_count = subtrees_within(leading, 110);
+    int resume = leading + frozen_count;
+    enable_encoder("enable for the workload with a freeze");
+    tready_mode = TREADY_RANDOM;
+    progress_every = 8;
+
+    // Run up to the freeze
+    encode_start(0, leading, "workload before the freeze");
+    hold_final_beat("workload before the freeze");
+    freeze_write(ENABLE | FREEZE, 16'h0000, 0, 0, "FREEZE set in the workload");
+    check_edge_events(write_edge + 2, STALL, STALL, 3'b111, "FREEZE set in the workload");
+    read_counters("when the workload freezes");
+
+    // Run frozen, then clear
+    tready_mode = TREADY_RANDOM;
+    encode_start(leading, frozen_count, "workload while frozen");
+    hold_final_beat("workload while frozen");
+    frozen_node_bytes += subtree_bytes(leading, frozen_count);
+    read_counters("held over the freeze in the workload");
+    freeze_write(ENABLE, 16'h0000, 0, 0, "FREEZE cleared in the workload");
+    check_edge_events(write_edge + 2, STALL, STALL, 3'b111, "FREEZE cleared in the workload");
+
+    // Finish the case and compare with its counts less those frozen
+    tready_mode = TREADY_RANDOM;
+    encode(resume, subtree_count - resume, "workload after the freeze");
+    wait_status(IDLE, IDLE, 400, "idle after the workload with a freeze");
+    report_lost("workload");
+    if (tally_node_bytes != node_count || tally_code_bytes + frozen_code_bytes != code_count
+        || tally_packets + frozen_packets != subtree_count)
+      report_error("the port tallies of the workload with a freeze disagree with expect.memh");
+    counter_check(NODE_BYTES, node_count - frozen_node_bytes,
+                  "NODE_BYTES after the workload, the case's count less the frozen bytes");
+    counter_check(CODE_BYTES, code_count - frozen_code_bytes,
+                  "CODE_BYTES after the workload, the case's count less the frozen bytes");
+    counter_check(CODE_PACKETS, subtree_count - frozen_packets,
+                  "CODE_PACKETS after the workload, the case's count less the frozen packets");
+    counter_check(CODE_STALLS, counter_tally(CODE_STALLS), "CODE_STALLS after the workload with a freeze");
+  endtask
+
+  // AXI reset with FREEZE set in a stall: the stalls count again from its third edge
+  task automatic axil_reset_frozen(input int subtree);
+    longint reset_edge;
+    progress("AXI reset with FREEZE set");
+    encode_start(subtree, 1, "AXI reset with FREEZE set");
+    hold_final_beat("AXI reset with FREEZE set");
+    freeze_write(ENABLE | FREEZE, 16'h0000, 0, 0, "FREEZE set before the AXI reset");
+    counter_check(CODE_STALLS, counter_tally(CODE_STALLS), "CODE_STALLS frozen before the AXI reset");
+    @(posedge axil_clk);
+    reset_edge = cycle + 2 + AXIL_RESET_FREEZE_DELAY;
+    axil_reset(AXIL_RESET_CYCLES);
+    @(posedge axil_clk);
+    check_edge_events(reset_edge, STALL, STALL, 3'b111, "AXI reset with FREEZE set");
+    read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL in the first cycle after an AXI reset with FREEZE set");
+
+    // Let the packet out; the core stops, since the reset cleared ENABLE
+    tready_mode = TREADY_HIGH;
+    wait_drained("AXI reset with FREEZE set");
+    wait_status(RUNNING | IDLE, IDLE, 400, "stop after the AXI reset with FREEZE set");
+    read_counters("after the AXI reset with FREEZE set");
+  endtask
+
+  // Run with the workload case loaded, the encoder stopped and CTRL at 0. The writes that
+  // place a freeze edge need the AXI4-Lite master without random delays.
+  task automatic freeze_checks();
+    progress("counter freeze");
+    axil_shuffle = 1'b0;
+    axil_slow_ready = 1'b0;
+    sparse_stream = 1'b0;
+    freeze_registers();
+    enable_encoder("enable for the freeze checks");
+
+    // NODE_BYTES at the second byte of a beat
+    tready_mode = TREADY_HIGH;
+    node_freeze_edge(0, 1'b1);
+    node_freeze_edge(1, 1'b0);
+    wait_status(IDLE, IDLE, 400, "idle after the node byte edges");
+    read_counters("after the node byte edges");
+    report_lost("node byte edges");
+
+    // The code stream counters, then a core reset, which also makes NODE_BYTES exact again
+    code_freeze_edges(2, 10);
+    core_reset_frozen();
+
+    // The whole case with a freeze in the middle, then an AXI reset
+    workload_frozen();
+    axil_reset_frozen(0);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run selection
 
   initial begin
@@ -2186,7 +2745,10 @@
     case (test)
       "workload": run_workload();
       "backpressure": run_backpressure();
-      "axil_random": run_axil_random();
+      "axil_random": begin
+        run_axil_random();
+        freeze_checks();
+      end
       "latency": run_latency();
       "core_reset": run_reset(CORE);
       "axil_reset": run_reset(AXIL);
@@ -2196,6 +2758,10 @@
       "allsyms": run_case("allsyms", TREADY_RANDOM);
       "node_stream": run_node_stream();
       "corner_cases": run_corner_cases();
+      "freeze": begin
+        bring_up("workload", 1'b0);
+        freeze_checks();
+      end
       default: abort_run({"unknown test ", test});
     endcase
     finish_run();
