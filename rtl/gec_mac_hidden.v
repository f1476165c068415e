// Hidden activation path and buffers

module gec_mac_hidden (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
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
    wire [223:0] buffer0;
    wire [223:0] buffer1;

    wire [7:0] scaled;

    // Hold a local copy of the shift, which only changes while the unit is idle
    reg [4:0] shift_q;

    always @(posedge clk) begin
        shift_q <= shift;
    end

    // Clock the rectifier, requantizer and stage tags while a drained sum is in them
    wire stage_clk;

    gec_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (drain_valid | rectified_valid_q | rounded_valid_q | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // Rectify the drained sum
    always @(posedge stage_clk) begin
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
        .clk    (stage_clk),
        .enable (rectified_valid_q | rounded_valid_q),
        .value  ({1'b0, rectified_q}),
        .shift  (shift_q),
        .result (scaled)
    );

    always @(posedge stage_clk) begin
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

    // Write one element into the buffer being filled, each quarter of a
    // buffer behind its own gate. Elements are never negative after the
    // rectifier, so the sign bit is not stored.
    genvar quarter;
    genvar e;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
            wire       quarter_write = scaled_valid_q & (scaled_index_q[4:3] == quarter);
            wire       buffer0_clk;
            wire       buffer1_clk;
            reg [55:0] buffer0_q;
            reg [55:0] buffer1_q;

            gec_clock_gate u_buffer0_gate (
                .clk         (clk),
                .enable      ((quarter_write & !scaled_buffer_q) | ~core_rst_n),
                .test_enable (scan_en),
                .gated_clk   (buffer0_clk)
            );

            gec_clock_gate u_buffer1_gate (
                .clk         (clk),
                .enable      ((quarter_write & scaled_buffer_q) | ~core_rst_n),
                .test_enable (scan_en),
                .gated_clk   (buffer1_clk)
            );

            for (e = 0; e < 8; e = e + 1) begin : g_element
                always @(posedge buffer0_clk) begin
                    if (scaled_valid_q && scaled_index_q == 8*quarter+e && !scaled_buffer_q) begin
                        buffer0_q[7*e+6:7*e] <= scaled[6:0];
                    end
                end

                always @(posedge buffer1_clk) begin
                    if (scaled_valid_q && scaled_index_q == 8*quarter+e && scaled_buffer_q) begin
                        buffer1_q[7*e+6:7*e] <= scaled[6:0];
                    end
                end
            end

            assign buffer0[56*quarter+55:56*quarter] = buffer0_q;
            assign buffer1[56*quarter+55:56*quarter] = buffer1_q;
        end
    endgenerate

    // Read the buffer in use
    wire [223:0] read_row = read_buffer ? buffer1 : buffer0;

    assign element = {1'b0, read_row[7*read_index +: 7]};
    assign busy = rectified_valid_q | rounded_valid_q | scaled_valid_q;

endmodule
