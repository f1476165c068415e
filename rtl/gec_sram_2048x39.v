// SRAM wrapper, 2048x39

module gec_sram_2048x39 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [10:0]  addr,
    input  wire [38:0] wdata,
    output wire [38:0] rdata
);

    fakeram7_2048x39 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
