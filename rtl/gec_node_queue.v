// Node queue manager

module gec_node_queue (
    input  wire       clk,
    input  wire       core_rst_n,
    input  wire       scan_en,

    input  wire       byte_valid,
    input  wire [7:0] byte_data,
    input  wire       byte_last,
    output wire       byte_ready,

    output wire       node_valid,
    output wire [7:0] node_symbol,
    output wire       node_last,
    output wire [7:0] node_parent,
    output wire [7:0] node_grandparent,
    output wire [7:0] node_sibling,
    output wire [5:0] node_octdepth,
    input  wire       node_ready,

    output wire [2:0] err_pulse,
    output wire       nodeq_idle
);

    // Level counts hold 8 x 65,535 entries, the most that a subtree of the specified length can produce
    localparam COUNT_BITS = 19;
    localparam LIST_BITS = 11;

    localparam STATE_IDLE = 3'd0;
    localparam STATE_READ = 3'd1;
    localparam STATE_WAIT = 3'd2;
    localparam STATE_WORK = 3'd3;
    localparam STATE_FINISH = 3'd4;

    reg [2:0] state_q;

    // Subtree state
    reg                  at_root_q;
    reg                  complete_q;
    reg                  list_select_q;
    reg [2:0]            level_depth_q;
    reg [COUNT_BITS-1:0] level_count_q;
    reg [COUNT_BITS-1:0] byte_index_q;
    reg [COUNT_BITS-1:0] next_count_q;
    reg [7:0]            previous_byte_q;

    // Current byte
    reg        symbol_last_q;
    reg [7:0]  symbol_q;
    reg        kind_entry_q;
    reg        kind_root_q;
    reg        kind_excess_q;
    reg        kind_zero_q;
    reg        level_end_q;
    reg [22:0] read0_q;
    reg [22:0] read1_q;
    reg [7:0]  remaining_q;
    reg        first_q;
    reg        emitted_q;

    // Child write stage
    reg                 write_valid_q;
    reg [LIST_BITS-1:0] write_addr_q;
    reg [22:0]          write_data_q;

    // Node output register
    reg       node_valid_q;
    reg [7:0] node_symbol_q;
    reg       node_last_q;
    reg [7:0] node_parent_q;
    reg [7:0] node_grandparent_q;
    reg [7:0] node_sibling_q;
    reg [5:0] node_octdepth_q;

    reg [2:0] err_q;

    wire state_idle = (state_q == STATE_IDLE);
    wire state_read = (state_q == STATE_READ);
    wire state_wait = (state_q == STATE_WAIT);
    wire state_work = (state_q == STATE_WORK);
    wire state_finish = (state_q == STATE_FINISH);

    assign byte_ready = state_idle;
    wire byte_take = byte_valid & state_idle;

    // Classify the byte
    wire index_in_list = (byte_index_q[COUNT_BITS-1:LIST_BITS] == {(COUNT_BITS-LIST_BITS){1'b0}});
    wire read_entry = !at_root_q & !complete_q & index_in_list;
    wire missing_entry = !at_root_q & !complete_q & !index_in_list;
    wire [COUNT_BITS-1:0] byte_index_next = byte_index_q + 1'b1;

    // Node lists
    wire [38:0] list0_rdata;
    wire [38:0] list1_rdata;
    wire        list_read = state_read & read_entry;
    wire        list0_write = write_valid_q & list_select_q;
    wire        list1_write = write_valid_q & !list_select_q;

    gec_sram_2048x39 u_list0 (
        .clk   (clk),
        .ce    ((list_read & !list_select_q) | list0_write),
        .we    (list0_write),
        .addr  (list_select_q ? write_addr_q : byte_index_q[LIST_BITS-1:0]),
        .wdata ({16'd0, write_data_q}),
        .rdata (list0_rdata)
    );

    gec_sram_2048x39 u_list1 (
        .clk   (clk),
        .ce    ((list_read & list_select_q) | list1_write),
        .we    (list1_write),
        .addr  (list_select_q ? byte_index_q[LIST_BITS-1:0] : write_addr_q),
        .wdata ({16'd0, write_data_q}),
        .rdata (list1_rdata)
    );

    // Capture both lists' read data and choose later, so no logic follows the macro outputs
    wire read_clk;

    gec_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (state_wait | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read0_q <= list0_rdata[22:0];
        read1_q <= list1_rdata[22:0];
    end

    // Select the entry of the byte
    wire [22:0] list_entry = list_select_q ? read1_q : read0_q;
    wire [22:0] entry = kind_entry_q ? list_entry : {22'd0, kind_root_q};
    wire [7:0]  entry_parent = entry[22:15];
    wire [7:0]  entry_grandparent = entry[14:7];
    wire [2:0]  entry_octant = entry[6:4];
    wire [2:0]  entry_depth = entry[3:1];
    wire        entry_first_child = entry[0];

    // Pick the lowest remaining child
    wire [7:0] child_select = remaining_q & ~(remaining_q - 8'd1);
    wire [7:0] remaining_next = remaining_q & ~child_select;
    wire [2:0] child_octant;
    assign child_octant[0] = child_select[1] | child_select[3] | child_select[5] | child_select[7];
    assign child_octant[1] = child_select[2] | child_select[3] | child_select[6] | child_select[7];
    assign child_octant[2] = child_select[4] | child_select[5] | child_select[6] | child_select[7];
    wire [2:0] child_depth = (level_depth_q == 3'd7) ? 3'd7 : level_depth_q + 3'd1;
    wire       child_pending = state_work & (remaining_q != 8'd0);
    wire       child_fits = (next_count_q[COUNT_BITS-1:LIST_BITS] == {(COUNT_BITS-LIST_BITS){1'b0}});

    // Emit the node once the output register is free
    wire emit = state_work & !emitted_q & (!node_valid_q | node_ready);
    wire work_done = state_work & (remaining_next == 8'd0) & (emitted_q | emit);

    // Step the byte sequence
    always @(posedge clk) begin
        if (!core_rst_n) begin
            state_q <= STATE_IDLE;
        end else begin
            case (state_q)
                STATE_IDLE: begin
                    if (byte_valid) begin
                        state_q <= STATE_READ;
                    end
                end
                STATE_READ: begin
                    state_q <= STATE_WAIT;
                end
                STATE_WAIT: begin
                    state_q <= STATE_WORK;
                end
                STATE_WORK: begin
                    if (work_done) begin
                        state_q <= STATE_FINISH;
                    end
                end
                default: begin
                    state_q <= STATE_IDLE;
                end
            endcase
        end
    end

    // Clock the byte, its kind and the previous byte on the steps that load them
    wire byte_clk;

    gec_clock_gate u_byte_gate (
        .clk         (clk),
        .enable      (byte_take | state_read | state_finish | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
    );

    // Take the byte
    always @(posedge byte_clk) begin
        if (byte_take) begin
            symbol_q <= byte_data;
            symbol_last_q <= byte_last;
        end
    end

    // Record the byte's kind and whether it ends its level
    always @(posedge byte_clk) begin
        if (state_read) begin
            kind_entry_q <= read_entry;
            kind_root_q <= at_root_q;
            kind_excess_q <= complete_q;
            kind_zero_q <= missing_entry | complete_q;
            level_end_q <= (byte_index_next == level_count_q);
        end
    end

    // Prepare the children, none for an excess byte
    always @(posedge clk) begin
        if (state_wait) begin
            remaining_q <= kind_excess_q ? 8'd0 : symbol_q;
            first_q <= 1'b1;
            emitted_q <= 1'b0;
        end else if (state_work) begin
            if (remaining_q != 8'd0) begin
                remaining_q <= remaining_next;
                first_q <= 1'b0;
            end
            if (emit) begin
                emitted_q <= 1'b1;
            end
        end
    end

    // Write one child entry a cycle
    always @(posedge clk) begin
        if (!core_rst_n) begin
            write_valid_q <= 1'b0;
        end else begin
            write_valid_q <= child_pending & child_fits;
        end
    end

    wire write_clk;

    gec_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (child_pending | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_addr_q <= next_count_q[LIST_BITS-1:0];
        write_data_q <= {symbol_q, entry_parent, child_octant, child_depth, first_q};
    end

    // Update the level and subtree state after the byte
    always @(posedge clk) begin
        if (!core_rst_n) begin
            at_root_q <= 1'b1;
            complete_q <= 1'b0;
            list_select_q <= 1'b0;
            level_depth_q <= 3'd0;
            level_count_q <= {{(COUNT_BITS-1){1'b0}}, 1'b1};
            byte_index_q <= {COUNT_BITS{1'b0}};
            next_count_q <= {COUNT_BITS{1'b0}};
        end else if (child_pending) begin
            next_count_q <= next_count_q + 1'b1;
        end else if (state_finish) begin
            if (symbol_last_q) begin
                at_root_q <= 1'b1;
                complete_q <= 1'b0;
                level_depth_q <= 3'd0;
                level_count_q <= {{(COUNT_BITS-1){1'b0}}, 1'b1};
                byte_index_q <= {COUNT_BITS{1'b0}};
                next_count_q <= {COUNT_BITS{1'b0}};
            end else if (!kind_excess_q & level_end_q) begin
                at_root_q <= 1'b0;
                complete_q <= (next_count_q == {COUNT_BITS{1'b0}});
                list_select_q <= !list_select_q;
                level_depth_q <= child_depth;
                level_count_q <= next_count_q;
                byte_index_q <= {COUNT_BITS{1'b0}};
                next_count_q <= {COUNT_BITS{1'b0}};
            end else if (!kind_excess_q) begin
                byte_index_q <= byte_index_next;
            end
        end
    end

    always @(posedge byte_clk) begin
        if (state_finish) begin
            previous_byte_q <= symbol_q;
        end
    end

    // Load the node output register
    always @(posedge clk) begin
        if (!core_rst_n) begin
            node_valid_q <= 1'b0;
        end else if (emit) begin
            node_valid_q <= 1'b1;
        end else if (node_ready) begin
            node_valid_q <= 1'b0;
        end
    end

    wire node_clk;

    gec_clock_gate u_node_gate (
        .clk         (clk),
        .enable      (emit | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (node_clk)
    );

    always @(posedge node_clk) begin
        node_symbol_q <= symbol_q;
        node_last_q <= symbol_last_q;
        node_parent_q <= entry_parent;
        node_grandparent_q <= entry_grandparent;
        node_sibling_q <= (kind_zero_q | entry_first_child) ? 8'd0 : previous_byte_q;
        node_octdepth_q <= {entry_depth, entry_octant};
    end

    assign node_valid = node_valid_q;
    assign node_symbol = node_symbol_q;
    assign node_last = node_last_q;
    assign node_parent = node_parent_q;
    assign node_grandparent = node_grandparent_q;
    assign node_sibling = node_sibling_q;
    assign node_octdepth = node_octdepth_q;

    // Report errors: bit 0 overflow, bit 1 early TLAST, bit 2 excess byte
    always @(posedge clk) begin
        if (!core_rst_n) begin
            err_q <= 3'd0;
        end else begin
            err_q[0] <= (state_read & missing_entry) | (child_pending & !child_fits);
            err_q[1] <= state_finish & symbol_last_q & (kind_excess_q | !level_end_q);
            err_q[2] <= state_read & complete_q;
        end
    end

    assign err_pulse = err_q;
    assign nodeq_idle = state_idle & !node_valid_q;

endmodule
