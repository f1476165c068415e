// MAC array

module gec_mac_array #(
    parameter L = 64
) (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire         ctx_valid,
    output wire         ctx_pop,
    input  wire [255:0] ctx_data,
    input  wire [4:0]   run_hidden_shift,
    input  wire [3:0]   tbl_we,
    input  wire [7:0]   tbl_addr,
    input  wire [127:0] tbl_wdata,
    input  wire         coder_credit,
    input  wire         queue_request,
    input  wire         queue_write,
    input  wire         queue_sram,
    input  wire [7:0]   queue_row,
    input  wire [73:0]  queue_wdata,
    output wire         queue_access,
    output wire         queue_rdata_valid,
    output wire [73:0]  queue_rdata,
    output wire         sym_start,
    output wire         logit_soon,
    output wire         logit_valid,
    output wire [31:0]  logit_lo,
    output wire [31:0]  logit_hi,
    output wire [1:0]   logit_pass,
    output wire [4:0]   logit_index,
    output wire         mac_idle
);

    localparam SLICES = 64 / L;
    localparam HIDDEN_WIDTH = (L < 32) ? L : 32;
    localparam HIDDEN_SLICES = 32 / HIDDEN_WIDTH;
    localparam COMBOS = HIDDEN_SLICES + SLICES;
    localparam GROUPS = L / 16;
    localparam HALF = L / 2;
    localparam CLUSTER = (HALF < 16) ? HALF : 16;
    localparam CLUSTERS = L / CLUSTER;
    localparam [2:0] FIRST_OUTPUT_COMBO = HIDDEN_SLICES[2:0];

    // Byte of the 64-byte weight row that a lane takes. Combinations below
    // HIDDEN_SLICES are hidden slices, the rest output slices.
    function integer weight_byte;
        input integer lane;
        input integer combo;
        integer slice;
        begin
            slice = (combo < HIDDEN_SLICES) ? 0 : combo - HIDDEN_SLICES;
            if (combo < HIDDEN_SLICES && lane < HIDDEN_WIDTH) begin
                weight_byte = combo * HIDDEN_WIDTH + lane;
            end else if (lane < HALF) begin
                weight_byte = slice * HALF + lane;
            end else begin
                weight_byte = 32 + slice * HALF + lane - HALF;
            end
        end
    endfunction

    // Weight memories that a combination reads
    function [3:0] read_mask;
        input integer combo;
        integer lane;
        begin
            read_mask = 4'b0000;
            for (lane = 0; lane < L; lane = lane + 1) begin
                if (combo >= HIDDEN_SLICES || lane < HIDDEN_WIDTH) begin
                    read_mask[weight_byte(lane, combo) / 16] = 1'b1;
                end
            end
        end
    endfunction

    // Scheduler
    wire              context_load;
    wire              issue_valid;
    wire              issue_hidden;
    wire [4:0]        issue_row;
    wire [1:0]        issue_pass;
    wire [1:0]        issue_slice;
    wire              read_buffer;
    wire              first_marker;
    wire [1:0]        load_marker;
    wire [GROUPS-1:0] group_open;
    wire [1:0]        chain_open;
    wire              drain_hidden;
    wire [4:0]        drain_index;
    wire              drain_buffer;
    wire              hidden_busy;

    gec_mac_sched #(
        .L (L)
    ) u_sched (
        .clk          (clk),
        .core_rst_n   (core_rst_n),
        .ctx_valid    (ctx_valid),
        .coder_credit (coder_credit),
        .hidden_busy  (hidden_busy),
        .ctx_pop      (ctx_pop),
        .sym_start    (sym_start),
        .context_load (context_load),
        .issue_valid  (issue_valid),
        .issue_hidden (issue_hidden),
        .issue_row    (issue_row),
        .issue_pass   (issue_pass),
        .issue_slice  (issue_slice),
        .read_buffer  (read_buffer),
        .first_marker (first_marker),
        .load_marker  (load_marker),
        .group_open   (group_open),
        .chain_open   (chain_open),
        .drain_hidden (drain_hidden),
        .drain_index  (drain_index),
        .drain_buffer (drain_buffer),
        .logit_valid  (logit_valid),
        .logit_pass   (logit_pass),
        .logit_index  (logit_index),
        .logit_soon   (logit_soon),
        .mac_idle     (mac_idle)
    );

    // Copy the context
    wire        context_clk;
    reg [255:0] context_q;

    gec_clock_gate u_context_gate (
        .clk         (clk),
        .enable      (context_load | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
    );

    always @(posedge context_clk) begin
        context_q <= ctx_data;
    end

    // Hidden requantization and buffers
    wire [32*L-1:0] lane_result;
    wire [7:0]      hidden_element;

    gec_mac_hidden u_hidden (
        .clk          (clk),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .shift        (run_hidden_shift),
        .drain_valid  (drain_hidden),
        .drain_index  (drain_index),
        .drain_buffer (drain_buffer),
        .sum          (lane_result[31:0]),
        .read_buffer  (read_buffer),
        .read_index   (issue_row),
        .element      (hidden_element),
        .busy         (hidden_busy)
    );

    // Weight row address, read enables and broadcast source
    reg [7:0] sram_row_q;
    reg [3:0] sram_read_q;
    reg [7:0] activation_source_q;

    wire [31:0]         read_masks;
    wire [2:0]          combo_next = issue_hidden ? {1'b0, issue_slice} : FIRST_OUTPUT_COMBO + {1'b0, issue_slice};
    wire [7:0]          context_element = context_q[8*issue_row +: 8];

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_combo
            if (c < COMBOS) begin : g_used
                assign read_masks[4*c+3:4*c] = read_mask(c);
            end else begin : g_unused
                assign read_masks[4*c+3:4*c] = 4'b0000;
            end
        end
    endgenerate

    wire [3:0] read_next = issue_valid ? read_masks[4*combo_next +: 4] : 4'b0000;
    wire [7:0] row_next = issue_hidden ? {3'b000, issue_row} : {issue_pass + 3'd1, issue_row};

    always @(posedge clk) begin
        if (!core_rst_n) begin
            sram_read_q <= 4'b0000;
        end else begin
            sram_read_q <= read_next;
        end
    end

    always @(posedge clk) begin
        if (issue_valid) begin
            sram_row_q <= row_next;
            activation_source_q <= issue_hidden ? context_element : hidden_element;
        end
    end

    // Grant code queue accesses in free cycles of weight SRAMs 2 and 3
    // A grant needs both SRAMs free in the next cycle, because they share
    // their address, and no queue access in this one, so that the queue's
    // request register is never used twice.
    reg [1:0] queue_access_q;
    reg       queue_write_q;
    reg [1:0] queue_read_q;

    wire queue_grant = queue_request & ~read_next[2] & ~read_next[3] & ~(|queue_access_q);

    always @(posedge clk) begin
        if (!core_rst_n) begin
            queue_access_q <= 2'b00;
            queue_read_q <= 2'b00;
        end else begin
            queue_access_q <= {queue_grant & queue_sram, queue_grant & ~queue_sram};
            queue_read_q <= queue_access_q & {2{~queue_write_q}};
        end
    end

    always @(posedge clk) begin
        if (queue_grant) begin
            queue_write_q <= queue_write;
        end
    end

    // Weight memories, written over the table bus while the encoder is stopped
    wire [127:0] weight_rdata0;
    wire [127:0] weight_rdata1;
    wire [127:0] weight_rdata2;
    wire [127:0] weight_rdata3;

    wire       table_write = |tbl_we;
    wire       queue_any = |queue_access_q;
    wire [7:0] weight_addr = table_write ? tbl_addr : sram_row_q;
    wire [7:0] upper_addr = table_write ? tbl_addr : (queue_any ? queue_row : sram_row_q);

    // Queue entries take the low bits of an SRAM 2 or 3 row
    wire [127:0] upper_wdata = {tbl_wdata[127:74], queue_any ? queue_wdata : tbl_wdata[73:0]};

    gec_sram_256x128 u_weight0 (
        .clk   (clk),
        .ce    (sram_read_q[0] | tbl_we[0]),
        .we    (tbl_we[0]),
        .addr  (weight_addr),
        .wdata (tbl_wdata),
        .rdata (weight_rdata0)
    );

    gec_sram_256x128 u_weight1 (
        .clk   (clk),
        .ce    (sram_read_q[1] | tbl_we[1]),
        .we    (tbl_we[1]),
        .addr  (weight_addr),
        .wdata (tbl_wdata),
        .rdata (weight_rdata1)
    );

    gec_sram_256x128 u_weight2 (
        .clk   (clk),
        .ce    (sram_read_q[2] | tbl_we[2] | queue_access_q[0]),
        .we    (tbl_we[2] | (queue_access_q[0] & queue_write_q)),
        .addr  (upper_addr),
        .wdata (upper_wdata),
        .rdata (weight_rdata2)
    );

    gec_sram_256x128 u_weight3 (
        .clk   (clk),
        .ce    (sram_read_q[3] | tbl_we[3] | queue_access_q[1]),
        .we    (tbl_we[3] | (queue_access_q[1] & queue_write_q)),
        .addr  (upper_addr),
        .wdata (upper_wdata),
        .rdata (weight_rdata3)
    );

    // Hand queue read data to the head register, which captures it
    assign queue_access = queue_any;
    assign queue_rdata_valid = |queue_read_q;
    assign queue_rdata = queue_read_q[1] ? weight_rdata3[73:0] : weight_rdata2[73:0];

    wire [511:0] weight_rdata = {weight_rdata3, weight_rdata2, weight_rdata1, weight_rdata0};

    // Lane group gates and group copies of the broadcast
    wire [GROUPS-1:0]     group_clk;
    wire [8*GROUPS-1:0]   group_activation;
    wire [GROUPS-1:0]     group_first;
    wire [128*GROUPS-1:0] group_weights;

    genvar g;
    genvar n;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            reg [7:0] activation_q;
            reg       first_q;

            gec_clock_gate u_gate (
                .clk         (clk),
                .enable      (group_open[g] | ~core_rst_n),
                .test_enable (scan_en),
                .gated_clk   (group_clk[g])
            );

            always @(posedge group_clk[g]) begin
                activation_q <= activation_source_q;
                first_q <= first_marker;
            end

            assign group_activation[8*g+7:8*g] = activation_q;
            assign group_first[g] = first_q;

            // Group g reads its own memory, or selects a slice when L < 64
            if (SLICES == 1) begin : g_direct
                assign group_weights[128*g+127:128*g] = weight_rdata[128*g+127:128*g];
            end else begin : g_select
                wire [128*COMBOS-1:0] candidates;

                for (n = 0; n < 16; n = n + 1) begin : g_lane
                    for (c = 0; c < COMBOS; c = c + 1) begin : g_candidate
                        assign candidates[8*(n*COMBOS+c)+7:8*(n*COMBOS+c)] = weight_rdata[8*weight_byte(16*g+n, c) +: 8];
                    end
                end

                gec_mac_select #(
                    .COMBOS (COMBOS)
                ) u_select (
                    .clk         (clk),
                    .group_clk   (group_clk[g]),
                    .issue_valid (issue_valid),
                    .combo_next  (combo_next),
                    .candidates  (candidates),
                    .weights     (group_weights[128*g+127:128*g])
                );
            end
        end
    endgenerate

    // Drain chain gates and load flags
    wire [1:0]          chain_clk;
    wire [CLUSTERS-1:0] cluster_load;

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_chain
            gec_clock_gate u_gate (
                .clk         (clk),
                .enable      (chain_open[k] | ~core_rst_n),
                .test_enable (scan_en),
                .gated_clk   (chain_clk[k])
            );
        end

        for (k = 0; k < CLUSTERS; k = k + 1) begin : g_cluster
            reg load_q;

            always @(posedge chain_clk[(k * CLUSTER) / HALF]) begin
                load_q <= load_marker[(k * CLUSTER) / HALF];
            end

            assign cluster_load[k] = load_q;
        end
    endgenerate

    // Link the lanes into one shift line. At L = 64 nothing that crosses from
    // lane 32 to lane 31 is used, and at smaller L the hidden sums drain
    // through both chains in turn.
    generate
        for (n = 0; n < L; n = n + 1) begin : g_lane
            wire [31:0] shift_in;

            if (n == L - 1) begin : g_tail
                assign shift_in = 32'd0;
            end else begin : g_link
                assign shift_in = lane_result[32*n+63:32*n+32];
            end

            gec_mac_lane u_lane (
                .lane_clk      (group_clk[n / 16]),
                .result_clk    (chain_clk[n / HALF]),
                .weight_in     (group_weights[8*n+7:8*n]),
                .activation_in (group_activation[8*(n/16) +: 8]),
                .first_in      (group_first[n / 16]),
                .load_in       (cluster_load[n / CLUSTER]),
                .shift_in      (shift_in),
                .result        (lane_result[32*n+31:32*n])
            );
        end
    endgenerate

    assign logit_lo = lane_result[31:0];
    assign logit_hi = lane_result[32*HALF+31:32*HALF];

endmodule
