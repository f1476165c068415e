--- a/rtl/gec.v
+++ b/rtl/gec.v
@@ -62,6 +62,7 @@
 
     // Configuration and status
     wire         cfg_enable;
+    wire         cfg_freeze;
     wire [4:0]   cfg_ctx_shift;
     wire [4:0]   cfg_hidden_shift;
     wire [4:0]   cfg_logit_shift;
@@ -111,6 +112,7 @@
         .code_packets         (code_packets),
         .code_stalls          (code_stalls),
         .cfg_enable           (cfg_enable),
+        .cfg_freeze           (cfg_freeze),
         .cfg_ctx_shift        (cfg_ctx_shift),
         .cfg_hidden_shift     (cfg_hidden_shift),
         .cfg_logit_shift      (cfg_logit_shift),
@@ -152,6 +154,7 @@
         .core_rst_n           (core_rst_n),
         .axil_rst_n           (axil_rst_n),
         .cfg_enable           (cfg_enable),
+        .cfg_freeze           (cfg_freeze),
         .cfg_ctx_shift        (cfg_ctx_shift),
         .cfg_hidden_shift     (cfg_hidden_shift),
         .cfg_logit_shift      (cfg_logit_shift),
--- a/rtl/gec_axil_regs.v
+++ b/rtl/gec_axil_regs.v
@@ -32,6 +32,7 @@
     input  wire [31:0]  code_stalls,
 
     output wire         cfg_enable,
+    output wire         cfg_freeze,
     output wire [4:0]   cfg_ctx_shift,
     output wire [4:0]   cfg_hidden_shift,
     output wire [4:0]   cfg_logit_shift,
@@ -197,6 +198,7 @@
 
     // Accept or refuse the write
     reg  cfg_enable_q;
+    reg  cfg_freeze_q;
     reg  waiting_q;
 
     wire table_open = core_rst_n & ~cfg_enable_q & ~core_running & core_idle;
@@ -315,13 +317,15 @@
     wire ctrl_load = write_exec & write_ctrl & write_strb[0];
     wire shifts_load = write_exec & write_shifts;
 
-    // Hold ENABLE at 0 while the core is in reset, so a core reset alone
-    // leaves the encoder disabled.
+    // Hold ENABLE and FREEZE at 0 while the core is in reset, so a core reset
+    // alone leaves the encoder disabled and the counters free.
     always @(posedge axil_clk) begin
         if (!axil_rst_n || !core_rst_n) begin
             cfg_enable_q <= 1'b0;
+            cfg_freeze_q <= 1'b0;
         end else if (ctrl_load) begin
             cfg_enable_q <= write_data[0];
+            cfg_freeze_q <= write_data[1];
         end
     end
 
@@ -362,7 +366,7 @@
                     read_okay = 1'b1;
                 end
                 INDEX_CTRL: begin
-                    read_data = {31'd0, cfg_enable_q & core_rst_n};
+                    read_data = {30'd0, cfg_freeze_q & core_rst_n, cfg_enable_q & core_rst_n};
                     read_okay = 1'b1;
                 end
                 INDEX_STATUS: begin
@@ -445,6 +449,7 @@
     assign s_axil_rdata = rdata_q;
 
     assign cfg_enable = cfg_enable_q;
+    assign cfg_freeze = cfg_freeze_q;
     assign cfg_ctx_shift = ctx_shift_q;
     assign cfg_hidden_shift = hidden_shift_q;
     assign cfg_logit_shift = logit_shift_q;
--- a/rtl/gec_core_ctrl.v
+++ b/rtl/gec_core_ctrl.v
@@ -6,6 +6,7 @@
     input  wire         axil_rst_n,
 
     input  wire         cfg_enable,
+    input  wire         cfg_freeze,
     input  wire [4:0]   cfg_ctx_shift,
     input  wire [4:0]   cfg_hidden_shift,
     input  wire [4:0]   cfg_logit_shift,
@@ -193,7 +194,8 @@
 
     // Count bytes, packets and stalls
     // The counts are registered here first, because their sources sit at the
-    // block's edges, far from the counters.
+    // block's edges, far from the counters. FREEZE drops the events at this
+    // register, so that the counters hold from the cycle after it changes.
     reg [2:0]  node_byte_count_q;
     reg [3:0]  code_bytes_pulse_q;
     reg        code_packet_pulse_q;
@@ -214,10 +216,10 @@
             code_packets_q <= 32'd0;
             code_stalls_q <= 32'd0;
         end else begin
-            node_byte_count_q <= node_byte_count;
-            code_bytes_pulse_q <= code_bytes_pulse;
-            code_packet_pulse_q <= code_packet_pulse;
-            code_stall_pulse_q <= code_stall_pulse;
+            node_byte_count_q <= cfg_freeze ? 3'd0 : node_byte_count;
+            code_bytes_pulse_q <= cfg_freeze ? 4'd0 : code_bytes_pulse;
+            code_packet_pulse_q <= code_packet_pulse & ~cfg_freeze;
+            code_stall_pulse_q <= code_stall_pulse & ~cfg_freeze;
             node_bytes_q <= node_bytes_q + {29'd0, node_byte_count_q};
             code_bytes_q <= code_bytes_q + {28'd0, code_bytes_pulse_q};
             code_packets_q <= code_packets_q + {31'd0, code_packet_pulse_q};
