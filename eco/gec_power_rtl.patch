--- a/rtl/gec.v
+++ b/rtl/gec.v
@@ -205,6 +205,7 @@
     gec_node_input u_input (
         .clk                (clk),
         .core_rst_n         (core_rst_n),
+        .scan_en            (scan_en),
         .s_axis_node_tdata  (s_axis_node_tdata),
         .s_axis_node_tkeep  (s_axis_node_tkeep),
         .s_axis_node_tlast  (s_axis_node_tlast),
@@ -233,6 +234,7 @@
     gec_node_queue u_nodeq (
         .clk              (clk),
         .core_rst_n       (core_rst_n),
+        .scan_en          (scan_en),
         .byte_valid       (byte_valid),
         .byte_ready       (byte_ready),
         .byte_data        (byte_data),
@@ -261,6 +263,7 @@
     gec_context u_context (
         .clk              (clk),
         .core_rst_n       (core_rst_n),
+        .scan_en          (scan_en),
         .node_valid       (node_valid),
         .node_ready       (node_ready),
         .node_symbol      (node_symbol),
@@ -353,6 +356,7 @@
     gec_code_output u_output (
         .clk                (clk),
         .core_rst_n         (core_rst_n),
+        .scan_en            (scan_en),
         .code_valid         (code_valid),
         .code_ready         (code_ready),
         .code_byte          (code_byte),
--- a/rtl/gec_code_output.v
+++ b/rtl/gec_code_output.v
@@ -3,6 +3,7 @@
 module gec_code_output (
     input  wire        clk,
     input  wire        core_rst_n,
+    input  wire        scan_en,
 
     input  wire        code_valid,
     output wire        code_ready,
@@ -45,12 +46,22 @@
 
     assign code_ready = ~pack_full_q | ~spare_valid_q;
 
+    // Clock the byte lanes only when a code byte is taken
+    wire pack_clk;
+
+    gec_clock_gate u_pack_gate (
+        .clk         (clk),
+        .enable      (take | ~core_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (pack_clk)
+    );
+
     genvar lane;
     generate
         for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
             wire write = take & (pack_lane_q == lane);
 
-            always @(posedge clk) begin
+            always @(posedge pack_clk) begin
                 if (write) begin
                     pack_data_q[8*lane+7:8*lane] <= code_byte;
                 end
@@ -87,12 +98,19 @@
     // and the transfer counts. Everything upstream sees registers alone.
     wire port_free = ~port_valid_q | m_axis_code_tready;
 
-    always @(posedge clk) begin
-        if (push) begin
-            spare_data_q <= pack_data_q;
-            spare_keep_q <= pack_keep_q;
-            spare_last_q <= pack_last_q;
-        end
+    wire spare_clk;
+
+    gec_clock_gate u_spare_gate (
+        .clk         (clk),
+        .enable      (push | ~core_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (spare_clk)
+    );
+
+    always @(posedge spare_clk) begin
+        spare_data_q <= pack_data_q;
+        spare_keep_q <= pack_keep_q;
+        spare_last_q <= pack_last_q;
     end
 
     // Leave TKEEP and TLAST without a reset to keep the TREADY path short.
--- a/rtl/gec_context.v
+++ b/rtl/gec_context.v
@@ -3,6 +3,7 @@
 module gec_context (
     input  wire         clk,
     input  wire         core_rst_n,
+    input  wire         scan_en,
 
     input  wire         node_valid,
     input  wire [7:0]   node_symbol,
@@ -72,9 +73,19 @@
         end
     end
 
+    // Run the symbol chain only while a node enters or is in flight
+    wire symbol_clk;
+
+    gec_clock_gate u_symbol_gate (
+        .clk         (clk),
+        .enable      (node_take | (|stage_valid_q[STAGES-2:0]) | ~core_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (symbol_clk)
+    );
+
     integer stage;
 
-    always @(posedge clk) begin
+    always @(posedge symbol_clk) begin
         stage_symbol_q[0] <= {node_last, node_symbol};
         for (stage = 1; stage < STAGES; stage = stage + 1) begin
             stage_symbol_q[stage] <= stage_symbol_q[stage-1];
@@ -86,14 +97,20 @@
     reg [7:0] grandparent_index_q;
     reg [7:0] sibling_index_q;
     reg [5:0] octdepth_index_q;
+    wire      index_clk;
 
-    always @(posedge clk) begin
-        if (node_take) begin
-            parent_index_q <= node_parent;
-            grandparent_index_q <= node_grandparent;
-            sibling_index_q <= node_sibling;
-            octdepth_index_q <= node_octdepth;
-        end
+    gec_clock_gate u_index_gate (
+        .clk         (clk),
+        .enable      (node_take | ~core_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (index_clk)
+    );
+
+    always @(posedge index_clk) begin
+        parent_index_q <= node_parent;
+        grandparent_index_q <= node_grandparent;
+        sibling_index_q <= node_sibling;
+        octdepth_index_q <= node_octdepth;
     end
 
     // Embedding tables, written from the table bus while the encoder is stopped
@@ -139,16 +156,58 @@
         .rdata (octdepth_rdata)
     );
 
-    // Capture the rows every cycle with no load enable, since only the cycle after a read is used
+    // Capture each row on the cycle after its read, with one gate beside each memory
+    wire        row_load = stage_valid_q[1] | ~core_rst_n;
+    wire        parent_row_clk;
+    wire        grandparent_row_clk;
+    wire        sibling_row_clk;
+    wire        octdepth_row_clk;
     reg [255:0] parent_row_q;
     reg [255:0] grandparent_row_q;
     reg [255:0] sibling_row_q;
     reg [255:0] octdepth_row_q;
 
-    always @(posedge clk) begin
+    gec_clock_gate u_parent_row_gate (
+        .clk         (clk),
+        .enable      (row_load),
+        .test_enable (scan_en),
+        .gated_clk   (parent_row_clk)
+    );
+
+    gec_clock_gate u_grandparent_row_gate (
+        .clk         (clk),
+        .enable      (row_load),
+        .test_enable (scan_en),
+        .gated_clk   (grandparent_row_clk)
+    );
+
+    gec_clock_gate u_sibling_row_gate (
+        .clk         (clk),
+        .enable      (row_load),
+        .test_enable (scan_en),
+        .gated_clk   (sibling_row_clk)
+    );
+
+    gec_clock_gate u_octdepth_row_gate (
+        .clk         (clk),
+        .enable      (row_load),
+        .test_enable (scan_en),
+        .gated_clk   (octdepth_row_clk)
+    );
+
+    always @(posedge parent_row_clk) begin
         parent_row_q <= parent_rdata;
+    end
+
+    always @(posedge grandparent_row_clk) begin
         grandparent_row_q <= grandparent_rdata;
+    end
+
+    always @(posedge sibling_row_clk) begin
         sibling_row_q <= sibling_rdata;
+    end
+
+    always @(posedge octdepth_row_clk) begin
         octdepth_row_q <= octdepth_rdata;
     end
 
@@ -160,6 +219,41 @@
         ctx_shift_q <= run_ctx_shift;
     end
 
+    // Step each element stage only when a node is in it. The requantizer's two
+    // stages share one gate that opens for both cycles of a node.
+    wire pair_first_clk;
+    wire pair_second_clk;
+    wire sum_clk;
+    wire requant_clk;
+
+    gec_clock_gate u_pair_first_gate (
+        .clk         (clk),
+        .enable      (stage_valid_q[2] | ~core_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (pair_first_clk)
+    );
+
+    gec_clock_gate u_pair_second_gate (
+        .clk         (clk),
+        .enable      (stage_valid_q[2] | ~core_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (pair_second_clk)
+    );
+
+    gec_clock_gate u_sum_gate (
+        .clk         (clk),
+        .enable      (stage_valid_q[3] | ~core_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (sum_clk)
+    );
+
+    gec_clock_gate u_requant_gate (
+        .clk         (clk),
+        .enable      (stage_valid_q[4] | stage_valid_q[5] | ~core_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (requant_clk)
+    );
+
     // Add the four rows and requantize each element
     wire [255:0] context_result;
 
@@ -176,16 +270,22 @@
             reg  [9:0] sum_q;
 
             // Add in pairs first, since the four rows come from SRAMs far apart
-            always @(posedge clk) begin
+            always @(posedge pair_first_clk) begin
                 pair_first_q <= {parent_value[7], parent_value} + {grandparent_value[7], grandparent_value};
+            end
+
+            always @(posedge pair_second_clk) begin
                 pair_second_q <= {sibling_value[7], sibling_value} + {octdepth_value[7], octdepth_value};
+            end
+
+            always @(posedge sum_clk) begin
                 sum_q <= {pair_first_q[8], pair_first_q} + {pair_second_q[8], pair_second_q};
             end
 
             gec_requant #(
                 .WIDTH (10)
             ) u_requant (
-                .clk    (clk),
+                .clk    (requant_clk),
                 .enable (1'b1),
                 .value  (sum_q),
                 .shift  (ctx_shift_q),
@@ -201,10 +301,12 @@
 
     gec_fifo #(
         .WIDTH      (256),
-        .DEPTH_BITS (1)
+        .DEPTH_BITS (1),
+        .GATED      (1)
     ) u_context_fifo (
         .clk        (clk),
         .core_rst_n (core_rst_n),
+        .scan_en    (scan_en),
         .push       (result_valid),
         .push_data  (context_result),
         .pop        (ctx_pop),
@@ -219,6 +321,7 @@
     ) u_symbol_queue (
         .clk        (clk),
         .core_rst_n (core_rst_n),
+        .scan_en    (scan_en),
         .push       (result_valid),
         .push_data  (result_symbol),
         .pop        (sym_pop),
--- a/rtl/gec_fifo.v
+++ b/rtl/gec_fifo.v
@@ -2,10 +2,12 @@
 
 module gec_fifo #(
     parameter WIDTH = 8,
-    parameter DEPTH_BITS = 1
+    parameter DEPTH_BITS = 1,
+    parameter GATED = 0
 ) (
     input  wire                  clk,
     input  wire                  core_rst_n,
+    input  wire                  scan_en,
     input  wire                  push,
     input  wire [WIDTH-1:0]      push_data,
     input  wire                  pop,
@@ -16,19 +18,50 @@
 
     localparam DEPTH = 1 << DEPTH_BITS;
 
-    reg [WIDTH-1:0]      entry_q [0:DEPTH-1];
     reg [DEPTH_BITS-1:0] write_pointer_q;
     reg [DEPTH_BITS-1:0] read_pointer_q;
     reg [DEPTH_BITS:0]   count_q;
 
     wire take = pop & valid;
 
-    // Store the pushed word
-    always @(posedge clk) begin
-        if (push) begin
-            entry_q[write_pointer_q] <= push_data;
+    // Store the pushed word, behind a clock gate for each entry when GATED is set
+    wire [WIDTH*DEPTH-1:0] entries;
+
+    genvar slot;
+
+    generate
+        if (GATED != 0) begin : g_gated
+            for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
+                wire            entry_clk;
+                reg [WIDTH-1:0] entry_q;
+
+                gec_clock_gate u_entry_gate (
+                    .clk         (clk),
+                    .enable      ((push & (write_pointer_q == slot)) | ~core_rst_n),
+                    .test_enable (scan_en),
+                    .gated_clk   (entry_clk)
+                );
+
+                always @(posedge entry_clk) begin
+                    entry_q <= push_data;
+                end
+
+                assign entries[WIDTH*slot+WIDTH-1:WIDTH*slot] = entry_q;
+            end
+        end else begin : g_plain
+            reg [WIDTH-1:0] entry_q [0:DEPTH-1];
+
+            always @(posedge clk) begin
+                if (push) begin
+                    entry_q[write_pointer_q] <= push_data;
+                end
+            end
+
+            for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
+                assign entries[WIDTH*slot+WIDTH-1:WIDTH*slot] = entry_q[slot];
+            end
         end
-    end
+    endgenerate
 
     // Advance pointers and count
     always @(posedge clk) begin
@@ -52,7 +85,7 @@
     end
 
     assign valid = (count_q != {(DEPTH_BITS+1){1'b0}});
-    assign data = entry_q[read_pointer_q];
+    assign data = entries[WIDTH*read_pointer_q +: WIDTH];
     assign count = count_q;
 
 endmodule
--- a/rtl/gec_mac_array.v
+++ b/rtl/gec_mac_array.v
@@ -115,12 +115,18 @@
     );
 
     // Copy the context
+    wire        context_clk;
     reg [255:0] context_q;
 
-    always @(posedge clk) begin
-        if (context_load) begin
-            context_q <= ctx_data;
-        end
+    gec_clock_gate u_context_gate (
+        .clk         (clk),
+        .enable      (context_load | ~core_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (context_clk)
+    );
+
+    always @(posedge context_clk) begin
+        context_q <= ctx_data;
     end
 
     // Hidden requantization and buffers
@@ -130,6 +136,7 @@
     gec_mac_hidden u_hidden (
         .clk          (clk),
         .core_rst_n   (core_rst_n),
+        .scan_en      (scan_en),
         .shift        (run_hidden_shift),
         .drain_valid  (drain_hidden),
         .drain_index  (drain_index),
--- a/rtl/gec_mac_hidden.v
+++ b/rtl/gec_mac_hidden.v
@@ -3,6 +3,7 @@
 module gec_mac_hidden (
     input  wire        clk,
     input  wire        core_rst_n,
+    input  wire        scan_en,
     input  wire [4:0]  shift,
     input  wire        drain_valid,
     input  wire [4:0]  drain_index,
@@ -24,8 +25,8 @@
     reg        scaled_valid_q;
     reg [4:0]  scaled_index_q;
     reg        scaled_buffer_q;
-    reg [223:0] buffer0_q;
-    reg [223:0] buffer1_q;
+    wire [223:0] buffer0;
+    wire [223:0] buffer1;
 
     wire [7:0] scaled;
 
@@ -36,8 +37,18 @@
         shift_q <= shift;
     end
 
+    // Clock the rectifier, requantizer and stage tags while a drained sum is in them
+    wire stage_clk;
+
+    gec_clock_gate u_stage_gate (
+        .clk         (clk),
+        .enable      (drain_valid | rectified_valid_q | rounded_valid_q | ~core_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (stage_clk)
+    );
+
     // Rectify the drained sum
-    always @(posedge clk) begin
+    always @(posedge stage_clk) begin
         if (drain_valid) begin
             if (sum[31]) begin
                 rectified_q <= 31'd0;
@@ -53,14 +64,14 @@
     gec_requant #(
         .WIDTH (32)
     ) u_requant (
-        .clk    (clk),
+        .clk    (stage_clk),
         .enable (rectified_valid_q | rounded_valid_q),
         .value  ({1'b0, rectified_q}),
         .shift  (shift_q),
         .result (scaled)
     );
 
-    always @(posedge clk) begin
+    always @(posedge stage_clk) begin
         if (rectified_valid_q) begin
             rounded_index_q <= rectified_index_q;
             rounded_buffer_q <= rectified_buffer_q;
@@ -84,24 +95,54 @@
         end
     end
 
-    // Write one element into the buffer being filled. Elements are never
-    // negative after the rectifier, so the sign bit is not stored.
+    // Write one element into the buffer being filled, each quarter of a
+    // buffer behind its own gate. Elements are never negative after the
+    // rectifier, so the sign bit is not stored.
+    genvar quarter;
     genvar e;
     generate
-        for (e = 0; e < 32; e = e + 1) begin : g_element
-            always @(posedge clk) begin
-                if (scaled_valid_q && scaled_index_q == e && !scaled_buffer_q) begin
-                    buffer0_q[7*e+6:7*e] <= scaled[6:0];
+        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
+            wire       quarter_write = scaled_valid_q & (scaled_index_q[4:3] == quarter);
+            wire       buffer0_clk;
+            wire       buffer1_clk;
+            reg [55:0] buffer0_q;
+            reg [55:0] buffer1_q;
+
+            gec_clock_gate u_buffer0_gate (
+                .clk         (clk),
+                .enable      ((quarter_write & !scaled_buffer_q) | ~core_rst_n),
+                .test_enable (scan_en),
+                .gated_clk   (buffer0_clk)
+            );
+
+            gec_clock_gate u_buffer1_gate (
+                .clk         (clk),
+                .enable      ((quarter_write & scaled_buffer_q) | ~core_rst_n),
+                .test_enable (scan_en),
+                .gated_clk   (buffer1_clk)
+            );
+
+            for (e = 0; e < 8; e = e + 1) begin : g_element
+                always @(posedge buffer0_clk) begin
+                    if (scaled_valid_q && scaled_index_q == 8*quarter+e && !scaled_buffer_q) begin
+                        buffer0_q[7*e+6:7*e] <= scaled[6:0];
+                    end
                 end
-                if (scaled_valid_q && scaled_index_q == e && scaled_buffer_q) begin
-                    buffer1_q[7*e+6:7*e] <= scaled[6:0];
+
+                always @(posedge buffer1_clk) begin
+                    if (scaled_valid_q && scaled_index_q == 8*quarter+e && scaled_buffer_q) begin
+                        buffer1_q[7*e+6:7*e] <= scaled[6:0];
+                    end
                 end
             end
+
+            assign buffer0[56*quarter+55:56*quarter] = buffer0_q;
+            assign buffer1[56*quarter+55:56*quarter] = buffer1_q;
         end
     endgenerate
 
     // Read the buffer in use
-    wire [223:0] read_row = read_buffer ? buffer1_q : buffer0_q;
+    wire [223:0] read_row = read_buffer ? buffer1 : buffer0;
 
     assign element = {1'b0, read_row[7*read_index +: 7]};
     assign busy = rectified_valid_q | rounded_valid_q | scaled_valid_q;
--- a/rtl/gec_node_input.v
+++ b/rtl/gec_node_input.v
@@ -3,6 +3,7 @@
 module gec_node_input (
     input  wire        clk,
     input  wire        core_rst_n,
+    input  wire        scan_en,
 
     input  wire [31:0] s_axis_node_tdata,
     input  wire [3:0]  s_axis_node_tkeep,
@@ -48,10 +49,12 @@
 
     gec_fifo #(
         .WIDTH      (37),
-        .DEPTH_BITS (1)
+        .DEPTH_BITS (1),
+        .GATED      (1)
     ) u_beat_buffer (
         .clk        (clk),
         .core_rst_n (core_rst_n),
+        .scan_en    (scan_en),
         .push       (port_beat),
         .push_data  ({port_last_q, port_keep_q, port_data_q}),
         .pop        (buffer_pop),
@@ -139,7 +142,16 @@
         end
     end
 
-    always @(posedge clk) begin
+    wire beat_clk;
+
+    gec_clock_gate u_beat_gate (
+        .clk         (clk),
+        .enable      (buffer_pop | byte_enter | ~core_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (beat_clk)
+    );
+
+    always @(posedge beat_clk) begin
         if (buffer_pop) begin
             beat_last_q <= buffer_data[36];
             beat_keep_q <= buffer_data[35:32];
@@ -149,6 +161,16 @@
         end
     end
 
+    // Clock the hold and output bytes only when a byte enters or moves
+    wire byte_clk;
+
+    gec_clock_gate u_byte_gate (
+        .clk         (clk),
+        .enable      (byte_enter | mark_last | hold_move | ~core_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (byte_clk)
+    );
+
     // Fill the hold register
     always @(posedge clk) begin
         if (!core_rst_n) begin
@@ -160,7 +182,7 @@
         end
     end
 
-    always @(posedge clk) begin
+    always @(posedge byte_clk) begin
         if (byte_enter) begin
             hold_data_q <= lane_byte;
             hold_last_q <= lane_last;
@@ -180,7 +202,7 @@
         end
     end
 
-    always @(posedge clk) begin
+    always @(posedge byte_clk) begin
         if (hold_move) begin
             out_data_q <= hold_data_q;
             out_last_q <= hold_last_q;
--- a/rtl/gec_node_queue.v
+++ b/rtl/gec_node_queue.v
@@ -3,6 +3,7 @@
 module gec_node_queue (
     input  wire       clk,
     input  wire       core_rst_n,
+    input  wire       scan_en,
 
     input  wire       byte_valid,
     input  wire [7:0] byte_data,
@@ -115,11 +116,18 @@
     );
 
     // Capture both lists' read data and choose later, so no logic follows the macro outputs
-    always @(posedge clk) begin
-        if (state_wait) begin
-            read0_q <= list0_rdata[22:0];
-            read1_q <= list1_rdata[22:0];
-        end
+    wire read_clk;
+
+    gec_clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (state_wait | ~core_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (read_clk)
+    );
+
+    always @(posedge read_clk) begin
+        read0_q <= list0_rdata[22:0];
+        read1_q <= list1_rdata[22:0];
     end
 
     // Select the entry of the byte
@@ -175,8 +183,18 @@
         end
     end
 
+    // Clock the byte, its kind and the previous byte on the steps that load them
+    wire byte_clk;
+
+    gec_clock_gate u_byte_gate (
+        .clk         (clk),
+        .enable      (byte_take | state_read | state_finish | ~core_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (byte_clk)
+    );
+
     // Take the byte
-    always @(posedge clk) begin
+    always @(posedge byte_clk) begin
         if (byte_take) begin
             symbol_q <= byte_data;
             symbol_last_q <= byte_last;
@@ -184,7 +202,7 @@
     end
 
     // Record the byte's kind and whether it ends its level
-    always @(posedge clk) begin
+    always @(posedge byte_clk) begin
         if (state_read) begin
             kind_entry_q <= read_entry;
             kind_root_q <= at_root_q;
@@ -220,11 +238,18 @@
         end
     end
 
-    always @(posedge clk) begin
-        if (child_pending) begin
-            write_addr_q <= next_count_q[LIST_BITS-1:0];
-            write_data_q <= {symbol_q, entry_parent, child_octant, child_depth, first_q};
-        end
+    wire write_clk;
+
+    gec_clock_gate u_write_gate (
+        .clk         (clk),
+        .enable      (child_pending | ~core_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (write_clk)
+    );
+
+    always @(posedge write_clk) begin
+        write_addr_q <= next_count_q[LIST_BITS-1:0];
+        write_data_q <= {symbol_q, entry_parent, child_octant, child_depth, first_q};
     end
 
     // Update the level and subtree state after the byte
@@ -261,7 +286,7 @@
         end
     end
 
-    always @(posedge clk) begin
+    always @(posedge byte_clk) begin
         if (state_finish) begin
             previous_byte_q <= symbol_q;
         end
@@ -278,15 +303,22 @@
         end
     end
 
-    always @(posedge clk) begin
-        if (emit) begin
-            node_symbol_q <= symbol_q;
-            node_last_q <= symbol_last_q;
-            node_parent_q <= entry_parent;
-            node_grandparent_q <= entry_grandparent;
-            node_sibling_q <= (kind_zero_q | entry_first_child) ? 8'd0 : previous_byte_q;
-            node_octdepth_q <= {entry_depth, entry_octant};
-        end
+    wire node_clk;
+
+    gec_clock_gate u_node_gate (
+        .clk         (clk),
+        .enable      (emit | ~core_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (node_clk)
+    );
+
+    always @(posedge node_clk) begin
+        node_symbol_q <= symbol_q;
+        node_last_q <= symbol_last_q;
+        node_parent_q <= entry_parent;
+        node_grandparent_q <= entry_grandparent;
+        node_sibling_q <= (kind_zero_q | entry_first_child) ? 8'd0 : previous_byte_q;
+        node_octdepth_q <= {entry_depth, entry_octant};
     end
 
     assign node_valid = node_valid_q;
--- a/rtl/gec_prob.v
+++ b/rtl/gec_prob.v
@@ -45,11 +45,15 @@
     reg [1:0]  in_pass_q;
     reg [4:0]  in_index_q;
 
+    // Hold the operands between logits, so that the hidden sums draining past
+    // on the same wires do not toggle the adders and frequency tables
     always @(posedge clk) begin
-        in_lo_q <= logit_lo;
-        in_hi_q <= logit_hi;
-        in_pass_q <= logit_pass;
-        in_index_q <= logit_index;
+        if (logit_valid) begin
+            in_lo_q <= logit_lo;
+            in_hi_q <= logit_hi;
+            in_pass_q <= logit_pass;
+            in_index_q <= logit_index;
+        end
     end
 
     always @(posedge clk) begin
