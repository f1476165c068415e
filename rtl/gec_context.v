// Context unit

module gec_context (
    input  wire         clk,
    input  wire         core_rst_n,

    input  wire         node_valid,
    input  wire [7:0]   node_symbol,
    input  wire         node_last,
    input  wire [7:0]   node_parent,
    input  wire [7:0]   node_grandparent,
    input  wire [7:0]   node_sibling,
    input  wire [5:0]   node_octdepth,
    output wire         node_ready,

    input  wire [4:0]   run_ctx_shift,

    input  wire [3:0]   tbl_we,
    input  wire [7:0]   tbl_addr,
    input  wire [255:0] tbl_wdata,

    output wire         ctx_valid,
    output wire [255:0] ctx_data,
    input  wire         ctx_pop,

    output wire         sym_valid,
    output wire [7:0]   sym_value,
    output wire         sym_last,
    input  wire         sym_pop,

    output wire         ctx_idle
);

    localparam STAGES = 7;

    // Reserve FIFO and queue space for every node in flight
    reg  [1:0] ctx_used_q;
    reg  [2:0] sym_used_q;
    wire       ctx_taken = ctx_pop & ctx_valid;
    wire       sym_taken = sym_pop & sym_valid;

    assign node_ready = (ctx_used_q != 2'd2) & (sym_used_q != 3'd4);
    wire node_take = node_valid & node_ready;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            ctx_used_q <= 2'd0;
            sym_used_q <= 3'd0;
        end else begin
            if (node_take & !ctx_taken) begin
                ctx_used_q <= ctx_used_q + 2'd1;
            end else if (ctx_taken & !node_take) begin
                ctx_used_q <= ctx_used_q - 2'd1;
            end
            if (node_take & !sym_taken) begin
                sym_used_q <= sym_used_q + 3'd1;
            end else if (sym_taken & !node_take) begin
                sym_used_q <= sym_used_q - 3'd1;
            end
        end
    end

    // Stage valid and symbol chain, which never stalls
    reg [STAGES-1:0] stage_valid_q;
    reg [8:0]        stage_symbol_q [0:STAGES-1];

    always @(posedge clk) begin
        if (!core_rst_n) begin
            stage_valid_q <= {STAGES{1'b0}};
        end else begin
            stage_valid_q <= {stage_valid_q[STAGES-2:0], node_take};
        end
    end

    integer stage;

    always @(posedge clk) begin
        stage_symbol_q[0] <= {node_last, node_symbol};
        for (stage = 1; stage < STAGES; stage = stage + 1) begin
            stage_symbol_q[stage] <= stage_symbol_q[stage-1];
        end
    end

    // Embedding row indices
    reg [7:0] parent_index_q;
    reg [7:0] grandparent_index_q;
    reg [7:0] sibling_index_q;
    reg [5:0] octdepth_index_q;

    always @(posedge clk) begin
        if (node_take) begin
            parent_index_q <= node_parent;
            grandparent_index_q <= node_grandparent;
            sibling_index_q <= node_sibling;
            octdepth_index_q <= node_octdepth;
        end
    end

    // Embedding tables, written from the table bus while the encoder is stopped
    wire         read_rows = stage_valid_q[0];
    wire [255:0] parent_rdata;
    wire [255:0] grandparent_rdata;
    wire [255:0] sibling_rdata;
    wire [255:0] octdepth_rdata;

    gec_sram_256x256 u_parent (
        .clk   (clk),
        .ce    (read_rows | tbl_we[0]),
        .we    (tbl_we[0]),
        .addr  (tbl_we[0] ? tbl_addr : parent_index_q),
        .wdata (tbl_wdata),
        .rdata (parent_rdata)
    );

    gec_sram_256x256 u_grandparent (
        .clk   (clk),
        .ce    (read_rows | tbl_we[1]),
        .we    (tbl_we[1]),
        .addr  (tbl_we[1] ? tbl_addr : grandparent_index_q),
        .wdata (tbl_wdata),
        .rdata (grandparent_rdata)
    );

    gec_sram_256x256 u_sibling (
        .clk   (clk),
        .ce    (read_rows | tbl_we[2]),
        .we    (tbl_we[2]),
        .addr  (tbl_we[2] ? tbl_addr : sibling_index_q),
        .wdata (tbl_wdata),
        .rdata (sibling_rdata)
    );

    gec_sram_64x256 u_octdepth (
        .clk   (clk),
        .ce    (read_rows | tbl_we[3]),
        .we    (tbl_we[3]),
        .addr  (tbl_we[3] ? tbl_addr[5:0] : octdepth_index_q),
        .wdata (tbl_wdata),
        .rdata (octdepth_rdata)
    );

    // Capture the rows every cycle with no load enable, since only the cycle after a read is used
    reg [255:0] parent_row_q;
    reg [255:0] grandparent_row_q;
    reg [255:0] sibling_row_q;
    reg [255:0] octdepth_row_q;

    always @(posedge clk) begin
        parent_row_q <= parent_rdata;
        grandparent_row_q <= grandparent_rdata;
        sibling_row_q <= sibling_rdata;
        octdepth_row_q <= octdepth_rdata;
    end

    // Copy the shift locally, so the rounding term starts from a register beside the adders.
    // The copy changes only at a start, when no node is in flight.
    reg [4:0] ctx_shift_q;

    always @(posedge clk) begin
        ctx_shift_q <= run_ctx_shift;
    end

    // Add the four rows and requantize each element
    wire [255:0] context_result;

    genvar element;

    generate
        for (element = 0; element < 32; element = element + 1) begin : g_element
            wire [7:0] parent_value = parent_row_q[8*element+7:8*element];
            wire [7:0] grandparent_value = grandparent_row_q[8*element+7:8*element];
            wire [7:0] sibling_value = sibling_row_q[8*element+7:8*element];
            wire [7:0] octdepth_value = octdepth_row_q[8*element+7:8*element];
            reg  [8:0] pair_first_q;
            reg  [8:0] pair_second_q;
            reg  [9:0] sum_q;

            // Add in pairs first, since the four rows come from SRAMs far apart
            always @(posedge clk) begin
                pair_first_q <= {parent_value[7], parent_value} + {grandparent_value[7], grandparent_value};
                pair_second_q <= {sibling_value[7], sibling_value} + {octdepth_value[7], octdepth_value};
                sum_q <= {pair_first_q[8], pair_first_q} + {pair_second_q[8], pair_second_q};
            end

            gec_requant #(
                .WIDTH (10)
            ) u_requant (
                .clk    (clk),
                .enable (1'b1),
                .value  (sum_q),
                .shift  (ctx_shift_q),
                .result (context_result[8*element+7:8*element])
            );
        end
    endgenerate

    // Push the context and its symbol together
    wire       result_valid = stage_valid_q[STAGES-1];
    wire [8:0] result_symbol = stage_symbol_q[STAGES-1];
    wire [8:0] sym_entry;

    gec_fifo #(
        .WIDTH      (256),
        .DEPTH_BITS (1)
    ) u_context_fifo (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .push       (result_valid),
        .push_data  (context_result),
        .pop        (ctx_pop),
        .valid      (ctx_valid),
        .data       (ctx_data),
        .count      ()
    );

    gec_fifo #(
        .WIDTH      (9),
        .DEPTH_BITS (2)
    ) u_symbol_queue (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .push       (result_valid),
        .push_data  (result_symbol),
        .pop        (sym_pop),
        .valid      (sym_valid),
        .data       (sym_entry),
        .count      ()
    );

    assign sym_value = sym_entry[7:0];
    assign sym_last = sym_entry[8];

    assign ctx_idle = (stage_valid_q == {STAGES{1'b0}}) & !ctx_valid & !sym_valid;

endmodule
