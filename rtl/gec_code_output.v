// Code byte packer and output slice

module gec_code_output (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        run_valid,
    output wire        run_ready,
    input  wire [7:0]  run_head,
    input  wire        run_carry,
    input  wire [17:0] run_count,
    input  wire        run_last,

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

    // Run hand-overs from the coder
    // A run of up to seven bytes can wait in the hand-over FIFO. A longer one
    // is taken only into the run register, once the FIFO is empty, so that an
    // entry needs just a 3-bit count.
    wire        run_small = run_count[17:3] == 15'd0;
    wire        queue_valid;
    wire [12:0] queue_data;
    wire [3:0]  queue_count;
    wire        queue_full = queue_count[3];

    reg        work_valid_q;
    reg        work_first_q;
    reg [7:0]  work_head_q;
    reg        work_carry_q;
    reg [17:0] work_left_q;
    reg        work_last_q;

    wire load_queue;
    wire run_direct = ~queue_valid & ~work_valid_q;
    wire load_direct = run_valid & run_direct;
    wire queue_push = run_valid & ~run_direct & run_small & ~queue_full;

    assign run_ready = run_direct | (run_small & ~queue_full);

    gec_fifo #(
        .WIDTH      (13),
        .DEPTH_BITS (3)
    ) u_run_queue (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .push       (queue_push),
        .push_data  ({run_head, run_carry, run_count[2:0], run_last}),
        .pop        (load_queue),
        .valid      (queue_valid),
        .data       (queue_data),
        .count      (queue_count)
    );

    // Write the run into the beat, up to the end of the beat or of the run
    // The head byte goes first, then the fill bytes, 0xFF or 0x00 after a
    // carry.
    wire       space = ~pack_full_q | ~spare_valid_q;
    wire       take = work_valid_q & space;
    wire [3:0] room = 4'd8 - {1'b0, pack_lane_q};
    wire       run_ends = work_left_q <= {14'd0, room};
    wire [3:0] written = run_ends ? work_left_q[3:0] : room;
    wire [3:0] lane_end = {1'b0, pack_lane_q} + written;
    wire       beat_done = (written == room) | (run_ends & work_last_q);
    wire [7:0] fill_byte = {8{~work_carry_q}};

    assign load_queue = queue_valid & (~work_valid_q | (take & run_ends));

    always @(posedge clk) begin
        if (!core_rst_n) begin
            work_valid_q <= 1'b0;
        end else if (load_queue | load_direct) begin
            work_valid_q <= 1'b1;
        end else if (take & run_ends) begin
            work_valid_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load_queue) begin
            work_first_q <= 1'b1;
            work_head_q <= queue_data[12:5];
            work_carry_q <= queue_data[4];
            work_left_q <= {15'd0, queue_data[3:1]};
            work_last_q <= queue_data[0];
        end else if (load_direct) begin
            work_first_q <= 1'b1;
            work_head_q <= run_head;
            work_carry_q <= run_carry;
            work_left_q <= run_count;
            work_last_q <= run_last;
        end else if (take) begin
            work_first_q <= 1'b0;
            work_left_q <= work_left_q - {14'd0, written};
        end
    end

    // Hand a full beat to the slice while its spare is empty
    wire push = pack_full_q & ~spare_valid_q;

    // Clock the byte lanes only when code bytes are taken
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
            wire write = take & (lane >= pack_lane_q) & (lane < lane_end);
            wire head = work_first_q & (lane == pack_lane_q);

            always @(posedge pack_clk) begin
                if (write) begin
                    pack_data_q[8*lane+7:8*lane] <= head ? work_head_q : fill_byte;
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
                pack_lane_q <= beat_done ? 3'd0 : lane_end[2:0];
                pack_last_q <= run_ends & work_last_q;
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
    assign out_idle = ~queue_valid & ~work_valid_q & ~port_valid_q & ~spare_valid_q & ~pack_full_q & ~(|pack_keep_q) &
                      ~(|bytes_pulse_q);

endmodule
