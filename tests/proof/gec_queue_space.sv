// Symbol queue space proof

module gec_queue_space (
    input  wire         clk,
    input  wire         reset_in_n,
    input  wire         node_valid_in,
    input  wire         node_last_in,
    input  wire [7:0]   node_symbol_in,
    input  wire [8:0]   tbl_we_in,
    input  wire [7:0]   tbl_addr,
    input  wire [255:0] tbl_wdata,
    input  wire [4:0]   shift
);

    // Register the free inputs, as core registers drive them in the design
    reg       core_rst_n;
    reg       node_valid;
    reg       node_last;
    reg [7:0] node_symbol;
    reg [8:0] tbl_we;

    always @(posedge clk) begin
        core_rst_n <= reset_in_n;
        node_valid <= node_valid_in;
        node_last <= node_last_in;
        node_symbol <= node_symbol_in;
        tbl_we <= tbl_we_in;
    end

    // Context unit, MAC array and coder path, wired as in the top level
    wire         node_ready;
    wire         ctx_valid;
    wire         ctx_pop;
    wire [255:0] ctx_data;
    wire         sym_valid;
    wire         sym_pop;
    wire [7:0]   sym_value;
    wire         sym_last;
    wire         ctx_idle;
    wire         coder_credit;
    wire         sym_start;
    wire         logit_soon;
    wire         logit_valid;
    wire [31:0]  logit_lo;
    wire [31:0]  logit_hi;
    wire [1:0]   logit_pass;
    wire [4:0]   logit_index;
    wire         mac_idle;
    wire         run_valid;
    wire [7:0]   run_head;
    wire         run_carry;
    wire [17:0]  run_count;
    wire         run_last;
    wire         coder_idle;

    gec_context u_context (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .node_valid       (node_valid),
        .node_ready       (node_ready),
        .node_symbol      (node_symbol),
        .node_last        (node_last),
        .node_parent      (8'd0),
        .node_grandparent (8'd0),
        .node_sibling     (8'd0),
        .node_octdepth    (6'd0),
        .run_ctx_shift    (shift),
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

    gec_mac_array u_mac (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (1'b0),
        .ctx_valid        (ctx_valid),
        .ctx_pop          (ctx_pop),
        .ctx_data         (ctx_data),
        .run_hidden_shift (shift),
        .tbl_we           (tbl_we[8:5]),
        .tbl_addr         (tbl_addr),
        .tbl_wdata        (tbl_wdata[127:0]),
        .coder_credit     (coder_credit),
        .sym_start        (sym_start),
        .logit_soon       (logit_soon),
        .logit_valid      (logit_valid),
        .logit_lo         (logit_lo),
        .logit_hi         (logit_hi),
        .logit_pass       (logit_pass),
        .logit_index      (logit_index),
        .mac_idle         (mac_idle)
    );

    gec_coder_path u_coder (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (1'b0),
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
        .run_logit_shift (shift),
        .run_bias_shift  (shift[3:0]),
        .tbl_we          (tbl_we[4]),
        .tbl_addr        (tbl_addr),
        .tbl_wdata       (tbl_wdata[31:0]),
        .run_valid       (run_valid),
        .run_ready       (1'b1),
        .run_head        (run_head),
        .run_carry       (run_carry),
        .run_count       (run_count),
        .run_last        (run_last),
        .coder_idle      (coder_idle)
    );

    // Start from a core reset. rst_n must stay low for 16 edges, and three
    // edges clear every register that the claim reads.
    reg [1:0] reset_edges = 2'd0;

    always @(posedge clk) begin
        if (reset_edges != 2'd3) begin
            reset_edges <= reset_edges + 2'd1;
        end
    end

    always @(*) begin
        if (reset_edges != 2'd3) begin
            assume (!core_rst_n);
        end
    end

    // Schedule and queue state
    wire       issue_valid = u_mac.u_sched.issue_valid_q;
    wire       issue_hidden = u_mac.u_sched.issue_hidden_q;
    wire [3:0] issue_pass = u_mac.u_sched.issue_pass_q;
    wire [4:0] issue_row = u_mac.u_sched.issue_row_q;
    wire       slot_output = u_mac.u_sched.slot_output_q;
    wire       in_hand = u_mac.u_sched.in_hand_q;
    wire       ctx_pop_pending = u_mac.u_sched.ctx_pop_q;
    wire       drain_output = u_mac.u_sched.drain_output_q;
    wire       drain_hidden = u_mac.u_sched.drain_hidden_q;
    wire       drain_final = u_mac.u_sched.drain_final_q;
    wire [4:0] drain_count = u_mac.u_sched.drain_count_q;
    wire [4:0] drain_index = u_mac.u_sched.drain_index_q;
    wire [1:0] soon_count = u_mac.u_sched.soon_count_q;
    wire [4:0] marker_last = u_mac.u_sched.marker_last_q;
    wire [4:0] marker_hidden = u_mac.u_sched.marker_hidden_q;
    wire [19:0] marker_pass = u_mac.u_sched.marker_pass_q;
    wire       sym_pop_pending = u_coder.u_prob.sym_pop_q;
    wire [2:0] ctx_count = {1'b0, u_context.u_context_fifo.count_q};
    wire [2:0] sym_count = u_context.u_symbol_queue.count_q;
    wire [6:0] stage_valid = u_context.stage_valid_q;
    wire [2:0] ctx_used = {1'b0, u_context.ctx_used_q};
    wire [2:0] sym_used = u_context.sym_used_q;

    wire [2:0] in_flight = {2'b00, stage_valid[0]} + {2'b00, stage_valid[1]} + {2'b00, stage_valid[2]}
                         + {2'b00, stage_valid[3]} + {2'b00, stage_valid[4]} + {2'b00, stage_valid[5]}
                         + {2'b00, stage_valid[6]};

    // A symbol in hand whose context has left the FIFO, and the symbol of an
    // output slot until the probability unit pops it. The pop takes effect at
    // the end of row 6 of pass 1, seven cycles after the last row of pass 0.
    wire hand_popped = in_hand & !ctx_pop_pending;
    wire output_open = issue_valid & slot_output & (issue_hidden | issue_pass == 4'd0
                       | (issue_pass == 4'd1 & issue_row <= 5'd6));
    wire at_first_logit = issue_valid & slot_output & !issue_hidden & issue_pass == 4'd1 & issue_row == 5'd5;
    wire at_sym_pop = issue_valid & slot_output & !issue_hidden & issue_pass == 4'd1 & issue_row == 5'd6;

    // Symbols whose lead is counted: the one being issued past row 28 of
    // pass 0, and one whose last pass has still to drain
    wire current_soon = issue_valid & !issue_hidden & (issue_pass != 4'd0 | issue_row >= 5'd29);
    wire final_queued = (marker_last[0] & !marker_hidden[0] & marker_pass[3:0] == 4'd3)
                      | (marker_last[1] & !marker_hidden[1] & marker_pass[7:4] == 4'd3)
                      | (marker_last[2] & !marker_hidden[2] & marker_pass[11:8] == 4'd3)
                      | (marker_last[3] & !marker_hidden[3] & marker_pass[15:12] == 4'd3)
                      | (marker_last[4] & !marker_hidden[4] & marker_pass[19:16] == 4'd3);
    wire final_open = final_queued | (drain_output & drain_final);

    always @(*) begin
        if (reset_edges == 2'd3) begin
`ifdef FALSE_CLAIM
            assert (sym_used <= ctx_used + 3'd1);
`else
            // Claim: symbols taken from the context FIFO and not yet from the
            // symbol queue are at most two, so a full symbol queue implies a
            // full context FIFO
            assert (sym_used >= ctx_used);
            assert (sym_used <= ctx_used + 3'd2);
            assert (!(sym_used == 3'd4 && ctx_used != 3'd2));

            // Invariants that carry the claim
            assert (ctx_used <= 3'd2);
            assert (ctx_used == in_flight + ctx_count);
            assert (sym_used == in_flight + sym_count);
            assert (sym_count == ctx_count + {2'b00, hand_popped} + {2'b00, output_open});
            assert (!ctx_pop_pending | (in_hand & ctx_count != 3'd0));
            assert (!issue_valid | issue_hidden | slot_output);
            assert (!issue_valid | !issue_hidden | issue_pass == 4'd0);
            assert (!issue_valid | issue_pass <= 4'd3);
            assert (!(drain_output | drain_hidden) | drain_index == drain_count);
            assert (!(drain_output & drain_hidden));
            assert (sym_pop_pending == at_sym_pop);
            assert ((drain_output & u_mac.u_sched.logit_pass_q == 2'd0 & drain_index == 5'd0) == at_first_logit);
            assert ({1'b0, soon_count} == {1'b0, current_soon} + {1'b0, final_open});
`endif
        end
    end

endmodule
