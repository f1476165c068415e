// Free outputs for the proof

// SRAM data and the range coder are left undriven, so the proof takes any
// value for them in every step.
module fakeram7_256x256 (
    output wire [255:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);
endmodule

module fakeram7_64x256 (
    output wire [255:0] rd_out,
    input  wire [5:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);
endmodule

module fakeram_256x128 (
    output wire [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);
endmodule

module fakeram7_256x32 (
    output wire [31:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [31:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);
endmodule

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
endmodule
