// Core control

module gec_core_ctrl (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         axil_rst_n,

    input  wire         cfg_enable,
    input  wire         cfg_freeze,
    input  wire [4:0]   cfg_ctx_shift,
    input  wire [4:0]   cfg_hidden_shift,
    input  wire [4:0]   cfg_logit_shift,
    input  wire [3:0]   cfg_bias_shift,

    input  wire         commit_toggle,
    input  wire [3:0]   commit_table,
    input  wire [7:0]   commit_row,
    input  wire [255:0] commit_data,
    output wire         commit_ack_toggle,

    input  wire         err_clear_toggle,
    input  wire [2:0]   err_clear_mask,
    output wire         err_clear_ack_toggle,

    input  wire [2:0]   err_pulse,
    input  wire [2:0]   node_byte_count,
    input  wire [3:0]   code_bytes_pulse,
    input  wire         code_packet_pulse,
    input  wire         code_stall_pulse,

    input  wire         input_idle,
    input  wire         nodeq_idle,
    input  wire         ctx_idle,
    input  wire         mac_idle,
    input  wire         coder_idle,
    input  wire         out_idle,
    input  wire         subtree_open,

    output wire         accept_new,
    output wire [4:0]   run_ctx_shift,
    output wire [4:0]   run_hidden_shift,
    output wire [4:0]   run_logit_shift,
    output wire [3:0]   run_bias_shift,

    output wire [8:0]   tbl_we,
    output wire [7:0]   tbl_addr,
    output wire [255:0] tbl_wdata,

    output wire         core_running,
    output wire         core_idle,
    output wire [2:0]   err_sticky,
    output wire [31:0]  node_bytes,
    output wire [31:0]  code_bytes,
    output wire [31:0]  code_packets,
    output wire [31:0]  code_stalls
);

    localparam [1:0] STATE_STOPPED  = 2'd0;
    localparam [1:0] STATE_RUNNING  = 2'd1;
    localparam [1:0] STATE_STOPPING = 2'd2;

    // Combine idle and enable levels
    wire idle_now = input_idle & nodeq_idle & ctx_idle & mac_idle & coder_idle & out_idle & ~subtree_open;
    wire enable_now = cfg_enable & axil_rst_n;

    // Step the start and stop states
    reg  [1:0] state_q;
    reg  [1:0] state_next;
    wire       start = (state_q == STATE_STOPPED) & enable_now & idle_now;

    always @(*) begin
        state_next = state_q;
        case (state_q)
            STATE_STOPPED: begin
                if (start) begin
                    state_next = STATE_RUNNING;
                end
            end
            STATE_RUNNING: begin
                if (!enable_now) begin
                    state_next = STATE_STOPPING;
                end
            end
            STATE_STOPPING: begin
                if (idle_now) begin
                    state_next = STATE_STOPPED;
                end
            end
            default: begin
                state_next = STATE_STOPPED;
            end
        endcase
    end

    reg accept_new_q;
    reg core_running_q;
    reg core_idle_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            state_q <= STATE_STOPPED;
            accept_new_q <= 1'b0;
            core_running_q <= 1'b0;
        end else begin
            state_q <= state_next;
            accept_new_q <= (state_next == STATE_RUNNING);
            core_running_q <= (state_next != STATE_STOPPED);
        end
    end

    // Follow the idle level during reset as well. The AXI side can take a
    // table write on the first edge after the core reset ends, before this
    // block has left reset.
    always @(posedge clk) begin
        core_idle_q <= idle_now;
    end

    // Copy the configuration at start
    reg [4:0] run_ctx_shift_q;
    reg [4:0] run_hidden_shift_q;
    reg [4:0] run_logit_shift_q;
    reg [3:0] run_bias_shift_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            run_ctx_shift_q <= 5'd0;
            run_hidden_shift_q <= 5'd0;
            run_logit_shift_q <= 5'd0;
            run_bias_shift_q <= 4'd0;
        end else if (start) begin
            run_ctx_shift_q <= cfg_ctx_shift;
            run_hidden_shift_q <= cfg_hidden_shift;
            run_logit_shift_q <= cfg_logit_shift;
            run_bias_shift_q <= cfg_bias_shift;
        end
    end

    // Delay the handshake reset
    // Clear the acknowledges one cycle after the core reset is first seen.
    // The AXI side then always sees a finished handshake before the clear,
    // and never takes a cleared acknowledge for a finished request.
    reg ack_rst_n_q;

    always @(posedge clk) begin
        ack_rst_n_q <= core_rst_n;
    end

    wire handshake_live = core_rst_n & axil_rst_n & ack_rst_n_q;

    // Write a committed row
    reg        commit_ack_q;
    reg  [8:0] tbl_we_q;
    wire       commit_pending = (commit_toggle != commit_ack_q) & handshake_live;
    wire [8:0] commit_select = 9'd1 << commit_table;

    always @(posedge clk) begin
        if (!ack_rst_n_q || !axil_rst_n) begin
            commit_ack_q <= 1'b0;
        end else if (commit_pending) begin
            commit_ack_q <= commit_toggle;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            tbl_we_q <= 9'd0;
        end else begin
            tbl_we_q <= commit_pending ? commit_select : 9'd0;
        end
    end

    // Keep the sticky errors
    // An error that arrives in the cycle of a clear is kept, so none is lost.
    reg        err_clear_ack_q;
    reg  [2:0] err_sticky_q;
    wire       clear_pending = (err_clear_toggle != err_clear_ack_q) & handshake_live;
    wire [2:0] clear_bits = err_clear_mask & {3{clear_pending}};

    always @(posedge clk) begin
        if (!ack_rst_n_q || !axil_rst_n) begin
            err_clear_ack_q <= 1'b0;
        end else if (clear_pending) begin
            err_clear_ack_q <= err_clear_toggle;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            err_sticky_q <= 3'd0;
        end else begin
            err_sticky_q <= (err_sticky_q & ~clear_bits) | err_pulse;
        end
    end

    // Count bytes, packets and stalls
    // The counts are registered here first, because their sources sit at the
    // block's edges, far from the counters. FREEZE drops the events at this
    // register, so that the counters hold from the cycle after it changes.
    reg [2:0]  node_byte_count_q;
    reg [3:0]  code_bytes_pulse_q;
    reg        code_packet_pulse_q;
    reg        code_stall_pulse_q;
    reg [31:0] node_bytes_q;
    reg [31:0] code_bytes_q;
    reg [31:0] code_packets_q;
    reg [31:0] code_stalls_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            node_byte_count_q <= 3'd0;
            code_bytes_pulse_q <= 4'd0;
            code_packet_pulse_q <= 1'b0;
            code_stall_pulse_q <= 1'b0;
            node_bytes_q <= 32'd0;
            code_bytes_q <= 32'd0;
            code_packets_q <= 32'd0;
            code_stalls_q <= 32'd0;
        end else begin
            node_byte_count_q <= cfg_freeze ? 3'd0 : node_byte_count;
            code_bytes_pulse_q <= cfg_freeze ? 4'd0 : code_bytes_pulse;
            code_packet_pulse_q <= code_packet_pulse & ~cfg_freeze;
            code_stall_pulse_q <= code_stall_pulse & ~cfg_freeze;
            node_bytes_q <= node_bytes_q + {29'd0, node_byte_count_q};
            code_bytes_q <= code_bytes_q + {28'd0, code_bytes_pulse_q};
            code_packets_q <= code_packets_q + {31'd0, code_packet_pulse_q};
            code_stalls_q <= code_stalls_q + {31'd0, code_stall_pulse_q};
        end
    end

    // Drive the outputs
    assign accept_new = accept_new_q;
    assign run_ctx_shift = run_ctx_shift_q;
    assign run_hidden_shift = run_hidden_shift_q;
    assign run_logit_shift = run_logit_shift_q;
    assign run_bias_shift = run_bias_shift_q;

    // Take address and data straight from the commit registers, which are
    // held from the request until after the acknowledge.
    assign tbl_we = tbl_we_q;
    assign tbl_addr = commit_row;
    assign tbl_wdata = commit_data;

    assign commit_ack_toggle = commit_ack_q;
    assign err_clear_ack_toggle = err_clear_ack_q;

    assign core_running = core_running_q;
    assign core_idle = core_idle_q;
    assign err_sticky = err_sticky_q;
    assign node_bytes = node_bytes_q;
    assign code_bytes = code_bytes_q;
    assign code_packets = code_packets_q;
    assign code_stalls = code_stalls_q;

endmodule
