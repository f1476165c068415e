// AXI4-Lite register block

module gec_axil_regs (
    input  wire         axil_clk,
    input  wire         axil_rst_n,
    input  wire         core_rst_n,

    input  wire [15:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [15:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,

    input  wire         core_running,
    input  wire         core_idle,
    input  wire [2:0]   err_sticky,
    input  wire [31:0]  node_bytes,
    input  wire [31:0]  code_bytes,
    input  wire [31:0]  code_packets,
    input  wire [31:0]  code_stalls,

    output wire         cfg_enable,
    output wire         cfg_freeze,
    output wire [4:0]   cfg_ctx_shift,
    output wire [4:0]   cfg_hidden_shift,
    output wire [4:0]   cfg_logit_shift,
    output wire [3:0]   cfg_bias_shift,

    output wire         commit_toggle,
    output wire [3:0]   commit_table,
    output wire [7:0]   commit_row,
    output wire [255:0] commit_data,
    input  wire         commit_ack_toggle,

    output wire         err_clear_toggle,
    output wire [2:0]   err_clear_mask,
    input  wire         err_clear_ack_toggle
);

    localparam [31:0] DEVICE_ID   = 32'h47454301;
    localparam [1:0]  RESP_OKAY   = 2'b00;
    localparam [1:0]  RESP_SLVERR = 2'b10;

    localparam [2:0] INDEX_ID           = 3'd0;
    localparam [2:0] INDEX_CTRL         = 3'd1;
    localparam [2:0] INDEX_STATUS       = 3'd2;
    localparam [2:0] INDEX_SHIFTS       = 3'd3;
    localparam [2:0] INDEX_NODE_BYTES   = 3'd4;
    localparam [2:0] INDEX_CODE_BYTES   = 3'd5;
    localparam [2:0] INDEX_CODE_PACKETS = 3'd6;
    localparam [2:0] INDEX_CODE_STALLS  = 3'd7;

    // Capture the port inputs
    // The valid and payload inputs go into registers with no logic in front,
    // so a handshake is known one cycle after it happens. Each ready is
    // therefore high for one cycle at a time and low for at least the next.
    reg        aw_valid_in_q;
    reg [15:0] aw_addr_in_q;
    reg        w_valid_in_q;
    reg [31:0] w_data_in_q;
    reg [3:0]  w_strb_in_q;
    reg        ar_valid_in_q;
    reg [15:0] ar_addr_in_q;

    always @(posedge axil_clk) begin
        aw_valid_in_q <= s_axil_awvalid;
        aw_addr_in_q <= s_axil_awaddr;
        w_valid_in_q <= s_axil_wvalid;
        w_data_in_q <= s_axil_wdata;
        w_strb_in_q <= s_axil_wstrb;
        ar_valid_in_q <= s_axil_arvalid;
        ar_addr_in_q <= s_axil_araddr;
    end

    // Note which cycles offered a ready
    reg awready_q;
    reg wready_q;
    reg arready_q;
    reg aw_window_q;
    reg w_window_q;
    reg ar_window_q;

    wire aw_transfer = aw_valid_in_q & aw_window_q;
    wire w_transfer = w_valid_in_q & w_window_q;
    wire ar_transfer = ar_valid_in_q & ar_window_q;

    always @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            aw_window_q <= 1'b0;
            w_window_q <= 1'b0;
            ar_window_q <= 1'b0;
        end else begin
            aw_window_q <= awready_q;
            w_window_q <= wready_q;
            ar_window_q <= arready_q;
        end
    end

    // Hold write address and data
    reg        aw_full_q;
    reg [15:0] aw_addr_q;
    reg        w_full_q;
    reg [31:0] w_data_q;
    reg [3:0]  w_strb_q;

    wire        write_exec = (aw_full_q | aw_transfer) & (w_full_q | w_transfer);
    wire [15:0] write_addr = aw_full_q ? aw_addr_q : aw_addr_in_q;
    wire [31:0] write_data = w_full_q ? w_data_q : w_data_in_q;
    wire [3:0]  write_strb = w_full_q ? w_strb_q : w_strb_in_q;

    always @(posedge axil_clk) begin
        if (aw_transfer) begin
            aw_addr_q <= aw_addr_in_q;
        end
        if (w_transfer) begin
            w_data_q <= w_data_in_q;
            w_strb_q <= w_strb_in_q;
        end
    end

    always @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            aw_full_q <= 1'b0;
            w_full_q <= 1'b0;
        end else if (write_exec) begin
            aw_full_q <= 1'b0;
            w_full_q <= 1'b0;
        end else begin
            aw_full_q <= aw_full_q | aw_transfer;
            w_full_q <= w_full_q | w_transfer;
        end
    end

    // Decode the register page
    // Address bits 1:0 are ignored, as every access is a whole word.
    wire       write_register_page = (write_addr[15:5] == 11'd0);
    wire       write_ctrl = write_register_page & (write_addr[4:2] == INDEX_CTRL);
    wire       write_status = write_register_page & (write_addr[4:2] == INDEX_STATUS);
    wire       write_shifts = write_register_page & (write_addr[4:2] == INDEX_SHIFTS);
    wire       write_read_only = write_register_page & ((write_addr[4:2] == INDEX_ID) | (write_addr[4:2] == INDEX_NODE_BYTES) | (write_addr[4:2] == INDEX_CODE_BYTES) | (write_addr[4:2] == INDEX_CODE_PACKETS) | (write_addr[4:2] == INDEX_CODE_STALLS));

    // Decode the table windows
    reg       table_hit;
    reg [3:0] table_select;
    reg [7:0] table_row;
    reg [2:0] table_word;
    reg       table_last;

    always @(*) begin
        table_hit = 1'b1;
        table_select = 4'd0;
        table_row = write_addr[12:5];
        table_word = write_addr[4:2];
        table_last = (write_addr[4:2] == 3'd7);
        casez (write_addr[15:10])
            6'b001???: begin
                table_select = 4'd0;
            end
            6'b010???: begin
                table_select = 4'd1;
            end
            6'b011???: begin
                table_select = 4'd2;
            end
            6'b10000?: begin
                table_select = 4'd3;
                table_row = {2'b00, write_addr[10:5]};
            end
            6'b100100: begin
                table_select = 4'd4;
                table_row = write_addr[9:2];
                table_word = 3'd0;
                table_last = 1'b1;
            end
            6'b11????: begin
                table_select = 4'd5 + {2'b00, write_addr[5:4]};
                table_row = write_addr[13:6];
                table_word = {1'b0, write_addr[3:2]};
                table_last = (write_addr[3:2] == 2'd3);
            end
            default: begin
                table_hit = 1'b0;
            end
        endcase
    end

    // Accept or refuse the write
    reg  cfg_enable_q;
    reg  cfg_freeze_q;
    reg  waiting_q;

    wire table_open = core_rst_n & ~cfg_enable_q & ~core_running & core_idle;
    wire table_write = write_exec & table_hit & table_open;
    wire table_commit = table_write & table_last;
    wire status_clear = write_exec & write_status & core_rst_n;
    wire write_immediate = write_exec & ~table_commit & ~status_clear;
    // Writes to read-only registers complete with OKAY and change nothing
    wire write_okay = (write_ctrl & core_rst_n) | write_shifts | write_read_only | table_write;

    // Write the staging register
    reg  [255:0] staging_q;
    wire [7:0]   word_select = 8'd1 << table_word;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin : g_staging
            wire byte_write = table_write & word_select[byte_index / 4] & write_strb[byte_index % 4];

            always @(posedge axil_clk) begin
                if (byte_write) begin
                    staging_q[8 * byte_index +: 8] <= write_data[8 * (byte_index % 4) +: 8];
                end
            end
        end
    endgenerate

    // Request a row commit or an error clear
    reg       commit_toggle_q;
    reg [3:0] commit_table_q;
    reg [7:0] commit_row_q;
    reg       err_clear_toggle_q;
    reg [2:0] err_clear_mask_q;

    always @(posedge axil_clk) begin
        if (!axil_rst_n || !core_rst_n) begin
            commit_toggle_q <= 1'b0;
            err_clear_toggle_q <= 1'b0;
        end else begin
            if (table_commit) begin
                commit_toggle_q <= ~commit_toggle_q;
            end
            if (status_clear) begin
                err_clear_toggle_q <= ~err_clear_toggle_q;
            end
        end
    end

    always @(posedge axil_clk) begin
        if (table_commit) begin
            commit_table_q <= table_select;
            commit_row_q <= table_row;
        end
        if (status_clear) begin
            err_clear_mask_q <= write_data[10:8] & {3{write_strb[1]}};
        end
    end

    // Wait for the core
    // Check the acknowledge before the core reset. The core can write the row
    // on the edge at which its reset starts, and the response is then OKAY.
    wire handshake_done = (commit_toggle_q == commit_ack_toggle) & (err_clear_toggle_q == err_clear_ack_toggle);
    wire wait_end = waiting_q & (handshake_done | ~core_rst_n);

    always @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            waiting_q <= 1'b0;
        end else if (table_commit | status_clear) begin
            waiting_q <= 1'b1;
        end else if (wait_end) begin
            waiting_q <= 1'b0;
        end
    end

    // Drive the write response
    reg       bvalid_q;
    reg [1:0] bresp_q;

    always @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            bvalid_q <= 1'b0;
        end else if (write_immediate | wait_end) begin
            bvalid_q <= 1'b1;
        end else if (s_axil_bready) begin
            bvalid_q <= 1'b0;
        end
    end

    always @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            bresp_q <= RESP_OKAY;
        end else if (write_immediate) begin
            bresp_q <= write_okay ? RESP_OKAY : RESP_SLVERR;
        end else if (wait_end) begin
            bresp_q <= handshake_done ? RESP_OKAY : RESP_SLVERR;
        end
    end

    // Offer the write channels
    always @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            awready_q <= 1'b0;
            wready_q <= 1'b0;
        end else begin
            awready_q <= ~awready_q & ~aw_full_q & ~aw_transfer & ~waiting_q & ~bvalid_q;
            wready_q <= ~wready_q & ~w_full_q & ~w_transfer & ~waiting_q & ~bvalid_q;
        end
    end

    // Load CTRL and SHIFTS
    reg [4:0] ctx_shift_q;
    reg [4:0] hidden_shift_q;
    reg [4:0] logit_shift_q;
    reg [3:0] bias_shift_q;

    wire ctrl_load = write_exec & write_ctrl & write_strb[0];
    wire shifts_load = write_exec & write_shifts;

    // Hold ENABLE and FREEZE at 0 while the core is in reset, so a core reset
    // alone leaves the encoder disabled and the counters free.
    always @(posedge axil_clk) begin
        if (!axil_rst_n || !core_rst_n) begin
            cfg_enable_q <= 1'b0;
            cfg_freeze_q <= 1'b0;
        end else if (ctrl_load) begin
            cfg_enable_q <= write_data[0];
            cfg_freeze_q <= write_data[1];
        end
    end

    always @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            ctx_shift_q <= 5'd0;
            hidden_shift_q <= 5'd0;
            logit_shift_q <= 5'd0;
            bias_shift_q <= 4'd0;
        end else if (shifts_load) begin
            if (write_strb[0]) begin
                ctx_shift_q <= write_data[4:0];
            end
            if (write_strb[1]) begin
                hidden_shift_q <= write_data[12:8];
            end
            if (write_strb[2]) begin
                logit_shift_q <= write_data[20:16];
            end
            if (write_strb[3]) begin
                bias_shift_q <= write_data[27:24];
            end
        end
    end

    // Select the read data
    wire       read_register_page = (ar_addr_in_q[15:5] == 11'd0);
    reg [31:0] read_data;
    reg        read_okay;

    always @(*) begin
        read_data = 32'd0;
        read_okay = 1'b0;
        if (read_register_page) begin
            case (ar_addr_in_q[4:2])
                INDEX_ID: begin
                    read_data = DEVICE_ID;
                    read_okay = 1'b1;
                end
                INDEX_CTRL: begin
                    read_data = {30'd0, cfg_freeze_q & core_rst_n, cfg_enable_q & core_rst_n};
                    read_okay = 1'b1;
                end
                INDEX_STATUS: begin
                    read_data = {21'd0, err_sticky, 6'd0, core_idle, core_running};
                    read_okay = core_rst_n;
                end
                INDEX_SHIFTS: begin
                    read_data = {4'd0, bias_shift_q, 3'd0, logit_shift_q, 3'd0, hidden_shift_q, 3'd0, ctx_shift_q};
                    read_okay = 1'b1;
                end
                INDEX_NODE_BYTES: begin
                    read_data = node_bytes;
                    read_okay = core_rst_n;
                end
                INDEX_CODE_BYTES: begin
                    read_data = code_bytes;
                    read_okay = core_rst_n;
                end
                INDEX_CODE_PACKETS: begin
                    read_data = code_packets;
                    read_okay = core_rst_n;
                end
                INDEX_CODE_STALLS: begin
                    read_data = code_stalls;
                    read_okay = core_rst_n;
                end
            endcase
        end
        if (!read_okay) begin
            read_data = 32'd0;
        end
    end

    // Drive the read response
    reg        rvalid_q;
    reg [1:0]  rresp_q;
    reg [31:0] rdata_q;

    always @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            rvalid_q <= 1'b0;
        end else if (ar_transfer) begin
            rvalid_q <= 1'b1;
        end else if (s_axil_rready) begin
            rvalid_q <= 1'b0;
        end
    end

    always @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            rresp_q <= RESP_OKAY;
        end else if (ar_transfer) begin
            rresp_q <= read_okay ? RESP_OKAY : RESP_SLVERR;
        end
    end

    always @(posedge axil_clk) begin
        if (ar_transfer) begin
            rdata_q <= read_data;
        end
    end

    // Offer the read channel
    always @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            arready_q <= 1'b0;
        end else begin
            arready_q <= ~arready_q & ~ar_transfer & ~rvalid_q;
        end
    end

    // Drive the outputs
    assign s_axil_awready = awready_q;
    assign s_axil_wready = wready_q;
    assign s_axil_bvalid = bvalid_q;
    assign s_axil_bresp = bresp_q;
    assign s_axil_arready = arready_q;
    assign s_axil_rvalid = rvalid_q;
    assign s_axil_rresp = rresp_q;
    assign s_axil_rdata = rdata_q;

    assign cfg_enable = cfg_enable_q;
    assign cfg_freeze = cfg_freeze_q;
    assign cfg_ctx_shift = ctx_shift_q;
    assign cfg_hidden_shift = hidden_shift_q;
    assign cfg_logit_shift = logit_shift_q;
    assign cfg_bias_shift = bias_shift_q;

    assign commit_toggle = commit_toggle_q;
    assign commit_table = commit_table_q;
    assign commit_row = commit_row_q;
    assign commit_data = staging_q;

    assign err_clear_toggle = err_clear_toggle_q;
    assign err_clear_mask = err_clear_mask_q;

endmodule
