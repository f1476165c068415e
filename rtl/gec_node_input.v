// Node stream input and byte unpacker

module gec_node_input (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire [31:0] s_axis_node_tdata,
    input  wire [3:0]  s_axis_node_tkeep,
    input  wire        s_axis_node_tlast,
    input  wire        s_axis_node_tvalid,
    output wire        s_axis_node_tready,

    input  wire        accept_new,
    output wire        subtree_open,

    output wire        byte_valid,
    output wire [7:0]  byte_data,
    output wire        byte_last,
    input  wire        byte_ready,

    output wire        node_byte_pulse,
    output wire        input_idle
);

    // Port registers
    reg [31:0] port_data_q;
    reg [3:0]  port_keep_q;
    reg        port_last_q;
    reg        port_valid_q;
    reg        ready_q;
    reg        ready_seen_q;

    always @(posedge clk) begin
        port_data_q <= s_axis_node_tdata;
        port_keep_q <= s_axis_node_tkeep;
        port_last_q <= s_axis_node_tlast;
        port_valid_q <= s_axis_node_tvalid;
    end

    // A beat sits in the port registers when TREADY was high at its edge
    wire port_beat = port_valid_q & ready_seen_q;

    // Beat buffer
    wire        buffer_pop;
    wire        buffer_valid;
    wire [36:0] buffer_data;
    wire [1:0]  buffer_count;

    gec_fifo #(
        .WIDTH      (37),
        .DEPTH_BITS (1),
        .GATED      (1)
    ) u_beat_buffer (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .push       (port_beat),
        .push_data  ({port_last_q, port_keep_q, port_data_q}),
        .pop        (buffer_pop),
        .valid      (buffer_valid),
        .data       (buffer_data),
        .count      (buffer_count)
    );

    // Track the open subtree
    reg  subtree_open_q;
    wire open_next = port_beat ? !port_last_q : subtree_open_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            subtree_open_q <= 1'b0;
        end else begin
            subtree_open_q <= open_next;
        end
    end

    // Count the buffer entries already promised, a possible beat at this edge included
    wire [2:0] promised = {1'b0, buffer_count} + {2'b00, port_beat} + {2'b00, ready_q};
    wire       space = (promised <= 3'd1);

    // TREADY is decided a cycle ahead without seeing TLAST, so with no new subtree
    // allowed it stays low every other cycle until the port registers show the last beat.
    wire ready_next = space & (accept_new | (open_next & !ready_q));

    always @(posedge clk) begin
        if (!core_rst_n) begin
            ready_q <= 1'b0;
            ready_seen_q <= 1'b0;
        end else begin
            ready_q <= ready_next;
            ready_seen_q <= ready_q;
        end
    end

    assign s_axis_node_tready = ready_q;
    assign subtree_open = subtree_open_q;

    // Current beat
    reg        beat_valid_q;
    reg [31:0] beat_data_q;
    reg [3:0]  beat_keep_q;
    reg        beat_last_q;

    // Pick the lowest remaining lane
    wire [3:0] lane_select = beat_keep_q & ~(beat_keep_q - 4'd1);
    wire [3:0] rest_keep = beat_keep_q & ~lane_select;
    wire [7:0] lane_byte = ({8{lane_select[0]}} & beat_data_q[7:0])
                         | ({8{lane_select[1]}} & beat_data_q[15:8])
                         | ({8{lane_select[2]}} & beat_data_q[23:16])
                         | ({8{lane_select[3]}} & beat_data_q[31:24]);
    wire       lane_last = beat_last_q & (rest_keep == 4'd0);
    wire       byte_available = beat_valid_q & (beat_keep_q != 4'd0);
    wire       null_beat = beat_valid_q & (beat_keep_q == 4'd0);

    // Hold and output registers
    reg       hold_valid_q;
    reg [7:0] hold_data_q;
    reg       hold_last_q;
    reg       out_valid_q;
    reg [7:0] out_data_q;
    reg       out_last_q;

    // The newest byte waits in the hold register until a later byte or a TLAST shows
    // whether it ends the subtree.
    wire out_free = !out_valid_q | byte_ready;
    wire hold_move = hold_valid_q & (hold_last_q | byte_available) & out_free;
    wire byte_enter = byte_available & (!hold_valid_q | hold_move);
    wire mark_last = null_beat & beat_last_q & hold_valid_q & !hold_last_q;
    wire beat_done = null_beat | (byte_enter & (rest_keep == 4'd0));

    assign buffer_pop = buffer_valid & (!beat_valid_q | beat_done);

    // Load or step the current beat
    always @(posedge clk) begin
        if (!core_rst_n) begin
            beat_valid_q <= 1'b0;
        end else if (buffer_pop) begin
            beat_valid_q <= 1'b1;
        end else if (beat_done) begin
            beat_valid_q <= 1'b0;
        end
    end

    wire beat_clk;

    gec_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (buffer_pop | byte_enter | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        if (buffer_pop) begin
            beat_last_q <= buffer_data[36];
            beat_keep_q <= buffer_data[35:32];
            beat_data_q <= buffer_data[31:0];
        end else if (byte_enter) begin
            beat_keep_q <= rest_keep;
        end
    end

    // Clock the hold and output bytes only when a byte enters or moves
    wire byte_clk;

    gec_clock_gate u_byte_gate (
        .clk         (clk),
        .enable      (byte_enter | mark_last | hold_move | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
    );

    // Fill the hold register
    always @(posedge clk) begin
        if (!core_rst_n) begin
            hold_valid_q <= 1'b0;
        end else if (byte_enter) begin
            hold_valid_q <= 1'b1;
        end else if (hold_move) begin
            hold_valid_q <= 1'b0;
        end
    end

    always @(posedge byte_clk) begin
        if (byte_enter) begin
            hold_data_q <= lane_byte;
            hold_last_q <= lane_last;
        end else if (mark_last) begin
            hold_last_q <= 1'b1;
        end
    end

    // Fill the output register
    always @(posedge clk) begin
        if (!core_rst_n) begin
            out_valid_q <= 1'b0;
        end else if (hold_move) begin
            out_valid_q <= 1'b1;
        end else if (byte_ready) begin
            out_valid_q <= 1'b0;
        end
    end

    always @(posedge byte_clk) begin
        if (hold_move) begin
            out_data_q <= hold_data_q;
            out_last_q <= hold_last_q;
        end
    end

    assign byte_valid = out_valid_q;
    assign byte_data = out_data_q;
    assign byte_last = out_last_q;

    // Count bytes as they leave the beat
    reg byte_pulse_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            byte_pulse_q <= 1'b0;
        end else begin
            byte_pulse_q <= byte_enter;
        end
    end

    assign node_byte_pulse = byte_pulse_q;

    // A beat may still arrive in the cycle after accept_new falls
    assign input_idle = !port_beat
                      & !buffer_valid
                      & !beat_valid_q
                      & !hold_valid_q
                      & !out_valid_q
                      & !subtree_open_q
                      & !(ready_q & !accept_new);

endmodule
