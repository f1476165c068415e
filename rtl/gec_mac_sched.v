// MAC slot scheduler

module gec_mac_sched #(
    parameter L = 64
) (
    input  wire            clk,
    input  wire            core_rst_n,
    input  wire            ctx_valid,
    input  wire            coder_credit,
    input  wire            hidden_busy,
    output wire            ctx_pop,
    output wire            sym_start,
    output wire            context_load,
    output wire            issue_valid,
    output wire            issue_hidden,
    output wire [4:0]      issue_row,
    output wire [1:0]      issue_pass,
    output wire [1:0]      issue_slice,
    output wire            read_buffer,
    output wire            first_marker,
    output wire [1:0]      load_marker,
    output wire [L/16-1:0] group_open,
    output wire [1:0]      chain_open,
    output wire            drain_hidden,
    output wire [4:0]      drain_index,
    output wire            drain_buffer,
    output wire            logit_valid,
    output wire [1:0]      logit_pass,
    output wire [4:0]      logit_index,
    output wire            logit_soon,
    output wire            mac_idle
);

    localparam SLICES = 64 / L;
    localparam SLICE_SHIFT = (SLICES == 4) ? 2 : ((SLICES == 2) ? 1 : 0);
    localparam HIDDEN_WIDTH = (L < 32) ? L : 32;
    localparam HIDDEN_SLICES = 32 / HIDDEN_WIDTH;
    localparam OUTPUT_PASSES = 4 * SLICES;
    localparam GROUPS = L / 16;
    localparam HALF = L / 2;
    localparam [0:0] CHAIN1_HIDDEN = (HIDDEN_WIDTH > HALF) ? 1'b1 : 1'b0;
    localparam HIDDEN_LAST_PASS_VALUE = HIDDEN_SLICES - 1;
    localparam OUTPUT_LAST_PASS_VALUE = OUTPUT_PASSES - 1;
    localparam SLICE_MASK_VALUE = SLICES - 1;
    localparam HIDDEN_STEP_VALUE = HIDDEN_WIDTH % 32;
    localparam OUTPUT_STEP_VALUE = HALF % 32;
    localparam HIDDEN_LAST_VALUE = HIDDEN_WIDTH - 1;
    localparam OUTPUT_LAST_VALUE = HALF - 1;
    localparam [3:0] HIDDEN_LAST_PASS = HIDDEN_LAST_PASS_VALUE[3:0];
    localparam [3:0] OUTPUT_LAST_PASS = OUTPUT_LAST_PASS_VALUE[3:0];
    localparam [1:0] SLICE_MASK = SLICE_MASK_VALUE[1:0];
    localparam [4:0] HIDDEN_STEP = HIDDEN_STEP_VALUE[4:0];
    localparam [4:0] OUTPUT_STEP = OUTPUT_STEP_VALUE[4:0];
    localparam [4:0] HIDDEN_LAST = HIDDEN_LAST_VALUE[4:0];
    localparam [4:0] OUTPUT_LAST = OUTPUT_LAST_VALUE[4:0];

    // An output-only slot that follows a hidden-only slot must not read a
    // hidden element before the requantizer has written it. Row 31 of the
    // last hidden slice reaches the buffer 41 cycles after that slice starts,
    // so an output-only decision waits this many cycles after the
    // hidden-only decision.
    localparam HIDDEN_READY_VALUE = 40 + (HIDDEN_SLICES - 1) * (32 - HIDDEN_WIDTH);
    localparam [5:0] HIDDEN_READY = HIDDEN_READY_VALUE[5:0];

    // The first logit of a pass leaves the array 37 cycles after its row 0
    // is issued. logit_soon rises 8 cycles before that.
    localparam [4:0] SOON_ROW = 28;

    // Slot state
    reg       issue_valid_q;
    reg       issue_hidden_q;
    reg [3:0] issue_pass_q;
    reg [4:0] issue_row_q;
    reg       slot_output_q;
    reg       slot_read_buffer_q;
    reg       slot_write_buffer_q;
    reg       in_hand_q;
    reg       hand_buffer_q;
    reg [5:0] settle_q;
    reg       ctx_pop_q;
    reg       sym_start_q;

    // Find the slot boundary
    wire row_end = issue_row_q == 5'd31;
    wire hidden_end = issue_hidden_q && issue_pass_q == HIDDEN_LAST_PASS;
    wire output_end = !issue_hidden_q && issue_pass_q == OUTPUT_LAST_PASS;
    wire slot_end = issue_valid_q && row_end && (output_end || (hidden_end && !slot_output_q));
    wire slot_free = !issue_valid_q || slot_end;

    // Choose the next slot
    wire start_full = slot_free && ctx_valid && in_hand_q && coder_credit;
    wire start_hidden = slot_free && ctx_valid && !in_hand_q;
    wire start_output = slot_free && !ctx_valid && in_hand_q && coder_credit && settle_q == 6'd0;
    wire start_slot = start_full || start_hidden || start_output;
    wire start_with_hidden = start_full || start_hidden;
    wire start_with_output = start_full || start_output;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            issue_valid_q <= 1'b0;
            issue_hidden_q <= 1'b0;
            issue_pass_q <= 4'd0;
            issue_row_q <= 5'd0;
            slot_output_q <= 1'b0;
            slot_read_buffer_q <= 1'b0;
            slot_write_buffer_q <= 1'b0;
            ctx_pop_q <= 1'b0;
            sym_start_q <= 1'b0;
        end else begin
            ctx_pop_q <= start_with_hidden;
            sym_start_q <= start_with_output;
            if (start_slot) begin
                issue_valid_q <= 1'b1;
                issue_hidden_q <= start_with_hidden;
                issue_pass_q <= 4'd0;
                issue_row_q <= 5'd0;
                slot_output_q <= start_with_output;
                slot_read_buffer_q <= hand_buffer_q;
                slot_write_buffer_q <= !hand_buffer_q;
            end else if (slot_end) begin
                issue_valid_q <= 1'b0;
            end else if (issue_valid_q) begin
                issue_row_q <= issue_row_q + 5'd1;
                if (row_end && hidden_end) begin
                    issue_hidden_q <= 1'b0;
                    issue_pass_q <= 4'd0;
                end else if (row_end) begin
                    issue_pass_q <= issue_pass_q + 4'd1;
                end
            end
        end
    end

    // Track the symbol whose hidden layer is done
    always @(posedge clk) begin
        if (!core_rst_n) begin
            in_hand_q <= 1'b0;
            hand_buffer_q <= 1'b0;
            settle_q <= 6'd0;
        end else begin
            if (start_with_hidden) begin
                in_hand_q <= 1'b1;
                hand_buffer_q <= !hand_buffer_q;
            end else if (start_output) begin
                in_hand_q <= 1'b0;
            end
            if (start_hidden) begin
                settle_q <= HIDDEN_READY;
            end else if (settle_q != 6'd0) begin
                settle_q <= settle_q - 6'd1;
            end
        end
    end

    assign ctx_pop = ctx_pop_q;
    assign sym_start = sym_start_q;
    assign context_load = start_with_hidden;
    assign issue_valid = issue_valid_q;
    assign issue_hidden = issue_hidden_q;
    assign issue_row = issue_row_q;
    assign issue_pass = issue_pass_q[SLICE_SHIFT+1:SLICE_SHIFT];
    assign issue_slice = issue_hidden_q ? issue_pass_q[1:0] : (issue_pass_q[1:0] & SLICE_MASK);
    assign read_buffer = slot_read_buffer_q;

    // Carry row markers down the lane pipeline, stage k being k cycles after issue
    reg [5:1]  marker_valid_q;
    reg [5:1]  marker_hidden_q;
    reg [5:1]  marker_last_q;
    reg [2:1]  marker_first_q;
    reg [5:1]  marker_buffer_q;
    reg [19:0] marker_pass_q;

    wire issue_buffer = issue_hidden_q ? slot_write_buffer_q : slot_read_buffer_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            marker_valid_q <= 5'd0;
            marker_last_q <= 5'd0;
            marker_first_q <= 2'd0;
        end else begin
            marker_valid_q <= {marker_valid_q[4:1], issue_valid_q};
            marker_last_q <= {marker_last_q[4:1], issue_valid_q && row_end};
            marker_first_q <= {marker_first_q[1], issue_valid_q && issue_row_q == 5'd0};
        end
    end

    always @(posedge clk) begin
        marker_hidden_q <= {marker_hidden_q[4:1], issue_hidden_q};
        marker_buffer_q <= {marker_buffer_q[4:1], issue_buffer};
        marker_pass_q <= {marker_pass_q[15:0], issue_pass_q};
    end

    assign first_marker = marker_first_q[2];

    // Select the last-row markers for each chain
    wire [4:2] chain0_last = marker_last_q[4:2];
    wire [4:2] chain1_last = marker_last_q[4:2] & (~marker_hidden_q[4:2] | {3{CHAIN1_HIDDEN}});

    assign load_marker = {chain1_last[3], chain0_last[3]};

    // Count the drain of the result chains
    reg       drain_output_q;
    reg       drain_hidden_q;
    reg       drain_final_q;
    reg       drain_buffer_q;
    reg [4:0] drain_count_q;
    reg [4:0] drain_index_q;
    reg [1:0] logit_pass_q;
    reg [1:0] soon_count_q;
    reg       mac_idle_q;

    wire [3:0] start_pass = marker_pass_q[19:16];
    wire [1:0] start_slice = start_pass[1:0] & SLICE_MASK;
    wire       start_is_hidden = marker_hidden_q[5];
    wire       drain_start = marker_last_q[5];
    wire [4:0] hidden_base = start_pass[0] ? HIDDEN_STEP : 5'd0;
    wire [4:0] output_base = {3'b000, start_slice} * OUTPUT_STEP;
    wire       drain_done = drain_count_q == (drain_hidden_q ? HIDDEN_LAST : OUTPUT_LAST);

    wire drain_output_next = drain_start ? !start_is_hidden : (drain_output_q && !drain_done);
    wire drain_hidden_next = drain_start ? start_is_hidden : (drain_hidden_q && !drain_done);

    always @(posedge clk) begin
        if (!core_rst_n) begin
            drain_output_q <= 1'b0;
            drain_hidden_q <= 1'b0;
        end else begin
            drain_output_q <= drain_output_next;
            drain_hidden_q <= drain_hidden_next;
        end
    end

    always @(posedge clk) begin
        if (drain_start) begin
            drain_count_q <= 5'd0;
            drain_index_q <= start_is_hidden ? hidden_base : output_base;
            drain_buffer_q <= marker_buffer_q[5];
            drain_final_q <= !start_is_hidden && start_pass == OUTPUT_LAST_PASS;
            logit_pass_q <= start_pass[SLICE_SHIFT+1:SLICE_SHIFT];
        end else if (drain_output_q || drain_hidden_q) begin
            drain_count_q <= drain_count_q + 5'd1;
            drain_index_q <= drain_index_q + 5'd1;
        end
    end

    assign drain_hidden = drain_hidden_q;
    assign drain_index = drain_index_q;
    assign drain_buffer = drain_buffer_q;
    assign logit_valid = drain_output_q;
    assign logit_pass = logit_pass_q;
    assign logit_index = drain_index_q;

    // Open each lane group while its rows are between issue and the accumulator
    reg [GROUPS-1:0] group_open_q;

    wire [3:0] row_valid = {marker_valid_q[3:1], issue_valid_q};
    wire [3:0] row_output = {~marker_hidden_q[3:1], ~issue_hidden_q};

    wire [GROUPS-1:0] group_open_next;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            localparam [0:0] HIDDEN_ROWS = (16 * g < HIDDEN_WIDTH) ? 1'b1 : 1'b0;

            assign group_open_next[g] = |(row_valid & (row_output | {4{HIDDEN_ROWS}}));
        end
    endgenerate

    always @(posedge clk) begin
        if (!core_rst_n) begin
            group_open_q <= {GROUPS{1'b0}};
        end else begin
            group_open_q <= group_open_next;
        end
    end

    assign group_open = group_open_q;

    // Open each chain two cycles before it loads, because its load flags are
    // clocked by the chain gate, and keep it open while it drains.
    reg [1:0] chain_open_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            chain_open_q <= 2'b00;
        end else begin
            chain_open_q[0] <= |chain0_last[4:2] || drain_output_next || drain_hidden_next;
            chain_open_q[1] <= |chain1_last[4:2] || drain_output_next || (drain_hidden_next && CHAIN1_HIDDEN);
        end
    end

    assign chain_open = chain_open_q;

    // Logit lead and unit idle. An output-only slot right after a full slot
    // starts its lead while the previous symbol still drains, so the lead
    // counts symbols.
    wire soon_set = issue_valid_q && !issue_hidden_q && issue_pass_q == 4'd0 && issue_row_q == SOON_ROW;
    wire soon_clear = drain_output_q && drain_final_q && drain_done;
    wire busy = start_slot || issue_valid_q || |marker_valid_q || drain_output_q || drain_hidden_q || in_hand_q || hidden_busy || ctx_pop_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            soon_count_q <= 2'd0;
            mac_idle_q <= 1'b1;
        end else begin
            if (soon_set && !soon_clear) begin
                soon_count_q <= soon_count_q + 2'd1;
            end else if (soon_clear && !soon_set) begin
                soon_count_q <= soon_count_q - 2'd1;
            end
            mac_idle_q <= !busy;
        end
    end

    assign logit_soon = soon_count_q != 2'd0;
    assign mac_idle = mac_idle_q;

endmodule
