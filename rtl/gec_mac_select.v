// Lane weight slice select

module gec_mac_select #(
    parameter COMBOS = 3
) (
    input  wire                  clk,
    input  wire                  group_clk,
    input  wire                  issue_valid,
    input  wire [2:0]            combo_next,
    input  wire [128*COMBOS-1:0] candidates,
    output wire [127:0]          weights
);

    reg [2:0] combo_q;
    reg [2:0] select_q;

    // Follow the row to the memory output
    always @(posedge clk) begin
        if (issue_valid) begin
            combo_q <= combo_next;
        end
    end

    always @(posedge group_clk) begin
        select_q <= combo_q;
    end

    // Pick each lane's byte
    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : g_lane
            wire [8*COMBOS-1:0] lane_candidates = candidates[8*COMBOS*n+8*COMBOS-1:8*COMBOS*n];

            assign weights[8*n+7:8*n] = lane_candidates[8*select_q +: 8];
        end
    endgenerate

endmodule
