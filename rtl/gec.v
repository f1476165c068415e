// Octree geometry entropy encoder

module gec (
    input  wire        clk,
    input  wire        axil_clk,
    input  wire        rst_n,

    input  wire [31:0] s_axis_node_tdata,
    input  wire [3:0]  s_axis_node_tkeep,
    input  wire        s_axis_node_tlast,
    input  wire        s_axis_node_tvalid,
    output wire        s_axis_node_tready,

    output wire [63:0] m_axis_code_tdata,
    output wire [7:0]  m_axis_code_tkeep,
    output wire        m_axis_code_tlast,
    output wire        m_axis_code_tvalid,
    input  wire        m_axis_code_tready,

    input  wire        s_axil_aresetn,
    input  wire [15:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [15:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,

    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // Registered resets
    wire core_rst_n;
    wire axil_rst_n;

    gec_reset_pipe u_core_reset (
        .clk        (clk),
        .reset_in_n (rst_n),
        .reset_n    (core_rst_n)
    );

    gec_reset_pipe u_axil_reset (
        .clk        (axil_clk),
        .reset_in_n (s_axil_aresetn),
        .reset_n    (axil_rst_n)
    );

    // Chains are stitched after placement
    assign scan_out = 16'd0;

    // Configuration and status
    wire         cfg_enable;
    wire         cfg_freeze;
    wire [4:0]   cfg_ctx_shift;
    wire [4:0]   cfg_hidden_shift;
    wire [4:0]   cfg_logit_shift;
    wire [3:0]   cfg_bias_shift;
    wire         commit_toggle;
    wire [3:0]   commit_table;
    wire [7:0]   commit_row;
    wire [255:0] commit_data;
    wire         commit_ack_toggle;
    wire         err_clear_toggle;
    wire [2:0]   err_clear_mask;
    wire         err_clear_ack_toggle;
    wire         core_running;
    wire         core_idle;
    wire [2:0]   err_sticky;
    wire [31:0]  node_bytes;
    wire [31:0]  code_bytes;
    wire [31:0]  code_packets;
    wire [31:0]  code_stalls;

    gec_axil_regs u_regs (
        .axil_clk             (axil_clk),
        .axil_rst_n           (axil_rst_n),
        .core_rst_n           (core_rst_n),
        .s_axil_awaddr        (s_axil_awaddr),
        .s_axil_awvalid       (s_axil_awvalid),
        .s_axil_awready       (s_axil_awready),
        .s_axil_wdata         (s_axil_wdata),
        .s_axil_wstrb         (s_axil_wstrb),
        .s_axil_wvalid        (s_axil_wvalid),
        .s_axil_wready        (s_axil_wready),
        .s_axil_bresp         (s_axil_bresp),
        .s_axil_bvalid        (s_axil_bvalid),
        .s_axil_bready        (s_axil_bready),
        .s_axil_araddr        (s_axil_araddr),
        .s_axil_arvalid       (s_axil_arvalid),
        .s_axil_arready       (s_axil_arready),
        .s_axil_rdata         (s_axil_rdata),
        .s_axil_rresp         (s_axil_rresp),
        .s_axil_rvalid        (s_axil_rvalid),
        .s_axil_rready        (s_axil_rready),
        .core_running         (core_running),
        .core_idle            (core_idle),
        .err_sticky           (err_sticky),
        .node_bytes           (node_bytes),
        .code_bytes           (code_bytes),
        .code_packets         (code_packets),
        .code_stalls          (code_stalls),
        .cfg_enable           (cfg_enable),
        .cfg_freeze           (cfg_freeze),
        .cfg_ctx_shift        (cfg_ctx_shift),
        .cfg_hidden_shift     (cfg_hidden_shift),
        .cfg_logit_shift      (cfg_logit_shift),
        .cfg_bias_shift       (cfg_bias_shift),
        .commit_toggle        (commit_toggle),
        .commit_table         (commit_table),
        .commit_row           (commit_row),
        .commit_data          (commit_data),
        .commit_ack_toggle    (commit_ack_toggle),
        .err_clear_toggle     (err_clear_toggle),
        .err_clear_mask       (err_clear_mask),
        .err_clear_ack_toggle (err_clear_ack_toggle)
    );

    // Core control and table write bus
    wire         accept_new;
    wire [4:0]   run_ctx_shift;
    wire [4:0]   run_hidden_shift;
    wire [4:0]   run_logit_shift;
    wire [3:0]   run_bias_shift;
    wire [8:0]   tbl_we;
    wire [7:0]   tbl_addr;
    wire [255:0] tbl_wdata;
    wire [2:0]   err_pulse;
    wire         node_byte_pulse;
    wire [3:0]   code_bytes_pulse;
    wire         code_packet_pulse;
    wire         code_stall_pulse;
    wire         subtree_open;
    wire         input_idle;
    wire         nodeq_idle;
    wire         ctx_idle;
    wire         mac_idle;
    wire         coder_idle;
    wire         out_idle;

    gec_core_ctrl u_ctrl (
        .clk                  (clk),
        .core_rst_n           (core_rst_n),
        .axil_rst_n           (axil_rst_n),
        .cfg_enable           (cfg_enable),
        .cfg_freeze           (cfg_freeze),
        .cfg_ctx_shift        (cfg_ctx_shift),
        .cfg_hidden_shift     (cfg_hidden_shift),
        .cfg_logit_shift      (cfg_logit_shift),
        .cfg_bias_shift       (cfg_bias_shift),
        .commit_toggle        (commit_toggle),
        .commit_table         (commit_table),
        .commit_row           (commit_row),
        .commit_data          (commit_data),
        .commit_ack_toggle    (commit_ack_toggle),
        .err_clear_toggle     (err_clear_toggle),
        .err_clear_mask       (err_clear_mask),
        .err_clear_ack_toggle (err_clear_ack_toggle),
        .err_pulse            (err_pulse),
        .node_byte_count      ({2'b00, node_byte_pulse}),
        .code_bytes_pulse     (code_bytes_pulse),
        .code_packet_pulse    (code_packet_pulse),
        .code_stall_pulse     (code_stall_pulse),
        .subtree_open         (subtree_open),
        .input_idle           (input_idle),
        .nodeq_idle           (nodeq_idle),
        .ctx_idle             (ctx_idle),
        .mac_idle             (mac_idle),
        .coder_idle           (coder_idle),
        .out_idle             (out_idle),
        .accept_new           (accept_new),
        .run_ctx_shift        (run_ctx_shift),
        .run_hidden_shift     (run_hidden_shift),
        .run_logit_shift      (run_logit_shift),
        .run_bias_shift       (run_bias_shift),
        .tbl_we               (tbl_we),
        .tbl_addr             (tbl_addr),
        .tbl_wdata            (tbl_wdata),
        .core_running         (core_running),
        .core_idle            (core_idle),
        .err_sticky           (err_sticky),
        .node_bytes           (node_bytes),
        .code_bytes           (code_bytes),
        .code_packets         (code_packets),
        .code_stalls          (code_stalls)
    );

    // Node stream
    wire       byte_valid;
    wire       byte_ready;
    wire [7:0] byte_data;
    wire       byte_last;

    gec_node_input u_input (
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .scan_en            (scan_en),
        .s_axis_node_tdata  (s_axis_node_tdata),
        .s_axis_node_tkeep  (s_axis_node_tkeep),
        .s_axis_node_tlast  (s_axis_node_tlast),
        .s_axis_node_tvalid (s_axis_node_tvalid),
        .s_axis_node_tready (s_axis_node_tready),
        .accept_new         (accept_new),
        .subtree_open       (subtree_open),
        .byte_valid         (byte_valid),
        .byte_ready         (byte_ready),
        .byte_data          (byte_data),
        .byte_last          (byte_last),
        .node_byte_pulse    (node_byte_pulse),
        .input_idle         (input_idle)
    );

    // Node queue
    wire       node_valid;
    wire       node_ready;
    wire [7:0] node_symbol;
    wire       node_last;
    wire [7:0] node_parent;
    wire [7:0] node_grandparent;
    wire [7:0] node_sibling;
    wire [5:0] node_octdepth;

    gec_node_queue u_nodeq (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .byte_valid       (byte_valid),
        .byte_ready       (byte_ready),
        .byte_data        (byte_data),
        .byte_last        (byte_last),
        .node_valid       (node_valid),
        .node_ready       (node_ready),
        .node_symbol      (node_symbol),
        .node_last        (node_last),
        .node_parent      (node_parent),
        .node_grandparent (node_grandparent),
        .node_sibling     (node_sibling),
        .node_octdepth    (node_octdepth),
        .err_pulse        (err_pulse),
        .nodeq_idle       (nodeq_idle)
    );

    // Context unit
    wire         ctx_valid;
    wire         ctx_pop;
    wire [255:0] ctx_data;
    wire         sym_valid;
    wire         sym_pop;
    wire [7:0]   sym_value;
    wire         sym_last;

    gec_context u_context (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .node_valid       (node_valid),
        .node_ready       (node_ready),
        .node_symbol      (node_symbol),
        .node_last        (node_last),
        .node_parent      (node_parent),
        .node_grandparent (node_grandparent),
        .node_sibling     (node_sibling),
        .node_octdepth    (node_octdepth),
        .run_ctx_shift    (run_ctx_shift),
        .tbl_we           (tbl_we[3:0]),
        .tbl_addr         (tbl_addr),
        .tbl_wdata        (tbl_wdata),
        .ctx_valid        (ctx_valid),
        .ctx_pop          (ctx_pop),
        .ctx_data         (ctx_data),
        .sym_valid        (sym_valid),
        .sym_pop          (sym_pop),
        .sym_value        (sym_value),
        .sym_last         (sym_last),
        .ctx_idle         (ctx_idle)
    );

    // MAC array
    wire        coder_credit;
    wire        sym_start;
    wire        logit_soon;
    wire        logit_valid;
    wire [31:0] logit_lo;
    wire [31:0] logit_hi;
    wire [1:0]  logit_pass;
    wire [4:0]  logit_index;

    // Code queue accesses to weight SRAMs 2 and 3
    wire        queue_request;
    wire        queue_write;
    wire        queue_sram;
    wire [7:0]  queue_row;
    wire [73:0] queue_wdata;
    wire        queue_access;
    wire        queue_rdata_valid;
    wire [73:0] queue_rdata;

    gec_mac_array u_mac (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .ctx_valid        (ctx_valid),
        .ctx_pop          (ctx_pop),
        .ctx_data         (ctx_data),
        .run_hidden_shift (run_hidden_shift),
        .tbl_we           (tbl_we[8:5]),
        .tbl_addr         (tbl_addr),
        .tbl_wdata        (tbl_wdata[127:0]),
        .coder_credit     (coder_credit),
        .queue_request    (queue_request),
        .queue_write      (queue_write),
        .queue_sram       (queue_sram),
        .queue_row        (queue_row),
        .queue_wdata      (queue_wdata),
        .queue_access     (queue_access),
        .queue_rdata_valid (queue_rdata_valid),
        .queue_rdata      (queue_rdata),
        .sym_start        (sym_start),
        .logit_soon       (logit_soon),
        .logit_valid      (logit_valid),
        .logit_lo         (logit_lo),
        .logit_hi         (logit_hi),
        .logit_pass       (logit_pass),
        .logit_index      (logit_index),
        .mac_idle         (mac_idle)
    );

    // Probability unit and range coder
    wire        run_valid;
    wire        run_ready;
    wire [7:0]  run_head;
    wire        run_carry;
    wire [17:0] run_count;
    wire        run_last;

    gec_coder_path u_coder (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .logit_soon      (logit_soon),
        .logit_valid     (logit_valid),
        .logit_lo        (logit_lo),
        .logit_hi        (logit_hi),
        .logit_pass      (logit_pass),
        .logit_index     (logit_index),
        .sym_start       (sym_start),
        .coder_credit    (coder_credit),
        .sym_valid       (sym_valid),
        .sym_value       (sym_value),
        .sym_last        (sym_last),
        .sym_pop         (sym_pop),
        .run_logit_shift (run_logit_shift),
        .run_bias_shift  (run_bias_shift),
        .tbl_we          (tbl_we[4]),
        .tbl_addr        (tbl_addr),
        .tbl_wdata       (tbl_wdata[31:0]),
        .run_valid       (run_valid),
        .run_ready       (run_ready),
        .run_head        (run_head),
        .run_carry       (run_carry),
        .run_count       (run_count),
        .run_last        (run_last),
        .coder_idle      (coder_idle)
    );

    // Code stream
    gec_code_output u_output (
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .scan_en            (scan_en),
        .run_valid          (run_valid),
        .run_ready          (run_ready),
        .run_head           (run_head),
        .run_carry          (run_carry),
        .run_count          (run_count),
        .run_last           (run_last),
        .queue_request      (queue_request),
        .queue_write        (queue_write),
        .queue_sram         (queue_sram),
        .queue_row          (queue_row),
        .queue_wdata        (queue_wdata),
        .queue_access       (queue_access),
        .queue_rdata_valid  (queue_rdata_valid),
        .queue_rdata        (queue_rdata),
        .m_axis_code_tdata  (m_axis_code_tdata),
        .m_axis_code_tkeep  (m_axis_code_tkeep),
        .m_axis_code_tlast  (m_axis_code_tlast),
        .m_axis_code_tvalid (m_axis_code_tvalid),
        .m_axis_code_tready (m_axis_code_tready),
        .code_bytes_pulse   (code_bytes_pulse),
        .code_packet_pulse  (code_packet_pulse),
        .code_stall_pulse   (code_stall_pulse),
        .out_idle           (out_idle)
    );

endmodule
