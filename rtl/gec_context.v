// Context unit

module gec_context (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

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

    // Run the symbol chain only while a node enters or is in flight
    wire symbol_clk;

    gec_clock_gate u_symbol_gate (
        .clk         (clk),
        .enable      (node_take | (|stage_valid_q[STAGES-2:0]) | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (symbol_clk)
    );

    integer stage;

    always @(posedge symbol_clk) begin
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
    wire      index_clk;

    gec_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (node_take | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always @(posedge index_clk) begin
        parent_index_q <= node_parent;
        grandparent_index_q <= node_grandparent;
        sibling_index_q <= node_sibling;
        octdepth_index_q <= node_octdepth;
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

    // Capture each row on the cycle after its read, with one gate beside each memory
    wire        row_load = stage_valid_q[1] | ~core_rst_n;
    wire        parent_row_clk;
    wire        grandparent_row_clk;
    wire        sibling_row_clk;
    wire        octdepth_row_clk;
    reg [255:0] parent_row_q;
    reg [255:0] grandparent_row_q;
    reg [255:0] sibling_row_q;
    reg [255:0] octdepth_row_q;

    gec_clock_gate u_parent_row_gate (
        .clk         (clk),
        .enable      (row_load),
        .test_enable (scan_en),
        .gated_clk   (parent_row_clk)
    );

    gec_clock_gate u_grandparent_row_gate (
        .clk         (clk),
        .enable      (row_load),
        .test_enable (scan_en),
        .gated_clk   (grandparent_row_clk)
    );

    gec_clock_gate u_sibling_row_gate (
        .clk         (clk),
        .enable      (row_load),
        .test_enable (scan_en),
        .gated_clk   (sibling_row_clk)
    );

    gec_clock_gate u_octdepth_row_gate (
        .clk         (clk),
        .enable      (row_load),
        .test_enable (scan_en),
        .gated_clk   (octdepth_row_clk)
    );

    always @(posedge parent_row_clk) begin
        parent_row_q <= parent_rdata;
    end

    always @(posedge grandparent_row_clk) begin
        grandparent_row_q <= grandparent_rdata;
    end

    always @(posedge sibling_row_clk) begin
        sibling_row_q <= sibling_rdata;
    end

    always @(posedge octdepth_row_clk) begin
        octdepth_row_q <= octdepth_rdata;
    end

    // Copy the shift locally, so the rounding term starts from a register beside the adders.
    // The copy changes only at a start, when no node is in flight.
    reg [4:0] ctx_shift_q;

    always @(posedge clk) begin
        ctx_shift_q <= run_ctx_shift;
    end

    // Step each element stage only when a node is in it. The requantizer's two
    // stages share one gate that opens for both cycles of a node.
    wire pair_first_clk;
    wire pair_second_clk;
    wire sum_clk;
    wire requant_clk;

    gec_clock_gate u_pair_first_gate (
        .clk         (clk),
        .enable      (stage_valid_q[2] | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (pair_first_clk)
    );

    gec_clock_gate u_pair_second_gate (
        .clk         (clk),
        .enable      (stage_valid_q[2] | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (pair_second_clk)
    );

    gec_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (stage_valid_q[3] | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    gec_clock_gate u_requant_gate (
        .clk         (clk),
        .enable      (stage_valid_q[4] | stage_valid_q[5] | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (requant_clk)
    );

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
            always @(posedge pair_first_clk) begin
                pair_first_q <= {parent_value[7], parent_value} + {grandparent_value[7], grandparent_value};
            end

            always @(posedge pair_second_clk) begin
                pair_second_q <= {sibling_value[7], sibling_value} + {octdepth_value[7], octdepth_value};
            end

            always @(posedge sum_clk) begin
                sum_q <= {pair_first_q[8], pair_first_q} + {pair_second_q[8], pair_second_q};
            end

            gec_requant #(
                .WIDTH (10)
            ) u_requant (
                .clk    (requant_clk),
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
        .DEPTH_BITS (1),
        .GATED      (1)
    ) u_context_fifo (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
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
        .scan_en    (scan_en),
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
