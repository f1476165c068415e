// Probability unit and range coder

module gec_coder_path (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        logit_soon,
    input  wire        logit_valid,
    input  wire [31:0] logit_lo,
    input  wire [31:0] logit_hi,
    input  wire [1:0]  logit_pass,
    input  wire [4:0]  logit_index,
    input  wire        sym_start,
    output wire        coder_credit,

    input  wire        sym_valid,
    input  wire [7:0]  sym_value,
    input  wire        sym_last,
    output wire        sym_pop,

    input  wire [4:0]  run_logit_shift,
    input  wire [3:0]  run_bias_shift,

    input  wire        tbl_we,
    input  wire [7:0]  tbl_addr,
    input  wire [31:0] tbl_wdata,

    output wire        run_valid,
    input  wire        run_ready,
    output wire [7:0]  run_head,
    output wire        run_carry,
    output wire [17:0] run_count,
    output wire        run_last,

    output wire        coder_idle
);

    wire        gated_clk;
    wire        result_valid;
    wire        result_pop;
    wire [20:0] result_cum;
    wire [12:0] result_freq;
    wire [20:0] result_total;
    wire        result_last;
    wire        symbols_open;
    wire        prob_busy;
    wire        coder_busy;

    // Shared clock gate
    // The gate stays open while sym_pop or run_valid is asserted, so that a
    // pulse or handshake toward the ungated side is never held by a closed gate.
    // sym_start and the bias write open it for the edge that takes them.
    wire gate_enable = ~core_rst_n | logit_soon | sym_start | tbl_we | prob_busy | coder_busy;

    gec_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    gec_prob u_prob (
        .clk             (gated_clk),
        .core_rst_n      (core_rst_n),
        .logit_valid     (logit_valid),
        .logit_lo        (logit_lo),
        .logit_hi        (logit_hi),
        .logit_pass      (logit_pass),
        .logit_index     (logit_index),
        .sym_start       (sym_start),
        .sym_valid       (sym_valid),
        .sym_value       (sym_value),
        .sym_last        (sym_last),
        .sym_pop         (sym_pop),
        .run_logit_shift (run_logit_shift),
        .run_bias_shift  (run_bias_shift),
        .tbl_we          (tbl_we),
        .tbl_addr        (tbl_addr),
        .tbl_wdata       (tbl_wdata),
        .result_valid    (result_valid),
        .result_cum      (result_cum),
        .result_freq     (result_freq),
        .result_total    (result_total),
        .result_last     (result_last),
        .result_pop      (result_pop),
        .coder_credit    (coder_credit),
        .symbols_open    (symbols_open),
        .prob_busy       (prob_busy)
    );

    gec_range_coder u_range_coder (
        .clk          (gated_clk),
        .core_rst_n   (core_rst_n),
        .result_valid (result_valid),
        .result_cum   (result_cum),
        .result_freq  (result_freq),
        .result_total (result_total),
        .result_last  (result_last),
        .result_pop   (result_pop),
        .run_valid    (run_valid),
        .run_head     (run_head),
        .run_carry    (run_carry),
        .run_count    (run_count),
        .run_last     (run_last),
        .run_ready    (run_ready),
        .coder_busy   (coder_busy)
    );

    assign coder_idle = ~symbols_open & ~prob_busy & ~coder_busy;

endmodule
