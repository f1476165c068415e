// Probability unit

module gec_prob (
    input  wire        clk,
    input  wire        core_rst_n,

    input  wire        logit_valid,
    input  wire [31:0] logit_lo,
    input  wire [31:0] logit_hi,
    input  wire [1:0]  logit_pass,
    input  wire [4:0]  logit_index,
    input  wire        sym_start,

    input  wire        sym_valid,
    input  wire [7:0]  sym_value,
    input  wire        sym_last,
    output wire        sym_pop,

    input  wire [4:0]  run_logit_shift,
    input  wire [3:0]  run_bias_shift,

    input  wire        tbl_we,
    input  wire [7:0]  tbl_addr,
    input  wire [31:0] tbl_wdata,

    output wire        result_valid,
    output wire [20:0] result_cum,
    output wire [12:0] result_freq,
    output wire [20:0] result_total,
    output wire        result_last,
    input  wire        result_pop,

    output wire        coder_credit,
    output wire        symbols_open,
    output wire        prob_busy
);

    localparam STAGES = 8;
    localparam TAG_BITS = 7;

    // Input registers
    reg        in_valid_q;
    reg [31:0] in_lo_q;
    reg [31:0] in_hi_q;
    reg [1:0]  in_pass_q;
    reg [4:0]  in_index_q;

    // Hold the operands between logits, so that the hidden sums draining past
    // on the same wires do not toggle the adders and frequency tables
    always @(posedge clk) begin
        if (logit_valid) begin
            in_lo_q <= logit_lo;
            in_hi_q <= logit_hi;
            in_pass_q <= logit_pass;
            in_index_q <= logit_index;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= logit_valid;
        end
    end

    // Copy the shifts next to their use
    // The copies load on every edge of the gated clock, and the gate opens with
    // logit_soon well before the first logit reaches either shift.
    reg [4:0] logit_shift_q;
    reg [3:0] bias_shift_q;

    always @(posedge clk) begin
        logit_shift_q <= run_logit_shift;
        bias_shift_q <= run_bias_shift;
    end

    // Take the symbol with its first logit
    // The queue head is popped at once and the symbol is held here, because
    // the next symbol's logits may follow this symbol's last logit directly.
    wire first_logit = logit_valid & (logit_pass == 2'd0) & (logit_index == 5'd0);

    reg [7:0] symbol_q;
    reg       symbol_last_q;
    reg       sym_pop_q;

    always @(posedge clk) begin
        if (first_logit) begin
            symbol_q <= sym_value;
            symbol_last_q <= sym_last;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            sym_pop_q <= 1'b0;
        end else begin
            sym_pop_q <= first_logit & sym_valid;
        end
    end

    assign sym_pop = sym_pop_q;

    // Bias memory, shared with the table write bus
    wire [7:0]  bias_addr = tbl_we ? tbl_addr : {1'b0, in_pass_q, in_index_q};
    wire        bias_ce = tbl_we | in_valid_q;
    wire [31:0] bias_rdata;

    gec_sram_256x32 u_bias (
        .clk   (clk),
        .ce    (bias_ce),
        .we    (tbl_we),
        .addr  (bias_addr),
        .wdata (tbl_wdata),
        .rdata (bias_rdata)
    );

    // Compare logit indices with the symbol
    wire [7:0] index_lo = {in_pass_q, 1'b0, in_index_q};
    wire [7:0] index_hi = {in_pass_q, 1'b1, in_index_q};
    wire       tag_first = (in_pass_q == 2'd0) & (in_index_q == 5'd0);
    wire       tag_last = (in_pass_q == 2'd3) & (in_index_q == 5'd31);
    wire       below_lo = index_lo < symbol_q;
    wire       below_hi = index_hi < symbol_q;
    wire       hit_lo = index_lo == symbol_q;
    wire       hit_hi = index_hi == symbol_q;
    wire [TAG_BITS-1:0] tag_in = {tag_first, tag_last, symbol_last_q, below_lo, hit_lo, below_hi, hit_hi};

    // Carry valid and tag to the accumulator
    reg [STAGES-1:0]          valid_pipe_q;
    reg [STAGES*TAG_BITS-1:0] tag_pipe_q;

    always @(posedge clk) begin
        tag_pipe_q <= {tag_pipe_q[(STAGES-1)*TAG_BITS-1:0], tag_in};
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            valid_pipe_q <= {STAGES{1'b0}};
        end else begin
            valid_pipe_q <= {valid_pipe_q[STAGES-2:0], in_valid_q};
        end
    end

    // Delay logits to meet the shifted biases
    reg [31:0] delay_lo_q;
    reg [31:0] delay_hi_q;
    reg [31:0] wait_lo_q;
    reg [31:0] wait_hi_q;
    reg [31:0] aligned_lo_q;
    reg [31:0] aligned_hi_q;

    always @(posedge clk) begin
        delay_lo_q <= in_lo_q;
        delay_hi_q <= in_hi_q;
        wait_lo_q <= delay_lo_q;
        wait_hi_q <= delay_hi_q;
        aligned_lo_q <= wait_lo_q;
        aligned_hi_q <= wait_hi_q;
    end

    // Capture and shift the biases
    reg [31:0] bias_q;
    reg [31:0] bias_lo_q;
    reg [31:0] bias_hi_q;

    wire [31:0] bias_lo_wide = {{16{bias_q[15]}}, bias_q[15:0]};
    wire [31:0] bias_hi_wide = {{16{bias_q[31]}}, bias_q[31:16]};

    always @(posedge clk) begin
        bias_q <= bias_rdata;
        bias_lo_q <= bias_lo_wide << bias_shift_q;
        bias_hi_q <= bias_hi_wide << bias_shift_q;
    end

    // Add the biases
    reg [31:0] sum_lo_q;
    reg [31:0] sum_hi_q;

    always @(posedge clk) begin
        sum_lo_q <= aligned_lo_q + bias_lo_q;
        sum_hi_q <= aligned_hi_q + bias_hi_q;
    end

    // Requantize to INT8
    wire [7:0] level_lo;
    wire [7:0] level_hi;

    gec_requant #(
        .WIDTH (32)
    ) u_requant_lo (
        .clk    (clk),
        .enable (1'b1),
        .value  (sum_lo_q),
        .shift  (logit_shift_q),
        .result (level_lo)
    );

    gec_requant #(
        .WIDTH (32)
    ) u_requant_hi (
        .clk    (clk),
        .enable (1'b1),
        .value  (sum_hi_q),
        .shift  (logit_shift_q),
        .result (level_hi)
    );

    // Look up the frequencies
    wire [12:0] table_lo;
    wire [12:0] table_hi;

    gec_freq_table u_freq_lo (
        .index     ({~level_lo[7], level_lo[6:0]}),
        .frequency (table_lo)
    );

    gec_freq_table u_freq_hi (
        .index     ({~level_hi[7], level_hi[6:0]}),
        .frequency (table_hi)
    );

    reg [12:0] freq_lo_q;
    reg [12:0] freq_hi_q;

    always @(posedge clk) begin
        freq_lo_q <= table_lo;
        freq_hi_q <= table_hi;
    end

    // Add the pair of the cycle
    localparam PAIR_TAG = (STAGES - 2) * TAG_BITS;
    localparam LAST_TAG = (STAGES - 1) * TAG_BITS;

    wire                pair_below_lo = tag_pipe_q[PAIR_TAG+3];
    wire                pair_hit_lo = tag_pipe_q[PAIR_TAG+2];
    wire                pair_below_hi = tag_pipe_q[PAIR_TAG+1];
    wire                pair_hit_hi = tag_pipe_q[PAIR_TAG];
    wire [13:0]         below_lo_freq = pair_below_lo ? {1'b0, freq_lo_q} : 14'd0;
    wire [13:0]         below_hi_freq = pair_below_hi ? {1'b0, freq_hi_q} : 14'd0;

    reg [13:0] pair_cum_q;
    reg [13:0] pair_total_q;
    reg [12:0] pair_freq_q;
    reg        pair_hit_q;

    always @(posedge clk) begin
        pair_cum_q <= below_lo_freq + below_hi_freq;
        pair_total_q <= {1'b0, freq_lo_q} + {1'b0, freq_hi_q};
        pair_freq_q <= pair_hit_lo ? freq_lo_q : freq_hi_q;
        pair_hit_q <= pair_hit_lo | pair_hit_hi;
    end

    // Accumulate cum, freq and total
    wire                accumulate = valid_pipe_q[STAGES-1];
    wire                acc_first = tag_pipe_q[LAST_TAG+6];
    wire                acc_last = tag_pipe_q[LAST_TAG+5];
    wire                acc_sym_last = tag_pipe_q[LAST_TAG+4];

    reg [20:0] cum_q;
    reg [12:0] freq_q;
    reg [20:0] total_q;

    wire [20:0] cum_base = acc_first ? 21'd0 : cum_q;
    wire [20:0] total_base = acc_first ? 21'd0 : total_q;
    wire [20:0] cum_next = cum_base + {7'd0, pair_cum_q};
    wire [20:0] total_next = total_base + {7'd0, pair_total_q};
    wire [12:0] freq_next = pair_hit_q ? pair_freq_q : freq_q;

    always @(posedge clk) begin
        if (accumulate) begin
            cum_q <= cum_next;
            freq_q <= freq_next;
            total_q <= total_next;
        end
    end

    // Result queue, two entries
    wire push = accumulate & acc_last;

    reg [55:0] entry0_q;
    reg [55:0] entry1_q;
    reg        write_slot_q;
    reg        read_slot_q;
    reg [1:0]  queue_count_q;

    wire [55:0] entry_in = {acc_sym_last, total_next, freq_next, cum_next};

    always @(posedge clk) begin
        if (push & ~write_slot_q) begin
            entry0_q <= entry_in;
        end
        if (push & write_slot_q) begin
            entry1_q <= entry_in;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            write_slot_q <= 1'b0;
            read_slot_q <= 1'b0;
            queue_count_q <= 2'd0;
        end else begin
            if (push) begin
                write_slot_q <= ~write_slot_q;
            end
            if (result_pop) begin
                read_slot_q <= ~read_slot_q;
            end
            if (push & ~result_pop) begin
                queue_count_q <= queue_count_q + 2'd1;
            end
            if (result_pop & ~push) begin
                queue_count_q <= queue_count_q - 2'd1;
            end
        end
    end

    wire [55:0] head = read_slot_q ? entry1_q : entry0_q;

    assign result_valid = queue_count_q != 2'd0;
    assign result_cum = head[20:0];
    assign result_freq = head[33:21];
    assign result_total = head[54:34];
    assign result_last = head[55];

    // Credit for symbols announced and not yet taken by the coder
    reg [1:0] open_count_q;
    reg [1:0] open_count_next;

    always @(*) begin
        open_count_next = open_count_q;
        if (sym_start & ~result_pop) begin
            open_count_next = open_count_q + 2'd1;
        end
        if (result_pop & ~sym_start) begin
            open_count_next = open_count_q - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            open_count_q <= 2'd0;
        end else begin
            open_count_q <= open_count_next;
        end
    end

    // Derive the credit from the count alone
    // A separate credit register would leave reset at 0 and then wait for an
    // edge of the gated clock that never comes while the unit is idle.
    assign coder_credit = ~open_count_q[1];
    assign symbols_open = open_count_q != 2'd0;
    assign prob_busy = in_valid_q | (|valid_pipe_q) | sym_pop_q | result_valid;

endmodule
