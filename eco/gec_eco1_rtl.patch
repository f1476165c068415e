--- a/rtl/gec.v
+++ b/rtl/gec.v
@@ -80,6 +80,7 @@
     wire [31:0]  node_bytes;
     wire [31:0]  code_bytes;
     wire [31:0]  code_packets;
+    wire [31:0]  code_stalls;
 
     gec_axil_regs u_regs (
         .axil_clk             (axil_clk),
@@ -108,6 +109,7 @@
         .node_bytes           (node_bytes),
         .code_bytes           (code_bytes),
         .code_packets         (code_packets),
+        .code_stalls          (code_stalls),
         .cfg_enable           (cfg_enable),
         .cfg_ctx_shift        (cfg_ctx_shift),
         .cfg_hidden_shift     (cfg_hidden_shift),
@@ -136,6 +138,7 @@
     wire         node_byte_pulse;
     wire [3:0]   code_bytes_pulse;
     wire         code_packet_pulse;
+    wire         code_stall_pulse;
     wire         subtree_open;
     wire         input_idle;
     wire         nodeq_idle;
@@ -165,6 +168,7 @@
         .node_byte_count      ({2'b00, node_byte_pulse}),
         .code_bytes_pulse     (code_bytes_pulse),
         .code_packet_pulse    (code_packet_pulse),
+        .code_stall_pulse     (code_stall_pulse),
         .subtree_open         (subtree_open),
         .input_idle           (input_idle),
         .nodeq_idle           (nodeq_idle),
@@ -185,7 +189,8 @@
         .err_sticky           (err_sticky),
         .node_bytes           (node_bytes),
         .code_bytes           (code_bytes),
-        .code_packets         (code_packets)
+        .code_packets         (code_packets),
+        .code_stalls          (code_stalls)
     );
 
     // Node stream
@@ -356,6 +361,7 @@
         .m_axis_code_tready (m_axis_code_tready),
         .code_bytes_pulse   (code_bytes_pulse),
         .code_packet_pulse  (code_packet_pulse),
+        .code_stall_pulse   (code_stall_pulse),
         .out_idle           (out_idle)
     );
 
--- a/rtl/gec_axil_regs.v
+++ b/rtl/gec_axil_regs.v
@@ -29,6 +29,7 @@
     input  wire [31:0]  node_bytes,
     input  wire [31:0]  code_bytes,
     input  wire [31:0]  code_packets,
+    input  wire [31:0]  code_stalls,
 
     output wire         cfg_enable,
     output wire [4:0]   cfg_ctx_shift,
@@ -58,6 +59,7 @@
     localparam [2:0] INDEX_NODE_BYTES   = 3'd4;
     localparam [2:0] INDEX_CODE_BYTES   = 3'd5;
     localparam [2:0] INDEX_CODE_PACKETS = 3'd6;
+    localparam [2:0] INDEX_CODE_STALLS  = 3'd7;
 
     // Capture the port inputs
     // The valid and payload inputs go into registers with no logic in front,
@@ -146,7 +148,7 @@
     wire       write_ctrl = write_register_page & (write_addr[4:2] == INDEX_CTRL);
     wire       write_status = write_register_page & (write_addr[4:2] == INDEX_STATUS);
     wire       write_shifts = write_register_page & (write_addr[4:2] == INDEX_SHIFTS);
-    wire       write_read_only = write_register_page & ((write_addr[4:2] == INDEX_ID) | (write_addr[4:2] == INDEX_NODE_BYTES) | (write_addr[4:2] == INDEX_CODE_BYTES) | (write_addr[4:2] == INDEX_CODE_PACKETS));
+    wire       write_read_only = write_register_page & ((write_addr[4:2] == INDEX_ID) | (write_addr[4:2] == INDEX_NODE_BYTES) | (write_addr[4:2] == INDEX_CODE_BYTES) | (write_addr[4:2] == INDEX_CODE_PACKETS) | (write_addr[4:2] == INDEX_CODE_STALLS));
 
     // Decode the table windows
     reg       table_hit;
@@ -383,8 +385,9 @@
                     read_data = code_packets;
                     read_okay = core_rst_n;
                 end
-                default: begin
-                    read_okay = 1'b0;
+                INDEX_CODE_STALLS: begin
+                    read_data = code_stalls;
+                    read_okay = core_rst_n;
                 end
             endcase
         end
--- a/rtl/gec_code_output.v
+++ b/rtl/gec_code_output.v
@@ -17,6 +17,7 @@
 
     output wire [3:0]  code_bytes_pulse,
     output wire        code_packet_pulse,
+    output wire        code_stall_pulse,
     output wire        out_idle
 );
 
