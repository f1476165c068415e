// MAC lane

module gec_mac_lane (
    input  wire        lane_clk,
    input  wire        result_clk,
    input  wire [7:0]  weight_in,
    input  wire [7:0]  activation_in,
    input  wire        first_in,
    input  wire        load_in,
    input  wire [31:0] shift_in,
    output wire [31:0] result
);

    reg signed [7:0]  weight_q;
    reg signed [7:0]  activation_q;
    reg signed [15:0] product_q;
    reg        [31:0] accumulator_q;
    reg        [31:0] result_q;

    // Keep the row and load flags in every lane to bound their fan-out
    reg first_row_q;
    reg load_result_q;

    wire [31:0] product_wide = {{16{product_q[15]}}, product_q};

    // Operands, product and accumulator
    always @(posedge lane_clk) begin
        weight_q <= weight_in;
        activation_q <= activation_in;
        product_q <= weight_q * activation_q;
        first_row_q <= first_in;
        if (first_row_q) begin
            accumulator_q <= product_wide;
        end else begin
            accumulator_q <= accumulator_q + product_wide;
        end
    end

    // Drain chain stage
    always @(posedge result_clk) begin
        load_result_q <= load_in;
        if (load_result_q) begin
            result_q <= accumulator_q;
        end else begin
            result_q <= shift_in;
        end
    end

    assign result = result_q;

endmodule
