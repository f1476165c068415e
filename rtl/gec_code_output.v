// Code byte packer, code queue and output slice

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

    output wire        queue_request,
    output wire        queue_write,
    output wire        queue_sram,
    output wire [7:0]  queue_row,
    output wire [73:0] queue_wdata,
    input  wire        queue_access,
    input  wire        queue_rdata_valid,
    input  wire [73:0] queue_rdata,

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

    // Code queue head
    reg        head_valid_q;
    reg        head_final_q;
    reg [14:0] head_left_q;
    reg [63:0] head_data_q;
    reg [7:0]  head_keep_q;
    reg        head_last_q;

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
    wire        fifo_valid;
    wire [12:0] fifo_data;
    wire [3:0]  fifo_count;
    wire        fifo_full = fifo_count[3];

    reg        work_valid_q;
    reg        work_first_q;
    reg [7:0]  work_head_q;
    reg        work_carry_q;
    reg [17:0] work_left_q;
    reg        work_last_q;

    wire load_fifo;
    wire run_direct = ~fifo_valid & ~work_valid_q;
    wire load_direct = run_valid & run_direct;
    wire fifo_push = run_valid & ~run_direct & run_small & ~fifo_full;

    assign run_ready = run_direct | (run_small & ~fifo_full);

    gec_fifo #(
        .WIDTH      (13),
        .DEPTH_BITS (3)
    ) u_run_queue (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .push       (fifo_push),
        .push_data  ({run_head, run_carry, run_count[2:0], run_last}),
        .pop        (load_fifo),
        .valid      (fifo_valid),
        .data       (fifo_data),
        .count      (fifo_count)
    );

    // Write the run into the beat, up to the end of the beat or of the run
    // The head byte goes first, then the fill bytes, 0xFF or 0x00 after a
    // carry. A run that still has more than eight bytes when a new beat would
    // start leaves its whole fill beats as one bulk entry, once the full beat
    // before it has gone.
    wire        offer_accept;
    wire        bulk_due = work_valid_q & ~work_first_q & (pack_lane_q == 3'd0) & (work_left_q > 18'd8);
    wire        bulk = bulk_due & ~pack_full_q;
    wire [17:0] left_less_nine = work_left_q - 18'd9;
    wire [3:0]  left_tail = (work_left_q[2:0] == 3'd0) ? 4'd8 : {1'b0, work_left_q[2:0]};
    wire        space = ~pack_full_q | offer_accept;
    wire        take = work_valid_q & space & ~bulk_due;
    wire [3:0]  room = 4'd8 - {1'b0, pack_lane_q};
    wire        run_ends = work_left_q <= {14'd0, room};
    wire [3:0]  written = run_ends ? work_left_q[3:0] : room;
    wire [3:0]  lane_end = {1'b0, pack_lane_q} + written;
    wire        beat_done = (written == room) | (run_ends & work_last_q);
    wire [7:0]  fill_byte = {8{~work_carry_q}};
    wire        bulk_taken = bulk & offer_accept;

    assign load_fifo = fifo_valid & (~work_valid_q | (take & run_ends));

    always @(posedge clk) begin
        if (!core_rst_n) begin
            work_valid_q <= 1'b0;
        end else if (load_fifo | load_direct) begin
            work_valid_q <= 1'b1;
        end else if (take & run_ends) begin
            work_valid_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load_fifo) begin
            work_first_q <= 1'b1;
            work_head_q <= fifo_data[12:5];
            work_carry_q <= fifo_data[4];
            work_left_q <= {15'd0, fifo_data[3:1]};
            work_last_q <= fifo_data[0];
        end else if (load_direct) begin
            work_first_q <= 1'b1;
            work_head_q <= run_head;
            work_carry_q <= run_carry;
            work_left_q <= run_count;
            work_last_q <= run_last;
        end else if (take) begin
            work_first_q <= 1'b0;
            work_left_q <= work_left_q - {14'd0, written};
        end else if (bulk_taken) begin
            work_left_q <= {14'd0, left_tail};
        end
    end

    // Offer a full beat or a bulk entry to the code queue
    // Entry bits: 73 bulk, 72 TLAST, 71:64 TKEEP, 63:0 data. A bulk entry
    // holds the fill bit in bit 15 and its beat count less one in bits 14:0.
    wire        offer = pack_full_q | bulk;
    wire [14:0] bulk_beats = left_less_nine[17:3];
    wire [73:0] offer_entry = pack_full_q ? {1'b0, pack_last_q, pack_keep_q, pack_data_q} :
                                            {1'b1, 1'b0, 8'hFF, 48'd0, ~work_carry_q, bulk_beats};
    wire        push = pack_full_q & offer_accept;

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

    // Code queue storage in weight SRAMs 2 and 3
    // A full beat goes straight to the slice, as without the queue, while the
    // head register and the SRAMs are empty, and a bulk entry into the head
    // register. Entries that follow a bulk entry or a stored one are written
    // into the SRAMs and read back in order into an empty head register. Each
    // access is one request that the array grants in a cycle in which it does
    // not read the SRAMs. No entry is written while the slice's spare register
    // is full, so that a held code stream stops the packer as early as before.
    reg        request_valid_q;
    reg        request_write_q;
    reg        request_sram_q;
    reg [7:0]  request_row_q;
    reg [7:0]  write_index_q;
    reg [7:0]  read_index_q;
    reg [8:0]  stored_q;
    reg        read_wait_q;

    wire stored_empty = stored_q == 9'd0;
    wire stored_full = stored_q[8];
    wire queue_clear = stored_empty & ~request_valid_q & ~read_wait_q;
    wire head_push = head_valid_q & ~spare_valid_q;
    wire head_pop = head_push & head_final_q;
    wire head_free = ~head_valid_q | head_pop;
    wire beat_direct = pack_full_q & ~head_valid_q & queue_clear & ~spare_valid_q;
    wire bulk_direct = bulk & ~head_valid_q & queue_clear;
    wire write_done = queue_access & request_write_q;
    wire read_done = queue_access & ~request_write_q;
    wire ask_write = offer & (head_valid_q | ~queue_clear) & ~stored_full & ~spare_valid_q;
    wire ask_read = ~stored_empty & ~read_wait_q & head_free;
    wire slice_push = head_push | beat_direct;

    assign offer_accept = beat_direct | bulk_direct | write_done;

    // Place entry i in SRAM 2 + i[0], rows 0 to 31 and 160 to 255
    wire [7:0] write_row = {|write_index_q[7:6], write_index_q[7:1]};
    wire [7:0] read_row = {|read_index_q[7:6], read_index_q[7:1]};

    always @(posedge clk) begin
        if (!core_rst_n) begin
            request_valid_q <= 1'b0;
            request_write_q <= 1'b0;
            request_sram_q <= 1'b0;
            request_row_q <= 8'd0;
            write_index_q <= 8'd0;
            read_index_q <= 8'd0;
            stored_q <= 9'd0;
            read_wait_q <= 1'b0;
        end else begin
            if (request_valid_q) begin
                if (queue_access) begin
                    request_valid_q <= 1'b0;
                end
            end else if (ask_write) begin
                request_valid_q <= 1'b1;
                request_write_q <= 1'b1;
                request_sram_q <= write_index_q[0];
                request_row_q <= write_row;
            end else if (ask_read) begin
                request_valid_q <= 1'b1;
                request_write_q <= 1'b0;
                request_sram_q <= read_index_q[0];
                request_row_q <= read_row;
                read_wait_q <= 1'b1;
            end
            if (write_done) begin
                write_index_q <= write_index_q + 8'd1;
                stored_q <= stored_q + 9'd1;
            end
            if (read_done) begin
                read_index_q <= read_index_q + 8'd1;
                stored_q <= stored_q - 9'd1;
            end
            if (queue_rdata_valid) begin
                read_wait_q <= 1'b0;
            end
        end
    end

    assign queue_request = request_valid_q;
    assign queue_write = request_write_q;
    assign queue_sram = request_sram_q;
    assign queue_row = request_row_q;
    assign queue_wdata = offer_entry;

    // Load the head register with a bulk entry or a queue read
    // A bulk entry is expanded into its fill data at the load, and the head
    // register then sends that beat as often as the entry says.
    wire        head_load = bulk_direct | queue_rdata_valid;
    wire [73:0] head_entry = queue_rdata_valid ? queue_rdata : offer_entry;
    wire        head_entry_bulk = head_entry[73];
    wire        head_clk;

    gec_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head_data_q <= head_entry_bulk ? {64{head_entry[15]}} : head_entry[63:0];
        head_keep_q <= head_entry[71:64];
        head_last_q <= head_entry[72];
    end

    // Count the beats of a bulk entry down to its last
    always @(posedge clk) begin
        if (!core_rst_n) begin
            head_valid_q <= 1'b0;
            head_final_q <= 1'b0;
            head_left_q <= 15'd0;
        end else if (head_load) begin
            head_valid_q <= 1'b1;
            head_final_q <= ~head_entry_bulk | (head_entry[14:0] == 15'd0);
            head_left_q <= head_entry_bulk ? head_entry[14:0] : 15'd0;
        end else if (head_pop) begin
            head_valid_q <= 1'b0;
        end else if (head_push) begin
            head_final_q <= head_left_q == 15'd1;
            head_left_q <= head_left_q - 15'd1;
        end
    end

    // Load the slice
    // m_axis_code_tready reaches only the port load enable, the two valid bits
    // and the transfer counts. Everything upstream sees registers alone.
    wire port_free = ~port_valid_q | m_axis_code_tready;

    wire spare_clk;

    gec_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (slice_push | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    // Take beats from the head register while it holds one, else from the
    // beat assembly
    wire [63:0] slice_data = head_valid_q ? head_data_q : pack_data_q;
    wire [7:0]  slice_keep = head_valid_q ? head_keep_q : pack_keep_q;
    wire        slice_last = head_valid_q ? head_last_q : pack_last_q;

    always @(posedge spare_clk) begin
        spare_data_q <= slice_data;
        spare_keep_q <= slice_keep;
        spare_last_q <= slice_last;
    end

    // Leave TKEEP and TLAST without a reset to keep the TREADY path short.
    // They load from reset assembly registers while TVALID is low, so they
    // are known two cycles into a reset.
    always @(posedge clk) begin
        if (port_free) begin
            port_data_q <= spare_valid_q ? spare_data_q : slice_data;
            port_keep_q <= spare_valid_q ? spare_keep_q : slice_keep;
            port_last_q <= spare_valid_q ? spare_last_q : slice_last;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            port_valid_q <= 1'b0;
            spare_valid_q <= 1'b0;
        end else begin
            if (port_free) begin
                port_valid_q <= spare_valid_q | slice_push;
            end
            spare_valid_q <= (spare_valid_q | slice_push) & ~port_free;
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
    assign out_idle = ~fifo_valid & ~work_valid_q & ~pack_full_q & ~(|pack_keep_q) & ~head_valid_q & stored_empty &
                      ~request_valid_q & ~read_wait_q & ~port_valid_q & ~spare_valid_q & ~(|bytes_pulse_q);

endmodule
