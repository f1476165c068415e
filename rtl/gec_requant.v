// Requantizer to INT8

module gec_requant #(
    parameter WIDTH = 32
) (
    input  wire                    clk,
    input  wire                    enable,
    input  wire signed [WIDTH-1:0] value,
    input  wire [4:0]              shift,
    output reg  signed [7:0]       result
);

    // Magnitude plus rounding term, one adder: |v| + r is ~v + (r + 1) for v < 0
    wire             negative = value[WIDTH-1];
    wire [WIDTH-1:0] folded = negative ? ~value : value;
    wire [WIDTH:0]   half = (shift == 5'd0) ? {(WIDTH+1){1'b0}} : ({{WIDTH{1'b0}}, 1'b1} << (shift - 5'd1));
    wire [WIDTH:0]   rounding = negative ? half + {{WIDTH{1'b0}}, 1'b1} : half;

    reg [WIDTH:0] rounded_q;
    reg           negative_q;
    reg [4:0]     shift_q;

    always @(posedge clk) begin
        if (enable) begin
            rounded_q <= {1'b0, folded} + rounding;
            negative_q <= negative;
            shift_q <= shift;
        end
    end

    // Shift, saturate and restore the sign
    wire [WIDTH:0] magnitude = rounded_q >> shift_q;
    wire           over_positive = |magnitude[WIDTH:7];
    wire           over_negative = |magnitude[WIDTH:8] | (magnitude[7] & |magnitude[6:0]);
    wire [7:0]     positive_result = over_positive ? 8'd127 : magnitude[7:0];
    wire [7:0]     negative_result = over_negative ? 8'd128 : (~magnitude[7:0] + 8'd1);

    always @(posedge clk) begin
        if (enable) begin
            result <= negative_q ? negative_result : positive_result;
        end
    end

endmodule
