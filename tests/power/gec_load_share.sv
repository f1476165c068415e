// Register bank load share

// Release 1.4 moves the FIFO words and hidden buffers into generate blocks,
// gates the banks that load without an enable in 1.3 and holds the
// probability unit's input stage between logits. The Makefile defines
// GEC_RELEASE_1_4 for that release.
`ifdef GEC_RELEASE_1_4
`define GEC_GATED 1'b1
`define GEC_GATE_ENABLE(gate) gate.enable
`define GEC_GATED_ENTRY(fifo, slot) fifo.g_gated.g_entry[slot].entry_q
`define GEC_PLAIN_ENTRY(fifo, slot) fifo.g_plain.entry_q[slot]
`define GEC_HIDDEN_BUFFERS {gec_mac_hidden.buffer1, gec_mac_hidden.buffer0}
`define GEC_LOGIT_LOAD gec_prob.logit_valid
`else
`define GEC_GATED 1'b0
`define GEC_GATE_ENABLE(gate) 1'b1
`define GEC_GATED_ENTRY(fifo, slot) fifo.entry_q[slot]
`define GEC_PLAIN_ENTRY(fifo, slot) fifo.entry_q[slot]
`define GEC_HIDDEN_BUFFERS {gec_mac_hidden.buffer1_q, gec_mac_hidden.buffer0_q}
`define GEC_LOGIT_LOAD 1'b1
`endif

package gec_load_share_pkg;

    bit     counting = 1'b0;
    longint cycles = 0;

    // Totals by bank, summed over the bank's instances
    int     instances [string];
    int     flops [string];
    bit     has_enable [string];
    bit     has_need [string];
    longint enabled [string];
    longint needed [string];
    longint changed [string];
    longint toggles [string];

    // Edges passed by each clock gate, by instance path
    string  top_scope;
    longint gate_edges [string];

    // Drop the last name of a hierarchical path
    function automatic string parent_scope(string path);
        for (int index = path.len() - 1; index > 0; index--) begin
            if (path[index] == ".") begin
                return path.substr(0, index - 1);
            end
        end
        return path;
    endfunction

endpackage

// One register bank. Counting starts with the clk edge after the first node
// beat. A value change is seen one edge of the bank's own clock late, so
// change counts and enable counts cover windows of equal length, one edge apart.
module gec_load_counter #(
    parameter string BANK = "",
    parameter int    WIDTH = 1,
    parameter bit    HAS_ENABLE = 1'b1,
    parameter bit    HAS_NEED = 1'b0
) (
    input wire             clk,
    input wire             enable,
    input wire             need,
    input wire [WIDTH-1:0] value
);

    import gec_load_share_pkg::*;

    logic [WIDTH-1:0] previous;

    // Register the bank
    initial begin
        if (!instances.exists(BANK)) begin
            instances[BANK] = 0;
            flops[BANK] = 0;
            enabled[BANK] = 0;
            needed[BANK] = 0;
            changed[BANK] = 0;
            toggles[BANK] = 0;
        end
        instances[BANK] += 1;
        flops[BANK] += WIDTH;
        has_enable[BANK] = HAS_ENABLE;
        has_need[BANK] = HAS_NEED;
    end

    // Count at each edge of the bank's clock
    always @(posedge clk) begin
        if (counting) begin
            if (enable) begin
                enabled[BANK] += 1;
            end
            if (need) begin
                needed[BANK] += 1;
            end
            if (value != previous) begin
                changed[BANK] += 1;
            end
            toggles[BANK] += longint'($countones(value ^ previous));
        end
        previous = value;
    end

endmodule

// One clock gate. The enable seen at a clk edge is the one that the gate's
// latch holds, so counting it there keeps gate edges and cycles in step.
module gec_gate_load (
    input wire clk,
    input wire enable,
    input wire test_enable
);

    import gec_load_share_pkg::*;

    string path;

    initial begin
        path = $sformatf("%m");
        gate_edges[path] = 0;
    end

    always @(posedge clk) begin
        if (counting && (enable || test_enable)) begin
            gate_edges[path] += 1;
        end
    end

endmodule

// Window, totals and report, bound into the top
module gec_load_share (
    input wire clk,
    input wire node_beat
);

    import gec_load_share_pkg::*;

    // Name gates from the top
    initial begin
        top_scope = parent_scope($sformatf("%m"));
    end

    // Start at the first node beat
    always @(posedge clk) begin
        if (counting) begin
            cycles += 1;
        end else if (node_beat) begin
            counting <= 1'b1;
            $display("load share: first node beat at %0.3f ns, counting from the next clk edge", $realtime);
        end
    end

    // Print one line a bank and write the table
    final begin
        string path;
        int    file;

        if (!counting) begin
            $display("load share: FAIL, no node beat was seen");
        end else begin
            file = 0;
            if ($value$plusargs("load_share=%s", path)) begin
                file = $fopen(path, "w");
                if (file == 0) begin
                    $display("load share: FAIL, cannot write %s", path);
                end else begin
                    $fdisplay(file, "bank\tinstances\tflops\tcycles\tenable_cycles\tneed_cycles\tchange_cycles\tbit_toggles");
                end
            end
            foreach (instances[bank]) begin
                string enable_text;
                string need_text;

                enable_text = has_enable[bank] ? $sformatf("%0d", enabled[bank]) : "-";
                need_text = has_need[bank] ? $sformatf("%0d", needed[bank]) : "-";
                $display("load share: %s instances %0d flops %0d cycles %0d enabled %s needed %s changed %0d toggles %0d",
                         bank, instances[bank], flops[bank], cycles, enable_text, need_text,
                         changed[bank], toggles[bank]);
                if (file != 0) begin
                    $fdisplay(file, "%s\t%0d\t%0d\t%0d\t%s\t%s\t%0d\t%0d", bank, instances[bank], flops[bank],
                              cycles, enable_text, need_text, changed[bank], toggles[bank]);
                end
            end
            if (file != 0) begin
                $fclose(file);
                $display("load share: wrote %0d banks to %s", instances.num(), path);
            end

            file = 0;
            if ($value$plusargs("gate_share=%s", path)) begin
                file = $fopen(path, "w");
                if (file == 0) begin
                    $display("gate share: FAIL, cannot write %s", path);
                end else begin
                    $fdisplay(file, "gate\tcycles\tedges");
                end
            end
            foreach (gate_edges[scope]) begin
                string gate;

                // Name the gate as the netlist does, below the top
                gate = parent_scope(scope);
                gate = gate.substr(top_scope.len() + 1, gate.len() - 1);
                $display("gate share: %s cycles %0d edges %0d", gate, cycles, gate_edges[scope]);
                if (file != 0) begin
                    $fdisplay(file, "%s\t%0d\t%0d", gate, cycles, gate_edges[scope]);
                end
            end
            if (file != 0) begin
                $fclose(file);
                $display("gate share: wrote %0d gates to %s", gate_edges.num(), path);
            end
        end
    end

endmodule

// Context unit
module gec_context_load (
    input wire clk
);

    // Name the stage that each element register waits for
    wire [6:0] stage = gec_context.stage_valid_q;

    gec_load_counter #(.BANK("context.index"), .WIDTH(30)) u_index (
        .clk    (clk),
        .enable (gec_context.node_take),
        .need   (1'b0),
        .value  ({gec_context.parent_index_q, gec_context.grandparent_index_q,
                  gec_context.sibling_index_q, gec_context.octdepth_index_q})
    );

    gec_load_counter #(.BANK("context.parent_row"), .WIDTH(256), .HAS_ENABLE(`GEC_GATED), .HAS_NEED(1'b1)) u_parent_row (
        .clk    (clk),
        .enable (`GEC_GATE_ENABLE(gec_context.u_parent_row_gate)),
        .need   (stage[1]),
        .value  (gec_context.parent_row_q)
    );

    gec_load_counter #(.BANK("context.grandparent_row"), .WIDTH(256), .HAS_ENABLE(`GEC_GATED), .HAS_NEED(1'b1)) u_grandparent_row (
        .clk    (clk),
        .enable (`GEC_GATE_ENABLE(gec_context.u_grandparent_row_gate)),
        .need   (stage[1]),
        .value  (gec_context.grandparent_row_q)
    );

    gec_load_counter #(.BANK("context.sibling_row"), .WIDTH(256), .HAS_ENABLE(`GEC_GATED), .HAS_NEED(1'b1)) u_sibling_row (
        .clk    (clk),
        .enable (`GEC_GATE_ENABLE(gec_context.u_sibling_row_gate)),
        .need   (stage[1]),
        .value  (gec_context.sibling_row_q)
    );

    gec_load_counter #(.BANK("context.octdepth_row"), .WIDTH(256), .HAS_ENABLE(`GEC_GATED), .HAS_NEED(1'b1)) u_octdepth_row (
        .clk    (clk),
        .enable (`GEC_GATE_ENABLE(gec_context.u_octdepth_row_gate)),
        .need   (stage[1]),
        .value  (gec_context.octdepth_row_q)
    );

    genvar element;

    generate
        for (element = 0; element < 32; element = element + 1) begin : g_element
            gec_load_counter #(.BANK("context.pair"), .WIDTH(18), .HAS_ENABLE(`GEC_GATED), .HAS_NEED(1'b1)) u_pair (
                .clk    (clk),
                .enable (`GEC_GATE_ENABLE(gec_context.u_pair_first_gate)),
                .need   (stage[2]),
                .value  ({gec_context.g_element[element].pair_first_q, gec_context.g_element[element].pair_second_q})
            );

            gec_load_counter #(.BANK("context.sum"), .WIDTH(10), .HAS_ENABLE(`GEC_GATED), .HAS_NEED(1'b1)) u_sum (
                .clk    (clk),
                .enable (`GEC_GATE_ENABLE(gec_context.u_sum_gate)),
                .need   (stage[3]),
                .value  (gec_context.g_element[element].sum_q)
            );

            gec_load_counter #(.BANK("context.requant_round"), .WIDTH(17), .HAS_ENABLE(`GEC_GATED), .HAS_NEED(1'b1)) u_round (
                .clk    (clk),
                .enable (`GEC_GATE_ENABLE(gec_context.u_requant_gate)),
                .need   (stage[4]),
                .value  ({gec_context.g_element[element].u_requant.rounded_q,
                          gec_context.g_element[element].u_requant.negative_q,
                          gec_context.g_element[element].u_requant.shift_q})
            );

            gec_load_counter #(.BANK("context.requant_result"), .WIDTH(8), .HAS_ENABLE(`GEC_GATED), .HAS_NEED(1'b1)) u_result (
                .clk    (clk),
                .enable (`GEC_GATE_ENABLE(gec_context.u_requant_gate)),
                .need   (stage[5]),
                .value  (gec_context.g_element[element].u_requant.result)
            );
        end
    endgenerate

    // Stage k of the chain is needed on the edge after stage k-1 was valid
    gec_load_counter #(.BANK("context.symbol_stages"), .WIDTH(63), .HAS_ENABLE(`GEC_GATED), .HAS_NEED(1'b1)) u_symbol_stages (
        .clk    (clk),
        .enable (`GEC_GATE_ENABLE(gec_context.u_symbol_gate)),
        .need   (gec_context.node_take | (|stage[5:0])),
        .value  ({gec_context.stage_symbol_q[6], gec_context.stage_symbol_q[5], gec_context.stage_symbol_q[4],
                  gec_context.stage_symbol_q[3], gec_context.stage_symbol_q[2], gec_context.stage_symbol_q[1],
                  gec_context.stage_symbol_q[0]})
    );

    gec_load_counter #(.BANK("context.fifo"), .WIDTH(512)) u_fifo (
        .clk    (clk),
        .enable (gec_context.u_context_fifo.push),
        .need   (1'b0),
        .value  ({`GEC_GATED_ENTRY(gec_context.u_context_fifo, 1), `GEC_GATED_ENTRY(gec_context.u_context_fifo, 0)})
    );

    gec_load_counter #(.BANK("context.symbol_queue"), .WIDTH(36)) u_symbol_queue (
        .clk    (clk),
        .enable (gec_context.u_symbol_queue.push),
        .need   (1'b0),
        .value  ({`GEC_PLAIN_ENTRY(gec_context.u_symbol_queue, 3), `GEC_PLAIN_ENTRY(gec_context.u_symbol_queue, 2),
                  `GEC_PLAIN_ENTRY(gec_context.u_symbol_queue, 1), `GEC_PLAIN_ENTRY(gec_context.u_symbol_queue, 0)})
    );

endmodule

// Hidden layer
module gec_hidden_load (
    input wire clk
);

    gec_load_counter #(.BANK("hidden.rectified"), .WIDTH(37)) u_rectified (
        .clk    (clk),
        .enable (gec_mac_hidden.drain_valid),
        .need   (1'b0),
        .value  ({gec_mac_hidden.rectified_q, gec_mac_hidden.rectified_index_q, gec_mac_hidden.rectified_buffer_q})
    );

    gec_load_counter #(.BANK("hidden.requant"), .WIDTH(47)) u_requant (
        .clk    (clk),
        .enable (gec_mac_hidden.u_requant.enable),
        .need   (1'b0),
        .value  ({gec_mac_hidden.u_requant.rounded_q, gec_mac_hidden.u_requant.negative_q,
                  gec_mac_hidden.u_requant.shift_q, gec_mac_hidden.u_requant.result})
    );

    gec_load_counter #(.BANK("hidden.stage_tags"), .WIDTH(12)) u_stage_tags (
        .clk    (clk),
        .enable (gec_mac_hidden.rectified_valid_q | gec_mac_hidden.rounded_valid_q),
        .need   (1'b0),
        .value  ({gec_mac_hidden.rounded_index_q, gec_mac_hidden.rounded_buffer_q,
                  gec_mac_hidden.scaled_index_q, gec_mac_hidden.scaled_buffer_q})
    );

    // Each load writes one 7-bit element of one buffer
    gec_load_counter #(.BANK("hidden.buffers"), .WIDTH(448)) u_buffers (
        .clk    (clk),
        .enable (gec_mac_hidden.scaled_valid_q),
        .need   (1'b0),
        .value  (`GEC_HIDDEN_BUFFERS)
    );

endmodule

// MAC array outside the lanes
module gec_mac_array_load (
    input wire clk
);

    gec_load_counter #(.BANK("mac.context"), .WIDTH(256)) u_context (
        .clk    (clk),
        .enable (gec_mac_array.context_load),
        .need   (1'b0),
        .value  (gec_mac_array.context_q)
    );

    gec_load_counter #(.BANK("mac.issue"), .WIDTH(16)) u_issue (
        .clk    (clk),
        .enable (gec_mac_array.issue_valid),
        .need   (1'b0),
        .value  ({gec_mac_array.sram_row_q, gec_mac_array.activation_source_q})
    );

    genvar group;

    // Group copies load on every edge of their gated clock
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            gec_load_counter #(.BANK("mac.group_copies"), .WIDTH(9)) u_copies (
                .clk    (gec_mac_array.group_clk[group]),
                .enable (1'b1),
                .need   (1'b0),
                .value  ({gec_mac_array.g_group[group].activation_q, gec_mac_array.g_group[group].first_q})
            );
        end
    endgenerate

endmodule

// MAC lane, behind the group and chain gates
module gec_mac_lane_load (
    input wire clk
);

    gec_load_counter #(.BANK("lane.operands"), .WIDTH(16)) u_operands (
        .clk    (gec_mac_lane.lane_clk),
        .enable (1'b1),
        .need   (1'b0),
        .value  ({gec_mac_lane.weight_q, gec_mac_lane.activation_q})
    );

    gec_load_counter #(.BANK("lane.product"), .WIDTH(16)) u_product (
        .clk    (gec_mac_lane.lane_clk),
        .enable (1'b1),
        .need   (1'b0),
        .value  (gec_mac_lane.product_q)
    );

    gec_load_counter #(.BANK("lane.accumulator"), .WIDTH(33)) u_accumulator (
        .clk    (gec_mac_lane.lane_clk),
        .enable (1'b1),
        .need   (1'b0),
        .value  ({gec_mac_lane.accumulator_q, gec_mac_lane.first_row_q})
    );

    gec_load_counter #(.BANK("lane.result"), .WIDTH(33)) u_result (
        .clk    (gec_mac_lane.result_clk),
        .enable (1'b1),
        .need   (1'b0),
        .value  ({gec_mac_lane.result_q, gec_mac_lane.load_result_q})
    );

endmodule

// Node queue
module gec_node_queue_load (
    input wire clk
);

    gec_load_counter #(.BANK("nodeq.byte"), .WIDTH(9)) u_byte (
        .clk    (clk),
        .enable (gec_node_queue.byte_take),
        .need   (1'b0),
        .value  ({gec_node_queue.symbol_q, gec_node_queue.symbol_last_q})
    );

    gec_load_counter #(.BANK("nodeq.kind"), .WIDTH(5)) u_kind (
        .clk    (clk),
        .enable (gec_node_queue.state_read),
        .need   (1'b0),
        .value  ({gec_node_queue.kind_entry_q, gec_node_queue.kind_root_q, gec_node_queue.kind_excess_q,
                  gec_node_queue.kind_zero_q, gec_node_queue.level_end_q})
    );

    gec_load_counter #(.BANK("nodeq.list_read"), .WIDTH(46)) u_list_read (
        .clk    (clk),
        .enable (gec_node_queue.state_wait),
        .need   (1'b0),
        .value  ({gec_node_queue.read0_q, gec_node_queue.read1_q})
    );

    gec_load_counter #(.BANK("nodeq.children"), .WIDTH(10)) u_children (
        .clk    (clk),
        .enable (gec_node_queue.state_wait | gec_node_queue.state_work),
        .need   (1'b0),
        .value  ({gec_node_queue.remaining_q, gec_node_queue.first_q, gec_node_queue.emitted_q})
    );

    gec_load_counter #(.BANK("nodeq.child_write"), .WIDTH(34)) u_child_write (
        .clk    (clk),
        .enable (gec_node_queue.child_pending),
        .need   (1'b0),
        .value  ({gec_node_queue.write_addr_q, gec_node_queue.write_data_q})
    );

    gec_load_counter #(.BANK("nodeq.level_state"), .WIDTH(63)) u_level_state (
        .clk    (clk),
        .enable (gec_node_queue.child_pending | gec_node_queue.state_finish),
        .need   (1'b0),
        .value  ({gec_node_queue.at_root_q, gec_node_queue.complete_q, gec_node_queue.list_select_q,
                  gec_node_queue.level_depth_q, gec_node_queue.level_count_q, gec_node_queue.byte_index_q,
                  gec_node_queue.next_count_q})
    );

    gec_load_counter #(.BANK("nodeq.previous_byte"), .WIDTH(8)) u_previous_byte (
        .clk    (clk),
        .enable (gec_node_queue.state_finish),
        .need   (1'b0),
        .value  (gec_node_queue.previous_byte_q)
    );

    gec_load_counter #(.BANK("nodeq.node_out"), .WIDTH(39)) u_node_out (
        .clk    (clk),
        .enable (gec_node_queue.emit),
        .need   (1'b0),
        .value  ({gec_node_queue.node_symbol_q, gec_node_queue.node_last_q, gec_node_queue.node_parent_q,
                  gec_node_queue.node_grandparent_q, gec_node_queue.node_sibling_q, gec_node_queue.node_octdepth_q})
    );

endmodule

// Node stream input
module gec_node_input_load (
    input wire clk
);

    gec_load_counter #(.BANK("input.port"), .WIDTH(38), .HAS_ENABLE(1'b0), .HAS_NEED(1'b1)) u_port (
        .clk    (clk),
        .enable (1'b1),
        .need   (gec_node_input.s_axis_node_tvalid & gec_node_input.ready_q),
        .value  ({gec_node_input.port_data_q, gec_node_input.port_keep_q, gec_node_input.port_last_q,
                  gec_node_input.port_valid_q})
    );

    gec_load_counter #(.BANK("input.beat_buffer"), .WIDTH(74)) u_beat_buffer (
        .clk    (clk),
        .enable (gec_node_input.u_beat_buffer.push),
        .need   (1'b0),
        .value  ({`GEC_GATED_ENTRY(gec_node_input.u_beat_buffer, 1), `GEC_GATED_ENTRY(gec_node_input.u_beat_buffer, 0)})
    );

    gec_load_counter #(.BANK("input.beat"), .WIDTH(37)) u_beat (
        .clk    (clk),
        .enable (gec_node_input.buffer_pop | gec_node_input.byte_enter),
        .need   (1'b0),
        .value  ({gec_node_input.beat_data_q, gec_node_input.beat_keep_q, gec_node_input.beat_last_q})
    );

    gec_load_counter #(.BANK("input.hold"), .WIDTH(9)) u_hold (
        .clk    (clk),
        .enable (gec_node_input.byte_enter | gec_node_input.mark_last),
        .need   (1'b0),
        .value  ({gec_node_input.hold_data_q, gec_node_input.hold_last_q})
    );

    gec_load_counter #(.BANK("input.out"), .WIDTH(9)) u_out (
        .clk    (clk),
        .enable (gec_node_input.hold_move),
        .need   (1'b0),
        .value  ({gec_node_input.out_data_q, gec_node_input.out_last_q})
    );

endmodule

// Output staging
module gec_code_output_load (
    input wire clk
);

    gec_load_counter #(.BANK("output.pack"), .WIDTH(64)) u_pack (
        .clk    (clk),
        .enable (gec_code_output.take),
        .need   (1'b0),
        .value  (gec_code_output.pack_data_q)
    );

    gec_load_counter #(.BANK("output.spare"), .WIDTH(73)) u_spare (
        .clk    (clk),
        .enable (gec_code_output.push),
        .need   (1'b0),
        .value  ({gec_code_output.spare_data_q, gec_code_output.spare_keep_q, gec_code_output.spare_last_q})
    );

    gec_load_counter #(.BANK("output.port"), .WIDTH(73)) u_port (
        .clk    (clk),
        .enable (gec_code_output.port_free),
        .need   (1'b0),
        .value  ({gec_code_output.port_data_q, gec_code_output.port_keep_q, gec_code_output.port_last_q})
    );

endmodule

// Probability unit, on the coder gate's clock
module gec_prob_load (
    input wire clk
);

    gec_load_counter #(.BANK("prob.input"), .WIDTH(71), .HAS_NEED(1'b1)) u_input (
        .clk    (clk),
        .enable (`GEC_LOGIT_LOAD),
        .need   (gec_prob.logit_valid),
        .value  ({gec_prob.in_lo_q, gec_prob.in_hi_q, gec_prob.in_pass_q, gec_prob.in_index_q})
    );

    gec_load_counter #(.BANK("prob.logit_delay"), .WIDTH(192)) u_logit_delay (
        .clk    (clk),
        .enable (1'b1),
        .need   (1'b0),
        .value  ({gec_prob.delay_lo_q, gec_prob.delay_hi_q, gec_prob.wait_lo_q, gec_prob.wait_hi_q,
                  gec_prob.aligned_lo_q, gec_prob.aligned_hi_q})
    );

    gec_load_counter #(.BANK("prob.bias_sum"), .WIDTH(160)) u_bias_sum (
        .clk    (clk),
        .enable (1'b1),
        .need   (1'b0),
        .value  ({gec_prob.bias_q, gec_prob.bias_lo_q, gec_prob.bias_hi_q, gec_prob.sum_lo_q, gec_prob.sum_hi_q})
    );

    gec_load_counter #(.BANK("prob.requant"), .WIDTH(94)) u_requant (
        .clk    (clk),
        .enable (1'b1),
        .need   (1'b0),
        .value  ({gec_prob.u_requant_lo.rounded_q, gec_prob.u_requant_lo.negative_q, gec_prob.u_requant_lo.shift_q,
                  gec_prob.u_requant_lo.result, gec_prob.u_requant_hi.rounded_q, gec_prob.u_requant_hi.negative_q,
                  gec_prob.u_requant_hi.shift_q, gec_prob.u_requant_hi.result})
    );

    gec_load_counter #(.BANK("prob.frequency"), .WIDTH(120)) u_frequency (
        .clk    (clk),
        .enable (1'b1),
        .need   (1'b0),
        .value  ({gec_prob.freq_lo_q, gec_prob.freq_hi_q, gec_prob.pair_cum_q, gec_prob.pair_total_q,
                  gec_prob.pair_freq_q, gec_prob.pair_hit_q, gec_prob.tag_pipe_q})
    );

    gec_load_counter #(.BANK("prob.accumulator"), .WIDTH(55)) u_accumulator (
        .clk    (clk),
        .enable (gec_prob.accumulate),
        .need   (1'b0),
        .value  ({gec_prob.cum_q, gec_prob.freq_q, gec_prob.total_q})
    );

    gec_load_counter #(.BANK("prob.results"), .WIDTH(112)) u_results (
        .clk    (clk),
        .enable (gec_prob.push),
        .need   (1'b0),
        .value  ({gec_prob.entry0_q, gec_prob.entry1_q})
    );

endmodule

// Range coder, on the coder gate's clock
module gec_range_coder_load (
    input wire clk
);

    gec_load_counter #(.BANK("coder.operands"), .WIDTH(56)) u_operands (
        .clk    (clk),
        .enable (gec_range_coder.start),
        .need   (1'b0),
        .value  ({gec_range_coder.cum_q, gec_range_coder.freq_q, gec_range_coder.total_q, gec_range_coder.last_q})
    );

    gec_load_counter #(.BANK("coder.arithmetic"), .WIDTH(180)) u_arithmetic (
        .clk    (clk),
        // State bit 3 is RESOLVE
        .enable (gec_range_coder.start | gec_range_coder.multiplying | gec_range_coder.state_q[3]),
        .need   (1'b0),
        .value  ({gec_range_coder.remainder_q, gec_range_coder.dividend_q, gec_range_coder.step_q,
                  gec_range_coder.quotient_bit_q, gec_range_coder.low_sum_q, gec_range_coder.low_carry_q,
                  gec_range_coder.range_sum_q, gec_range_coder.range_carry_q})
    );

    gec_load_counter #(.BANK("coder.state"), .WIDTH(96)) u_state (
        .clk    (clk),
        .enable (1'b1),
        .need   (1'b0),
        .value  ({gec_range_coder.low_q, gec_range_coder.range_q, gec_range_coder.cache_q,
                  gec_range_coder.pending_q, gec_range_coder.state_q})
    );

endmodule

bind gec gec_load_share u_load_share (.clk(clk), .node_beat(s_axis_node_tvalid & s_axis_node_tready));
bind gec_context gec_context_load u_load (.clk(clk));
bind gec_mac_hidden gec_hidden_load u_load (.clk(clk));
bind gec_mac_array gec_mac_array_load u_load (.clk(clk));
bind gec_mac_lane gec_mac_lane_load u_load (.clk(lane_clk));
bind gec_node_queue gec_node_queue_load u_load (.clk(clk));
bind gec_node_input gec_node_input_load u_load (.clk(clk));
bind gec_code_output gec_code_output_load u_load (.clk(clk));
bind gec_prob gec_prob_load u_load (.clk(clk));
bind gec_range_coder gec_range_coder_load u_load (.clk(clk));
bind gec_clock_gate gec_gate_load u_load (.clk(clk), .enable(enable), .test_enable(test_enable));
