// Reset register pair

module gec_reset_pipe (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_n
);

    reg first_q;
    reg second_q;

    always @(posedge clk) begin
        first_q <= reset_in_n;
        second_q <= first_q;
    end

    assign reset_n = second_q;

endmodule
