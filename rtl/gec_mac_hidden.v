// Hidden activation path and buffers

module gec_mac_hidden (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire [4:0]  shift,
    input  wire        drain_valid,
    input  wire [4:0]  drain_index,
    input  wire        drain_buffer,
    input  wire [31:0] sum,
    input  wire        read_buffer,
    input  wire [4:0]  read_index,
    output wire [7:0]  element,
    output wire        busy
);

    reg [30:0] rectified_q;
    reg        rectified_valid_q;
    reg [4:0]  rectified_index_q;
    reg        rectified_buffer_q;
    reg        rounded_valid_q;
    reg [4:0]  rounded_index_q;
    reg        rounded_buffer_q;
    reg        scaled_valid_q;
    reg [4:0]  scaled_index_q;
    reg        scaled_buffer_q;
    reg [223:0] buffer0_q;
    reg [223:0] buffer1_q;

    wire [7:0] scaled;

    // Hold a local copy of the shift, which only changes while the unit is idle
    reg [4:0] shift_q;

    always @(posedge clk) begin
        shift_q <= shift;
    end

    // Rectify the drained sum
    always @(posedge clk) begin
        if (drain_valid) begin
            if (sum[31]) begin
                rectified_q <= 31'd0;
            end else begin
                rectified_q <= sum[30:0];
            end
            rectified_index_q <= drain_index;
            rectified_buffer_q <= drain_buffer;
        end
    end

    // Requantize in two stages
    gec_requant #(
        .WIDTH (32)
    ) u_requant (
        .clk    (clk),
        .enable (rectified_valid_q | rounded_valid_q),
        .value  ({1'b0, rectified_q}),
        .shift  (shift_q),
        .result (scaled)
    );

    always @(posedge clk) begin
        if (rectified_valid_q) begin
            rounded_index_q <= rectified_index_q;
            rounded_buffer_q <= rectified_buffer_q;
        end
        if (rounded_valid_q) begin
            scaled_index_q <= rounded_index_q;
            scaled_buffer_q <= rounded_buffer_q;
        end
    end

    // Track the three stages
    always @(posedge clk) begin
        if (!core_rst_n) begin
            rectified_valid_q <= 1'b0;
            rounded_valid_q <= 1'b0;
            scaled_valid_q <= 1'b0;
        end else begin
            rectified_valid_q <= drain_valid;
            rounded_valid_q <= rectified_valid_q;
            scaled_valid_q <= rounded_valid_q;
        end
    end

    // Write one element into the buffer being filled. Elements are never
    // negative after the rectifier, so the sign bit is not stored.
    genvar e;
    generate
        for (e = 0; e < 32; e = e + 1) begin : g_element
            always @(posedge clk) begin
                if (scaled_valid_q && scaled_index_q == e && !scaled_buffer_q) begin
                    buffer0_q[7*e+6:7*e] <= scaled[6:0];
                end
                if (scaled_valid_q && scaled_index_q == e && scaled_buffer_q) begin
                    buffer1_q[7*e+6:7*e] <= scaled[6:0];
                end
            end
        end
    endgenerate

    // Read the buffer in use
    wire [223:0] read_row = read_buffer ? buffer1_q : buffer0_q;

    assign element = {1'b0, read_row[7*read_index +: 7]};
    assign busy = rectified_valid_q | rounded_valid_q | scaled_valid_q;

endmodule
