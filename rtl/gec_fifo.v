// Small register FIFO

module gec_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_BITS = 1,
    parameter GATED = 0
) (
    input  wire                  clk,
    input  wire                  core_rst_n,
    input  wire                  scan_en,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,
    output wire                  valid,
    output wire [WIDTH-1:0]      data,
    output wire [DEPTH_BITS:0]   count
);

    localparam DEPTH = 1 << DEPTH_BITS;

    reg [DEPTH_BITS-1:0] write_pointer_q;
    reg [DEPTH_BITS-1:0] read_pointer_q;
    reg [DEPTH_BITS:0]   count_q;

    wire take = pop & valid;

    // Store the pushed word, behind a clock gate for each entry when GATED is set
    wire [WIDTH*DEPTH-1:0] entries;

    genvar slot;

    generate
        if (GATED != 0) begin : g_gated
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
                wire            entry_clk;
                reg [WIDTH-1:0] entry_q;

                gec_clock_gate u_entry_gate (
                    .clk         (clk),
                    .enable      ((push & (write_pointer_q == slot)) | ~core_rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    entry_q <= push_data;
                end

                assign entries[WIDTH*slot+WIDTH-1:WIDTH*slot] = entry_q;
            end
        end else begin : g_plain
            reg [WIDTH-1:0] entry_q [0:DEPTH-1];

            always @(posedge clk) begin
                if (push) begin
                    entry_q[write_pointer_q] <= push_data;
                end
            end

            for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
                assign entries[WIDTH*slot+WIDTH-1:WIDTH*slot] = entry_q[slot];
            end
        end
    endgenerate

    // Advance pointers and count
    always @(posedge clk) begin
        if (!core_rst_n) begin
            write_pointer_q <= {DEPTH_BITS{1'b0}};
            read_pointer_q <= {DEPTH_BITS{1'b0}};
            count_q <= {(DEPTH_BITS+1){1'b0}};
        end else begin
            if (push) begin
                write_pointer_q <= write_pointer_q + 1'b1;
            end
            if (take) begin
                read_pointer_q <= read_pointer_q + 1'b1;
            end
            if (push & !take) begin
                count_q <= count_q + 1'b1;
            end else if (take & !push) begin
                count_q <= count_q - 1'b1;
            end
        end
    end

    assign valid = (count_q != {(DEPTH_BITS+1){1'b0}});
    assign data = entries[WIDTH*read_pointer_q +: WIDTH];
    assign count = count_q;

endmodule