@@ -122,7 +123,7 @@
     assign m_axis_code_tlast = port_last_q;
     assign m_axis_code_tvalid = port_valid_q;
 
-    // Count transferred bytes and packets
+    // Count transferred bytes, packets and stalls
     wire [3:0] port_bytes = port_keep_q[7] ? 4'd8 :
                             port_keep_q[6] ? 4'd7 :
                             port_keep_q[5] ? 4'd6 :
@@ -146,8 +147,20 @@
         end
     end
 
+    // Register the stall on its own, so that TREADY gains one flop's load
+    reg stall_pulse_q;
+
+    always @(posedge clk) begin
+        if (!core_rst_n) begin
+            stall_pulse_q <= 1'b0;
+        end else begin
+            stall_pulse_q <= port_valid_q & ~m_axis_code_tready;
+        end
+    end
+
     assign code_bytes_pulse = bytes_pulse_q;
     assign code_packet_pulse = packet_pulse_q;
+    assign code_stall_pulse = stall_pulse_q;
     assign out_idle = ~port_valid_q & ~spare_valid_q & ~pack_full_q & ~(|pack_keep_q) & ~(|bytes_pulse_q);
 
 endmodule
--- a/rtl/gec_core_ctrl.v
+++ b/rtl/gec_core_ctrl.v
@@ -25,6 +25,7 @@
     input  wire [2:0]   node_byte_count,
     input  wire [3:0]   code_bytes_pulse,
     input  wire         code_packet_pulse,
+    input  wire         code_stall_pulse,
 
     input  wire         input_idle,
     input  wire         nodeq_idle,
@@ -49,7 +50,8 @@
     output wire [2:0]   err_sticky,
     output wire [31:0]  node_bytes,
     output wire [31:0]  code_bytes,
-    output wire [31:0]  code_packets
+    output wire [31:0]  code_packets,
+    output wire [31:0]  code_stalls
 );
 
     localparam [1:0] STATE_STOPPED  = 2'd0;
@@ -189,31 +191,37 @@
         end
     end
 
-    // Count bytes and packets
+    // Count bytes, packets and stalls
     // The counts are registered here first, because their sources sit at the
     // block's edges, far from the counters.
     reg [2:0]  node_byte_count_q;
     reg [3:0]  code_bytes_pulse_q;
     reg        code_packet_pulse_q;
+    reg        code_stall_pulse_q;
     reg [31:0] node_bytes_q;
     reg [31:0] code_bytes_q;
     reg [31:0] code_packets_q;
+    reg [31:0] code_stalls_q;
 
     always @(posedge clk) begin
         if (!core_rst_n) begin
             node_byte_count_q <= 3'd0;
             code_bytes_pulse_q <= 4'd0;
             code_packet_pulse_q <= 1'b0;
+            code_stall_pulse_q <= 1'b0;
             node_bytes_q <= 32'd0;
             code_bytes_q <= 32'd0;
             code_packets_q <= 32'd0;
+            code_stalls_q <= 32'd0;
         end else begin
             node_byte_count_q <= node_byte_count;
             code_bytes_pulse_q <= code_bytes_pulse;
             code_packet_pulse_q <= code_packet_pulse;
+            code_stall_pulse_q <= code_stall_pulse;
             node_bytes_q <= node_bytes_q + {29'd0, node_byte_count_q};
             code_bytes_q <= code_bytes_q + {28'd0, code_bytes_pulse_q};
             code_packets_q <= code_packets_q + {31'd0, code_packet_pulse_q};
+            code_stalls_q <= code_stalls_q + {31'd0, code_stall_pulse_q};
         end
     end
 
@@ -239,5 +247,6 @@
     assign node_bytes = node_bytes_q;
     assign code_bytes = code_bytes_q;
     assign code_packets = code_packets_q;
+    assign code_stalls = code_stalls_q;
 
 endmodule
