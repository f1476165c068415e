// Code byte packer and output slice

module gec_code_output (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        code_valid,
    output wire        code_ready,
    input  wire [7:0]  code_byte,
    input  wire        code_last,

    output wire [63:0] m_axis_code_tdata,
    output wire [7:0]  m_axis_code_tkeep,
    output wire        m_axis_code_tlast,
    output wire        m_axis_code_tvalid,
    input  wire        m_axis_code_tready,

    output wire [3:0]  code_bytes_pulse,
    output wire        code_packet_pulse,
    output wire        code_stall_pulse,
    output wire        out_idle
);

    // Beat assembly
    reg [63:0] pack_data_q;
    reg [7:0]  pack_keep_q;
    reg [2:0]  pack_lane_q;
    reg        pack_last_q;
    reg        pack_full_q;

    // Output slice, port register and spare
    reg [63:0] port_data_q;
    reg [7:0]  port_keep_q;
    reg        port_last_q;
    reg        port_valid_q;
    reg [63:0] spare_data_q;
    reg [7:0]  spare_keep_q;
    reg        spare_last_q;
    reg        spare_valid_q;

    // Hand a full beat to the slice while its spare is empty
    wire push = pack_full_q & ~spare_valid_q;
    wire take = code_valid & code_ready;
    wire beat_done = code_last | (pack_lane_q == 3'd7);

    assign code_ready = ~pack_full_q | ~spare_valid_q;

    // Clock the byte lanes only when a code byte is taken
    wire pack_clk;

    gec_clock_gate u_pack_gate (
        .clk         (clk),
        .enable      (take | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (pack_clk)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire write = take & (pack_lane_q == lane);

            always @(posedge pack_clk) begin
                if (write) begin
                    pack_data_q[8*lane+7:8*lane] <= code_byte;
                end
            end

            always @(posedge clk) begin
                if (!core_rst_n) begin
                    pack_keep_q[lane] <= 1'b0;
                end else begin
                    pack_keep_q[lane] <= write | (pack_keep_q[lane] & ~push);
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!core_rst_n) begin
            pack_lane_q <= 3'd0;
            pack_last_q <= 1'b0;
            pack_full_q <= 1'b0;
        end else begin
            if (take) begin
                pack_lane_q <= beat_done ? 3'd0 : pack_lane_q + 3'd1;
                pack_last_q <= code_last;
                pack_full_q <= beat_done;
            end else if (push) begin
                pack_full_q <= 1'b0;
            end
        end
    end

    // Load the slice
    // m_axis_code_tready reaches only the port load enable, the two valid bits
    // and the transfer counts. Everything upstream sees registers alone.
    wire port_free = ~port_valid_q | m_axis_code_tready;

    wire spare_clk;

    gec_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (push | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge spare_clk) begin
        spare_data_q <= pack_data_q;
        spare_keep_q <= pack_keep_q;
        spare_last_q <= pack_last_q;
    end

    // Leave TKEEP and TLAST without a reset to keep the TREADY path short.
    // They load from reset assembly registers while TVALID is low, so they
    // are known two cycles into a reset.
    always @(posedge clk) begin
        if (port_free) begin
            port_data_q <= spare_valid_q ? spare_data_q : pack_data_q;
            port_keep_q <= spare_valid_q ? spare_keep_q : pack_keep_q;
            port_last_q <= spare_valid_q ? spare_last_q : pack_last_q;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            port_valid_q <= 1'b0;
            spare_valid_q <= 1'b0;
        end else begin
            if (port_free) begin
                port_valid_q <= spare_valid_q | push;
            end
            spare_valid_q <= (spare_valid_q | push) & ~port_free;
        end
    end

    assign m_axis_code_tdata = port_data_q;
    assign m_axis_code_tkeep = port_keep_q;
    assign m_axis_code_tlast = port_last_q;
    assign m_axis_code_tvalid = port_valid_q;

    // Count transferred bytes, packets and stalls
    wire [3:0] port_bytes = port_keep_q[7] ? 4'd8 :
                            port_keep_q[6] ? 4'd7 :
                            port_keep_q[5] ? 4'd6 :
                            port_keep_q[4] ? 4'd5 :
                            port_keep_q[3] ? 4'd4 :
                            port_keep_q[2] ? 4'd3 :
                            port_keep_q[1] ? 4'd2 :
                            port_keep_q[0] ? 4'd1 : 4'd0;
    wire       transfer = port_valid_q & m_axis_code_tready;

    reg [3:0] bytes_pulse_q;
    reg       packet_pulse_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            bytes_pulse_q <= 4'd0;
            packet_pulse_q <= 1'b0;
        end else begin
            bytes_pulse_q <= transfer ? port_bytes : 4'd0;
            packet_pulse_q <= transfer & port_last_q;
        end
    end

    // Register the stall on its own, so that TREADY gains one flop's load
    reg stall_pulse_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            stall_pulse_q <= 1'b0;
        end else begin
            stall_pulse_q <= port_valid_q & ~m_axis_code_tready;
        end
    end

    assign code_bytes_pulse = bytes_pulse_q;
    assign code_packet_pulse = packet_pulse_q;
    assign code_stall_pulse = stall_pulse_q;
    assign out_idle = ~port_valid_q & ~spare_valid_q & ~pack_full_q & ~(|pack_keep_q) & ~(|bytes_pulse_q);

endmodule
