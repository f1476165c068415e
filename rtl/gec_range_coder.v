// Range coder

module gec_range_coder (
    input  wire        clk,
    input  wire        core_rst_n,

    input  wire        result_valid,
    input  wire [20:0] result_cum,
    input  wire [12:0] result_freq,
    input  wire [20:0] result_total,
    input  wire        result_last,
    output wire        result_pop,

    output wire        run_valid,
    output wire [7:0]  run_head,
    output wire        run_carry,
    output wire [17:0] run_count,
    output wire        run_last,
    input  wire        run_ready,

    output wire        coder_busy
);

    // One-hot sequence states
    localparam IDLE = 0;
    localparam DIVIDE = 1;
    localparam MULTIPLY = 2;
    localparam RESOLVE = 3;
    localparam UPDATE = 4;
    localparam RENORM = 5;
    localparam FLUSH = 6;

    reg [6:0]  state_q;
    reg [32:0] low_q;
    reg [31:0] range_q;
    reg [7:0]  cache_q;
    reg [17:0] pending_q;

    reg [20:0] cum_q;
    reg [12:0] freq_q;
    reg [20:0] total_q;
    reg        last_q;

    reg [22:0] remainder_q;
    reg [22:0] dividend_q;
    reg [4:0]  step_q;
    reg        quotient_bit_q;
    reg [31:0] low_sum_q;
    reg [31:0] low_carry_q;
    reg [31:0] range_sum_q;
    reg [31:0] range_carry_q;
    reg [2:0]  flush_count_q;

    // Shift that emits
    wire carry = low_q[32];
    wire emit = carry | (low_q[31:24] != 8'hFF);

    // Sequence control
    wire start = state_q[IDLE] & result_valid;
    wire dividing = state_q[DIVIDE];
    wire multiplying = state_q[DIVIDE] | state_q[MULTIPLY];
    wire renorm_needed = range_q[31:24] == 8'd0;
    wire renorm_done = state_q[RENORM] & ~renorm_needed;
    wire shift_wanted = (state_q[RENORM] & renorm_needed) | state_q[FLUSH];
    wire shift_renorm = state_q[RENORM] & renorm_needed & (~emit | run_ready);
    wire shift_flush = state_q[FLUSH] & (~emit | run_ready);
    wire shift = shift_renorm | shift_flush;
    wire flush_done = shift_flush & (flush_count_q == 3'd4);
    wire divide_done = state_q[DIVIDE] & (step_q == 5'd22);

    reg [6:0] state_next;

    always @(*) begin
        state_next = state_q;
        if (start) begin
            state_next = 7'd0;
            state_next[DIVIDE] = 1'b1;
        end
        if (divide_done) begin
            state_next = 7'd0;
            state_next[MULTIPLY] = 1'b1;
        end
        if (state_q[MULTIPLY]) begin
            state_next = 7'd0;
            state_next[RESOLVE] = 1'b1;
        end
        if (state_q[RESOLVE]) begin
            state_next = 7'd0;
            state_next[UPDATE] = 1'b1;
        end
        if (state_q[UPDATE]) begin
            state_next = 7'd0;
            state_next[RENORM] = 1'b1;
        end
        if (renorm_done) begin
            state_next = 7'd0;
            state_next[FLUSH] = last_q;
            state_next[IDLE] = ~last_q;
        end
        if (flush_done) begin
            state_next = 7'd0;
            state_next[IDLE] = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            state_q <= 7'd1;
        end else begin
            state_q <= state_next;
        end
    end

    assign result_pop = start;

    // Take the symbol
    always @(posedge clk) begin
        if (start) begin
            cum_q <= result_cum;
            freq_q <= result_freq;
            total_q <= result_total;
            last_q <= result_last;
        end
    end

    // Divide range by total, one quotient bit a cycle
    // The total is at least 512, so quotient bits 31 to 23 are zero and the
    // remainder starts as range[31:23]. The divide is non-restoring: the sign
    // of the signed remainder picks add or subtract, so a step is one adder
    // and each quotient bit is the sign of the new remainder, inverted.
    wire        negative = remainder_q[22];
    wire [22:0] trial = {remainder_q[21:0], dividend_q[22]};
    wire [22:0] divisor = {2'b00, total_q} ^ {23{~negative}};
    wire [22:0] remainder_next = trial + divisor + {22'd0, ~negative};
    wire        fits = ~remainder_next[22];

    // Multiply by cum and freq as the quotient bits arrive, one cycle behind
    // Each step doubles the partial products and adds the term in carry-save
    // form, so that no carry chain sits in the loop. Both products are below
    // 2^32, so the sums and carries are kept modulo 2^32.
    wire [31:0] low_term = quotient_bit_q ? {11'd0, cum_q} : 32'd0;
    wire [31:0] range_term = quotient_bit_q ? {19'd0, freq_q} : 32'd0;
    wire [31:0] low_sum_twice = {low_sum_q[30:0], 1'b0};
    wire [31:0] low_carry_twice = {low_carry_q[30:0], 1'b0};
    wire [31:0] range_sum_twice = {range_sum_q[30:0], 1'b0};
    wire [31:0] range_carry_twice = {range_carry_q[30:0], 1'b0};
    wire [31:0] low_sum_next = low_sum_twice ^ low_carry_twice ^ low_term;
    wire [30:0] low_majority = (low_sum_twice[30:0] & low_carry_twice[30:0]) | (low_sum_twice[30:0] & low_term[30:0]) | (low_carry_twice[30:0] & low_term[30:0]);
    wire [31:0] range_sum_next = range_sum_twice ^ range_carry_twice ^ range_term;
    wire [30:0] range_majority = (range_sum_twice[30:0] & range_carry_twice[30:0]) | (range_sum_twice[30:0] & range_term[30:0]) | (range_carry_twice[30:0] & range_term[30:0]);

    always @(posedge clk) begin
        if (start) begin
            remainder_q <= {14'd0, range_q[31:23]};
            dividend_q <= range_q[22:0];
            step_q <= 5'd0;
            quotient_bit_q <= 1'b0;
            low_sum_q <= 32'd0;
            low_carry_q <= 32'd0;
            range_sum_q <= 32'd0;
            range_carry_q <= 32'd0;
            flush_count_q <= 3'd0;
        end
        if (dividing) begin
            remainder_q <= remainder_next;
            dividend_q <= {dividend_q[21:0], 1'b0};
            step_q <= step_q + 5'd1;
            quotient_bit_q <= fits;
        end
        if (multiplying) begin
            low_sum_q <= low_sum_next;
            low_carry_q <= {low_majority, 1'b0};
            range_sum_q <= range_sum_next;
            range_carry_q <= {range_majority, 1'b0};
        end
        if (state_q[RESOLVE]) begin
            low_sum_q <= low_sum_q + low_carry_q;
        end
        if (shift_flush) begin
            flush_count_q <= flush_count_q + 3'd1;
        end
    end

    // Update low and range, shift bytes out
    always @(posedge clk) begin
        if (!core_rst_n) begin
            low_q <= 33'd0;
            range_q <= 32'hFFFF_FFFF;
            cache_q <= 8'd0;
            pending_q <= 18'd1;
        end else begin
            if (state_q[RESOLVE]) begin
                range_q <= range_sum_q + range_carry_q;
            end
            if (state_q[UPDATE]) begin
                low_q <= low_q + {1'b0, low_sum_q};
            end
            if (shift) begin
                low_q <= {1'b0, low_q[23:0], 8'h00};
            end
            if (shift & emit) begin
                cache_q <= low_q[31:24];
                pending_q <= 18'd1;
            end
            if (shift & ~emit) begin
                pending_q <= pending_q + 18'd1;
            end
            if (shift_renorm) begin
                range_q <= {range_q[23:0], 8'h00};
            end
            // Restore the range after the fifth flush shift. Low, cache and
            // pending are already at their initial values by then.
            if (flush_done) begin
                range_q <= 32'hFFFF_FFFF;
            end
        end
    end

    // Hand over the cache byte and the pending run, carry added
    // The packer writes the run, so the next shift that emits waits only
    // while the packer has no room for another hand-over.
    assign run_valid = shift_wanted & emit;
    assign run_head = cache_q + {7'd0, carry};
    assign run_carry = carry;
    assign run_count = pending_q;
    assign run_last = state_q[FLUSH] & (flush_count_q == 3'd4);

    assign coder_busy = ~state_q[IDLE];

endmodule
