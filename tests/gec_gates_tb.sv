// Clock gates of release 1.4

`timescale 1ns/1ps

// Gate table and probe events
// A probe finds its entry by the instance path in %m, which names the same
// cell in the hierarchical RTL and in a flattened copy of it. Nothing else
// inside the block is visible in a flattened copy, so every load condition is
// found from the SRAM pins and the ports.
//
// Weight SRAMs 2 and 3 hold weights in rows 32 to 159 only. The code queue
// stores its entries in their other rows, and those accesses load no lane
// group or drain chain, so every array rule counts reads of rows 32 to 159 of
// these two SRAMs only.
package gec_gates_watch;

  localparam int MEMORIES = 11;
  localparam int PARENT = 0;
  localparam int GRANDPARENT = 1;
  localparam int SIBLING = 2;
  localparam int OCTDEPTH = 3;
  localparam int WEIGHT0 = 4;
  localparam int WEIGHT1 = 5;
  localparam int WEIGHT2 = 6;
  localparam int WEIGHT3 = 7;
  localparam int BIAS = 8;
  localparam int LIST0 = 9;
  localparam int LIST1 = 10;

  string memory_key [MEMORIES] = '{"u_context.u_parent", "u_context.u_grandparent", "u_context.u_sibling",
                                   "u_context.u_octdepth", "u_mac.u_weight0", "u_mac.u_weight1",
                                   "u_mac.u_weight2", "u_mac.u_weight3", "u_coder.u_prob.u_bias",
                                   "u_nodeq.u_list0", "u_nodeq.u_list1"};

  // Where the bench finds the edges at which a bank loads
  typedef enum {
    MEMORY_READ,         // edges first to last after each read of source with (address & mask) == match
    MEMORY_READ_SLOT,    // the same after reads slot, slot + 2, and so on, counted from 0 after a reset
    LIST_WRITE,          // edges first to last after each write of either node list
    NODE_BEAT_SLOT,      // edge first after node beats slot, slot + 2, and so on
    UNPACKER_BEAT,       // node input model: buffer pop or byte entry
    UNPACKER_BYTE,       // node input model: byte entry, hold move or last mark
    QUEUE_BYTE,          // node queue model: byte taken, READ and FINISH
    QUEUE_READ,          // node queue model: WAIT
    QUEUE_NODE,          // node queue model: node emitted
    OUTPUT_PACK,         // output model: run bytes written into the beat
    OUTPUT_HEAD,         // edge after each code queue read, and output model: bulk entry taken
    OUTPUT_SPARE,        // output model: beat pushed
    CODER                // first before bias word 0 to last after each bias read
  } rule_t;

  typedef struct {
    string key;
    string bank;
    rule_t rule;
    int    source;
    int    mask;
    int    match;
    int    first;
    int    last;
    int    slot;
  } gate_t;

  // One row for each clock gate, found by its wrapper instance path. A gate
  // that no row names fails the bench, and so does a row that names no gate.
  localparam int GATES = 40;

  // Key, bank, rule, source memory, address mask and match, first and last edge, slot
  gate_t gate_table [GATES] = '{
    // Context unit, timed from the parent row read at edge n. The node is taken
    // at n - 1 and moves one stage at each edge after n.
    '{"u_context.u_symbol_gate", "symbol chain", MEMORY_READ, PARENT, 0, 0, -1, 5, 0},
    '{"u_context.u_index_gate", "row indices", MEMORY_READ, PARENT, 0, 0, -1, -1, 0},
    '{"u_context.u_parent_row_gate", "parent row", MEMORY_READ, PARENT, 0, 0, 1, 1, 0},
    '{"u_context.u_grandparent_row_gate", "grandparent row", MEMORY_READ, GRANDPARENT, 0, 0, 1, 1, 0},
    '{"u_context.u_sibling_row_gate", "sibling row", MEMORY_READ, SIBLING, 0, 0, 1, 1, 0},
    '{"u_context.u_octdepth_row_gate", "octant and depth row", MEMORY_READ, OCTDEPTH, 0, 0, 1, 1, 0},
    '{"u_context.u_pair_first_gate", "first pair sums", MEMORY_READ, PARENT, 0, 0, 2, 2, 0},
    '{"u_context.u_pair_second_gate", "second pair sums", MEMORY_READ, PARENT, 0, 0, 2, 2, 0},
    '{"u_context.u_sum_gate", "element sums", MEMORY_READ, PARENT, 0, 0, 3, 3, 0},
    '{"u_context.u_requant_gate", "context requantizers", MEMORY_READ, PARENT, 0, 0, 4, 5, 0},
    '{"u_context.u_context_fifo.g_gated.g_entry[0]", "context FIFO word 0", MEMORY_READ_SLOT, PARENT, 0, 0, 6, 6, 0},
    '{"u_context.u_context_fifo.g_gated.g_entry[1]", "context FIFO word 1", MEMORY_READ_SLOT, PARENT, 0, 0, 6, 6, 1},

    // Lane groups and drain chains, by the windows of release 1.0
    '{"u_mac.g_group[0]", "lane group 0", MEMORY_READ, WEIGHT0, 'h00, 'h00, 0, 3, 0},
    '{"u_mac.g_group[1]", "lane group 1", MEMORY_READ, WEIGHT1, 'h00, 'h00, 0, 3, 0},
    '{"u_mac.g_group[2]", "lane group 2", MEMORY_READ, WEIGHT2, 'h00, 'h00, 0, 3, 0},
    '{"u_mac.g_group[3]", "lane group 3", MEMORY_READ, WEIGHT3, 'h00, 'h00, 0, 3, 0},
    '{"u_mac.g_chain[0]", "drain chain 0", MEMORY_READ, WEIGHT0, 'h1F, 'h1F, 2, 36, 0},
    '{"u_mac.g_chain[1]", "drain chain 1", MEMORY_READ, WEIGHT2, 'h1F, 'h1F, 2, 36, 0},

    // Array context and hidden layer, timed from hidden rows 0 and 31 (weight
    // addresses 0x00 and 0x1F). The first hidden pass after a reset writes buffer 1.
    '{"u_mac.u_context_gate", "array context register", MEMORY_READ, WEIGHT0, 'hFF, 'h00, -2, -2, 0},
    '{"u_mac.u_hidden.u_stage_gate", "hidden rectifier and requantizer", MEMORY_READ, WEIGHT0, 'hFF, 'h1F, 5, 38, 0},
    '{"u_mac.u_hidden.g_quarter[0].u_buffer0_gate", "hidden buffer 0, quarter 0", MEMORY_READ_SLOT, WEIGHT0, 'hFF, 'h1F, 8, 15, 1},
    '{"u_mac.u_hidden.g_quarter[0].u_buffer1_gate", "hidden buffer 1, quarter 0", MEMORY_READ_SLOT, WEIGHT0, 'hFF, 'h1F, 8, 15, 0},
    '{"u_mac.u_hidden.g_quarter[1].u_buffer0_gate", "hidden buffer 0, quarter 1", MEMORY_READ_SLOT, WEIGHT0, 'hFF, 'h1F, 16, 23, 1},
    '{"u_mac.u_hidden.g_quarter[1].u_buffer1_gate", "hidden buffer 1, quarter 1", MEMORY_READ_SLOT, WEIGHT0, 'hFF, 'h1F, 16, 23, 0},
    '{"u_mac.u_hidden.g_quarter[2].u_buffer0_gate", "hidden buffer 0, quarter 2", MEMORY_READ_SLOT, WEIGHT0, 'hFF, 'h1F, 24, 31, 1},
    '{"u_mac.u_hidden.g_quarter[2].u_buffer1_gate", "hidden buffer 1, quarter 2", MEMORY_READ_SLOT, WEIGHT0, 'hFF, 'h1F, 24, 31, 0},
    '{"u_mac.u_hidden.g_quarter[3].u_buffer0_gate", "hidden buffer 0, quarter 3", MEMORY_READ_SLOT, WEIGHT0, 'hFF, 'h1F, 32, 39, 1},
    '{"u_mac.u_hidden.g_quarter[3].u_buffer1_gate", "hidden buffer 1, quarter 3", MEMORY_READ_SLOT, WEIGHT0, 'hFF, 'h1F, 32, 39, 0},

    // Probability unit and range coder, by the windows of release 1.0
    '{"u_coder.u_clock_gate", "probability unit and range coder", CODER, BIAS, 'hFF, 'h00, -9, 8, 0},

    // Node input, from the port beats and the unpacker model below
    '{"u_input.u_beat_buffer.g_gated.g_entry[0]", "beat buffer word 0", NODE_BEAT_SLOT, 0, 0, 0, 1, 1, 0},
    '{"u_input.u_beat_buffer.g_gated.g_entry[1]", "beat buffer word 1", NODE_BEAT_SLOT, 0, 0, 0, 1, 1, 1},
    '{"u_input.u_beat_gate", "current beat", UNPACKER_BEAT, 0, 0, 0, 0, 0, 0},
    '{"u_input.u_byte_gate", "hold and output bytes", UNPACKER_BYTE, 0, 0, 0, 0, 0, 0},

    // Node queue, from the list pins and the node queue model below
    '{"u_nodeq.u_read_gate", "list read data", QUEUE_READ, 0, 0, 0, 0, 0, 0},
    '{"u_nodeq.u_byte_gate", "byte, kind and previous byte", QUEUE_BYTE, 0, 0, 0, 0, 0, 0},
    '{"u_nodeq.u_write_gate", "child entry", LIST_WRITE, 0, 0, 0, -1, -1, 0},
    '{"u_nodeq.u_node_gate", "node output", QUEUE_NODE, 0, 0, 0, 0, 0, 0},

    // Output staging, from the code port, the code queue reads and the output
    // model below. The head register takes an entry one edge after it is read
    // from weight SRAM 2 or 3.
    '{"u_output.u_pack_gate", "beat assembly bytes", OUTPUT_PACK, 0, 0, 0, 0, 0, 0},
    '{"u_output.u_head_gate", "code queue head register", OUTPUT_HEAD, 0, 0, 0, 1, 1, 0},
    '{"u_output.u_spare_gate", "output spare", OUTPUT_SPARE, 0, 0, 0, 0, 0, 0}
  };

  int          gate_probes [GATES] = '{default: 0};
  int          memory_probes [MEMORIES] = '{default: 0};
  string       stray_gates [$];
  string       stray_memories [$];
  bit          gate_edge [GATES] = '{default: 1'b0};
  bit          memory_read [MEMORIES] = '{default: 1'b0};
  bit          memory_write [MEMORIES] = '{default: 1'b0};
  logic [10:0] memory_address [MEMORIES];
  logic [22:0] memory_data [MEMORIES];

  function automatic bit contains(string text, string key);
    for (int start = 0; start + key.len() <= text.len(); start++) begin
      if (text.substr(start, start + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Count every gate against the table, and keep the paths that match no row
  function automatic int register_gate(string path);
    int found = -1;
    int hits = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (contains(path, {gate_table[gate].key, "."})) begin
        found = gate;
        hits++;
      end
    end
    if (hits != 1) begin
      stray_gates.push_back($sformatf("%s matches %0d rows", path, hits));
      return -1;
    end
    gate_probes[found]++;
    return found;
  endfunction

  function automatic int register_memory(string path);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (contains(path, {memory_key[memory], "."})) begin
        memory_probes[memory]++;
        return memory;
      end
    end
    stray_memories.push_back(path);
    return -1;
  endfunction

endpackage

// Gated clock edges of one gate cell
module gec_gates_clock_probe (
  input wire CLK,
  input wire GCLK
);

  int gate = -1;

  initial begin
    gate = gec_gates_watch::register_gate($sformatf("%m"));
  end

  always @(posedge GCLK) begin
    if (gate >= 0) begin
      gec_gates_watch::gate_edge[gate] = 1'b1;
    end
  end

endmodule

// Reads and writes of one SRAM
module gec_gates_memory_probe (
  input wire        clk,
  input wire        ce_in,
  input wire        we_in,
  input wire [10:0] addr_in,
  input wire [22:0] wd_in
);

  int memory = -1;

  initial begin
    memory = gec_gates_watch::register_memory($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (memory >= 0 && ce_in) begin
      if (we_in) begin
        gec_gates_watch::memory_write[memory] = 1'b1;
      end else begin
        gec_gates_watch::memory_read[memory] = 1'b1;
      end
      gec_gates_watch::memory_address[memory] = addr_in;
      gec_gates_watch::memory_data[memory] = wd_in;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L gec_gates_clock_probe clock_probe (.CLK(CLK), .GCLK(GCLK));
bind fakeram7_2048x39 gec_gates_memory_probe memory_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in),
  .addr_in(addr_in), .wd_in(wd_in[22:0]));
bind fakeram7_256x256 gec_gates_memory_probe memory_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in),
  .addr_in({3'b000, addr_in}), .wd_in(wd_in[22:0]));
bind fakeram7_64x256 gec_gates_memory_probe memory_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in),
  .addr_in({5'b00000, addr_in}), .wd_in(wd_in[22:0]));
bind fakeram_256x128 gec_gates_memory_probe memory_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in),
  .addr_in({3'b000, addr_in}), .wd_in(wd_in[22:0]));
bind fakeram7_256x32 gec_gates_memory_probe memory_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in),
  .addr_in({3'b000, addr_in}), .wd_in(wd_in[22:0]));

module gec_gates_tb;

  import gec_gates_watch::*;

  localparam int MAX_EDGES = 80000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int FIRST_CHECKED = 3;
  localparam int PACKET_LIMIT = 6000;
  localparam int MAX_ERRORS = 40;
  localparam int MEMH_WORDS = 8192;
  localparam int STOP_POLLS = 100;
  // Every subtree of the case must have a nonzero root byte. A zero root has
  // no list read and no child entry, so the node queue model cannot time it.
  localparam string CASE_FOLDER = "tests/cases/flat/";

  // axil_clk is clk divided by two, rising with every other clk edge
  real  half_period = 0.3635;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = period_ns / 2.0;
    end
    forever begin
      #(half_period);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(half_period);
      clk = 1'b0;
    end
  end

  logic        rst_n = 1'b0;
  logic        s_axil_aresetn = 1'b0;
  logic [31:0] node_data = 32'h0;
  logic [3:0]  node_keep = 4'h0;
  logic        node_last = 1'b0;
  logic        node_valid = 1'b0;
  wire         node_ready;
  wire  [63:0] code_data;
  wire  [7:0]  code_keep;
  wire         code_last;
  wire         code_valid;
  logic        code_ready = 1'b1;
  logic [15:0] axil_awaddr = 16'h0;
  logic        axil_awvalid = 1'b0;
  wire         axil_awready;
  logic [31:0] axil_wdata = 32'h0;
  logic        axil_wvalid = 1'b0;
  wire         axil_wready;
  wire  [1:0]  axil_bresp;
  wire         axil_bvalid;
  logic [15:0] axil_araddr = 16'h0;
  logic        axil_arvalid = 1'b0;
  wire         axil_arready;
  wire  [31:0] axil_rdata;
  wire  [1:0]  axil_rresp;
  wire         axil_rvalid;
  wire  [15:0] scan_out;

  gec dut (
    .clk                (clk),
    .axil_clk           (axil_clk),
    .rst_n              (rst_n),
    .s_axis_node_tdata  (node_data),
    .s_axis_node_tkeep  (node_keep),
    .s_axis_node_tlast  (node_last),
    .s_axis_node_tvalid (node_valid),
    .s_axis_node_tready (node_ready),
    .m_axis_code_tdata  (code_data),
    .m_axis_code_tkeep  (code_keep),
    .m_axis_code_tlast  (code_last),
    .m_axis_code_tvalid (code_valid),
    .m_axis_code_tready (code_ready),
    .s_axil_aresetn     (s_axil_aresetn),
    .s_axil_awaddr      (axil_awaddr),
    .s_axil_awvalid     (axil_awvalid),
    .s_axil_awready     (axil_awready),
    .s_axil_wdata       (axil_wdata),
    .s_axil_wstrb       (4'hF),
    .s_axil_wvalid      (axil_wvalid),
    .s_axil_wready      (axil_wready),
    .s_axil_bresp       (axil_bresp),
    .s_axil_bvalid      (axil_bvalid),
    .s_axil_bready      (1'b1),
    .s_axil_araddr      (axil_araddr),
    .s_axil_arvalid     (axil_arvalid),
    .s_axil_arready     (axil_arready),
    .s_axil_rdata       (axil_rdata),
    .s_axil_rresp       (axil_rresp),
    .s_axil_rvalid      (axil_rvalid),
    .s_axil_rready      (1'b1),
    .scan_en            (1'b0),
    .scan_in            (16'h0),
    .scan_out           (scan_out)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("gates: FAIL: %s", message);
    $error("gates: %s", message);
    if (errors >= MAX_ERRORS) begin
      $display("gates: stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Port history, sampled at each clk edge
  int       edge_number = 0;
  int       last_edge = 0;
  bit       reset_low [MAX_EDGES];
  bit       coding [MAX_EDGES];
  bit       node_beat [MAX_EDGES];
  bit [3:0] node_beat_keep [MAX_EDGES];
  bit       node_beat_last [MAX_EDGES];
  bit       code_valid_seen [MAX_EDGES];
  bit       code_ready_seen [MAX_EDGES];
  bit [7:0] code_keep_seen [MAX_EDGES];
  bit       code_last_seen [MAX_EDGES];
  logic [63:0] code_data_seen [MAX_EDGES];
  bit       sending = 1'b0;
  int       packets_due = 0;
  int       packets_done = 0;

  always @(posedge clk) begin
    edge_number++;
    if (edge_number < MAX_EDGES) begin
      last_edge = edge_number;
      reset_low[edge_number] = !rst_n;
      node_beat[edge_number] = node_valid && node_ready;
      node_beat_keep[edge_number] = node_keep;
      node_beat_last[edge_number] = node_last;
      code_valid_seen[edge_number] = code_valid;
      code_ready_seen[edge_number] = code_ready;
      code_keep_seen[edge_number] = code_keep;
      code_last_seen[edge_number] = code_last;
      code_data_seen[edge_number] = code_data;

      // Transfers in the edges of a core reset belong to the abandoned packet
      if (!rst_n) begin
        packets_due = 0;
      end else begin
        if (node_valid && node_ready && node_last) begin
          packets_due++;
        end
        if (code_valid && code_ready && code_last) begin
          packets_due--;
          packets_done++;
        end
      end
      coding[edge_number] = rst_n && (sending || packets_due > 0);
    end
  end

  // Gate and memory history, read half a cycle after each edge
  bit          ticked [GATES][MAX_EDGES];
  bit          read [MEMORIES][MAX_EDGES];
  bit          written [MEMORIES][MAX_EDGES];
  logic [10:0] read_address [MEMORIES][MAX_EDGES];
  logic [22:0] list_data [2][MAX_EDGES];
  int          bias_writes_seen = 0;

  always @(negedge clk) begin
    int at;
    at = edge_number;
    if (at >= 1 && at < MAX_EDGES) begin
      for (int gate = 0; gate < GATES; gate++) begin
        ticked[gate][at] = gate_edge[gate];
        gate_edge[gate] = 1'b0;
      end
      for (int memory = 0; memory < MEMORIES; memory++) begin
        read[memory][at] = memory_read[memory];
        written[memory][at] = memory_write[memory];
        read_address[memory][at] = memory_address[memory];
        memory_read[memory] = 1'b0;
        memory_write[memory] = 1'b0;
      end
      list_data[0][at] = memory_data[LIST0];
      list_data[1][at] = memory_data[LIST1];
      if (written[BIAS][at]) begin
        bias_writes_seen++;
      end
    end
  end

  // Array reads and code queue accesses of weight SRAMs 2 and 3
  function automatic bit queue_row(int memory, int at);
    return (memory == WEIGHT2 || memory == WEIGHT3) && (read_address[memory][at] < 11'd32
                                                        || read_address[memory][at] > 11'd159);
  endfunction

  function automatic bit array_read(int memory, int at);
    return read[memory][at] && !queue_row(memory, at);
  endfunction

  function automatic bit queue_read(int at);
    return (read[WEIGHT2][at] && queue_row(WEIGHT2, at)) || (read[WEIGHT3][at] && queue_row(WEIGHT3, at));
  endfunction

  function automatic bit queue_write(int at);
    return (written[WEIGHT2][at] && queue_row(WEIGHT2, at)) || (written[WEIGHT3][at] && queue_row(WEIGHT3, at));
  endfunction

  // Code stream sink
  bit hold_code = 1'b0;

  always @(negedge clk) begin
    code_ready <= !hold_code;
  end

  // Hold the code stream for a while, from shortly after the first fill beat
  task automatic hold_after_fill(input int delay, input int cycles, input int limit);
    int waited = 0;
    while (!(code_valid && code_ready && code_keep == 8'hFF && !code_last && code_data === {8{8'hFF}})) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no beat of 0xFF bytes within %0d cycles", limit));
        return;
      end
    end
    repeat (delay) @(negedge clk);
    hold_code = 1'b1;
    $display("gates: code stream held at edge %0d, %0d edges after the first beat of 0xFF bytes", edge_number, delay);
    repeat (cycles) @(negedge clk);
    hold_code = 1'b0;
    $display("gates: code stream released at edge %0d", edge_number);
  endtask

  // Watchdog
  initial begin
    wait (edge_number >= MAX_EDGES - 1);
    fail($sformatf("watchdog: no end after %0d edges", MAX_EDGES));
    $display("BENCH FAIL");
    $finish;
  end

  // AXI4-Lite write, driven half a cycle ahead of each axil_clk edge
  task automatic axil_step();
    do begin
      @(negedge clk);
    end while (axil_clk != 1'b0);
  endtask

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input string what);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    logic [1:0] response;
    int waited = 0;

    axil_step();
    axil_awaddr = address;
    axil_wdata = data;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    while (!response_done) begin
      address_taken = axil_awvalid && axil_awready;
      data_taken = axil_wvalid && axil_wready;
      response_taken = address_done && data_done && axil_bvalid;
      response = axil_bresp;
      axil_step();
      if (address_taken) begin
        address_done = 1'b1;
        axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        axil_wvalid = 1'b0;
      end
      response_done = response_taken;
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: no write response", what));
        return;
      end
    end
    if (response != 2'b00) begin
      fail($sformatf("%s: response %b", what, response));
    end
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, input string what);
    bit address_done = 1'b0;
    bit response_done = 1'b0;
    bit address_taken;
    bit response_taken;
    logic [1:0] response;
    int waited = 0;

    data = 32'h0;
    axil_step();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    while (!response_done) begin
      address_taken = axil_arvalid && axil_arready;
      response_taken = address_done && axil_rvalid;
      response = axil_rresp;
      data = axil_rdata;
      axil_step();
      if (address_taken) begin
        address_done = 1'b1;
        axil_arvalid = 1'b0;
      end
      response_done = response_taken;
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: no read response", what));
        return;
      end
    end
    if (response != 2'b00) begin
      fail($sformatf("%s: response %b", what, response));
    end
  endtask

  // Clear ENABLE and poll STATUS until RUNNING is 0 and IDLE is 1
  task automatic stop_encoder(input string what);
    logic [31:0] status = 32'h0;
    axil_write(16'h0004, 32'h0, {"ENABLE cleared ", what});
    for (int poll = 0; poll < STOP_POLLS; poll++) begin
      axil_read(16'h0008, status, "STATUS");
      if (status[1:0] == 2'b10) begin
        $display("gates: encoder stopped %s, edge %0d", what, edge_number);
        return;
      end
    end
    fail($sformatf("encoder not stopped %s: STATUS %h after %0d reads", what, status, STOP_POLLS));
  endtask

  // Case files
  logic [47:0] table_file [MEMH_WORDS];
  logic [8:0]  node_file [MEMH_WORDS];
  logic [31:0] subtree_file [MEMH_WORDS];
  int          table_count;
  int          node_count;
  int          subtree_count;
  int          bias_writes_sent = 0;

  function automatic int subtree_start(int subtree);
    return int'(subtree_file[1 + 2 * subtree]);
  endfunction

  function automatic int subtree_length(int subtree);
    if (subtree + 1 < subtree_count) begin
      return subtree_start(subtree + 1) - subtree_start(subtree);
    end
    return node_count - subtree_start(subtree);
  endfunction

  task automatic load_case();
    string files [3] = '{"tables.memh", "nodes.memh", "subtrees.memh"};
    foreach (files[index]) begin
      int handle = $fopen({CASE_FOLDER, files[index]}, "r");
      if (handle == 0) begin
        fail({"missing case file ", CASE_FOLDER, files[index]});
        $display("BENCH FAIL");
        $finish;
      end
      $fclose(handle);
    end
    $readmemh({CASE_FOLDER, "tables.memh"}, table_file);
    $readmemh({CASE_FOLDER, "nodes.memh"}, node_file);
    $readmemh({CASE_FOLDER, "subtrees.memh"}, subtree_file);
    table_count = int'(table_file[0]);
    node_count = int'(node_file[0]);
    subtree_count = int'(subtree_file[0]);
    if (table_count <= 0 || table_count >= MEMH_WORDS || node_count <= 0 || node_count >= MEMH_WORDS
        || subtree_count < 4 || subtree_count >= MEMH_WORDS / 2) begin
      fail($sformatf("case counts out of range: %0d writes, %0d node bytes, %0d subtrees",
                     table_count, node_count, subtree_count));
      $display("BENCH FAIL");
      $finish;
    end
    $display("gates: case %s: %0d table writes, %0d subtrees, %0d node bytes", CASE_FOLDER, table_count,
             subtree_count, node_count);
  endtask

  // Write the tables and SHIFTS of the case, in its order
  bit table_written [int];

  task automatic write_tables();
    for (int index = 1; index <= table_count; index++) begin
      logic [15:0] address = table_file[index][47:32];
      axil_write(address, table_file[index][31:0], $sformatf("table write %0d at %h", index, address));
      table_written[int'(address)] = 1'b1;
      if (address >= 16'h9000 && address < 16'h9400) begin
        bias_writes_sent++;
      end
      if (index % 1000 == 0) begin
        $display("gates: %0d of %0d table writes done at edge %0d", index, table_count, edge_number);
      end
    end
    $display("gates: tables written at edge %0d", edge_number);
  endtask

  // Steered subtree
  // SHIFTS of 31 take every logit to 0 whatever the tables hold, so every
  // frequency is FREQ[128] = 85 and the total 256 x 85 = 21,760. Each byte
  // after the root is the symbol whose interval holds 2^32 - 1, so every shift
  // joins the pending run and the flush releases a run about as long as the
  // subtree. Rows that the case leaves unwritten would feed X into the sums.
  localparam logic [31:0] FLAT_SHIFTS = 32'h001F_1F1F;
  localparam longint unsigned FLAT_FREQUENCY = 85;
  localparam longint unsigned FLAT_TOTAL = 21760;
  localparam int LONG_BYTES = 96;
  localparam int LONG_LIMIT = 400;
  localparam int LONG_HOLD_DELAY = 2;
  localparam int LONG_HOLD_CYCLES = 1600;
  localparam int SYMBOL_CYCLES = 160;

  typedef struct {
    longint unsigned low;
    longint unsigned range;
    longint unsigned pending;
    longint unsigned released;
  } coder_t;

  function automatic coder_t coder_start();
    coder_t coder;
    coder.low = 0;
    coder.range = 64'hFFFF_FFFF;
    coder.pending = 1;
    coder.released = 0;
    return coder;
  endfunction

  function automatic coder_t coder_shift(coder_t coder);
    if ((coder.low & 64'hFFFF_FFFF) < 64'hFF00_0000 || coder.low >= 64'h1_0000_0000) begin
      if (coder.pending > coder.released) begin
        coder.released = coder.pending;
      end
      coder.pending = 0;
    end
    coder.pending++;
    coder.low = (coder.low & 64'hFF_FFFF) << 8;
    return coder;
  endfunction

  function automatic coder_t coder_encode(coder_t coder, int symbol);
    longint unsigned r = coder.range / FLAT_TOTAL;
    coder.low += r * FLAT_FREQUENCY * longint'(symbol);
    coder.range = r * FLAT_FREQUENCY;
    while (coder.range < 64'h100_0000) begin
      coder.range = (coder.range << 8) & 64'hFFFF_FFFF;
      coder = coder_shift(coder);
    end
    return coder;
  endfunction

  function automatic int coder_steer(coder_t coder);
    longint unsigned r = coder.range / FLAT_TOTAL;
    longint unsigned symbol;
    if (coder.low > 64'hFFFF_FFFF) begin
      return 0;
    end
    symbol = (64'hFFFF_FFFF - coder.low) / (r * FLAT_FREQUENCY);
    return symbol > 255 ? 0 : int'(symbol);
  endfunction

  function automatic bit row_missing(int address, int words);
    for (int word = 0; word < words; word++) begin
      if (!table_written.exists(address + 4 * word)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  byte unsigned trial_bytes [$];
  int           trial_rows [$];
  byte unsigned long_subtree [$];
  int           long_rows [$];
  int           long_first = 0;

  // Steer a subtree from its root byte up to the first level end at or past
  // LONG_BYTES, and list the embedding rows of its contexts that the case left
  // unwritten. Entries are {parent, grandparent, octant, depth, first_child}.
  task automatic steer_subtree(input int first, output bit found);
    coder_t coder = coder_start();
    int     level [$];
    int     next_level [$];
    int     position = 0;
    int     previous = 0;
    int     depth = 0;
    bit     rows [int];

    found = 1'b0;
    trial_bytes.delete();
    trial_rows.delete();
    level.push_back(1);
    for (int index = 0; index < LONG_LIMIT; index++) begin
      int symbol = index == 0 ? first : coder_steer(coder);
      int entry = level[position];
      int parent = (entry >> 15) & 255;
      int lowest = 1;

      // Code the byte and note its four rows
      trial_bytes.push_back(byte'(symbol));
      coder = coder_encode(coder, symbol);
      rows['h2000 + 32 * parent] = 1'b1;
      rows['h4000 + 32 * ((entry >> 7) & 255)] = 1'b1;
      rows['h6000 + 32 * ((entry & 1) != 0 ? 0 : previous)] = 1'b1;
      rows['h8000 + 32 * (8 * ((entry >> 1) & 7) + ((entry >> 4) & 7))] = 1'b1;

      // Append its children to the next level
      for (int octant = 0; octant < 8; octant++) begin
        if (symbol[octant]) begin
          next_level.push_back((symbol << 15) | (parent << 7) | (octant << 4) | ((depth < 6 ? depth + 1 : 7) << 1)
                               | lowest);
          lowest = 0;
        end
      end
      previous = symbol;
      position++;

      // End the subtree on a level end
      if (position == level.size()) begin
        if (index + 1 >= LONG_BYTES) begin
          found = 1'b1;
          break;
        end
        if (next_level.size() == 0) begin
          break;
        end
        level = next_level;
        next_level.delete();
        position = 0;
        previous = 0;
        depth++;
      end
    end
    foreach (rows[address]) begin
      if (row_missing(address, 8)) begin
        trial_rows.push_back(address);
      end
    end
  endtask

  // Pick the shortest steered subtree, then the one with the fewest rows to
  // write. Roots start at 1, because the node queue model cannot time a zero root.
  task automatic find_long_subtree();
    coder_t coder = coder_start();
    bit     found;

    long_subtree.delete();
    for (int first = 1; first < 256; first++) begin
      steer_subtree(first, found);
      if (found && (long_subtree.size() == 0 || trial_bytes.size() < long_subtree.size()
                    || (trial_bytes.size() == long_subtree.size() && trial_rows.size() < long_rows.size()))) begin
        long_subtree = trial_bytes;
        long_rows = trial_rows;
        long_first = first;
      end
    end
    if (long_subtree.size() == 0) begin
      fail($sformatf("no steered subtree reaches %0d bytes", LONG_BYTES));
      return;
    end

    // Add the weight rows and bias words that the case left unwritten
    for (int row = 0; row < 160; row++) begin
      if (row_missing('hC000 + 64 * row, 16)) begin
        long_rows.push_back('hC000 + 64 * row);
      end
    end
    for (int word = 0; word < 128; word++) begin
      if (row_missing('h9000 + 4 * word, 1)) begin
        long_rows.push_back('h9000 + 4 * word);
      end
    end

    // Code it and flush
    foreach (long_subtree[index]) begin
      coder = coder_encode(coder, int'(long_subtree[index]));
    end
    coder.released = 0;
    repeat (5) begin
      coder = coder_shift(coder);
    end
    $display("gates: steered subtree of %0d bytes from root byte %0d, flush releases %0d bytes, %0d rows to write",
             long_subtree.size(), long_first, coder.released, long_rows.size());
  endtask

  // Fill every listed row with zeros, eight words for an embedding row,
  // sixteen for a weight row and one for a bias word
  task automatic write_rows();
    foreach (long_rows[index]) begin
      int address = long_rows[index];
      int words = address >= 'hC000 ? 16 : (address >= 'h9000 ? 1 : 8);
      for (int word = 0; word < words; word++) begin
        axil_write(16'(address + 4 * word), 32'h0, $sformatf("row at %h", address));
        table_written[address + 4 * word] = 1'b1;
      end
    end
    $display("gates: %0d rows written at edge %0d", long_rows.size(), edge_number);
  endtask

  // Node stream, four bytes a beat, TLAST on the last
  task automatic send_bytes(input byte unsigned bytes [$], input string what);
    int count = bytes.size();
    sending = 1'b1;
    for (int offset = 0; offset < count; offset += 4) begin
      int waited = 0;
      @(negedge clk);
      node_valid = 1'b1;
      node_last = offset + 4 >= count;
      for (int lane = 0; lane < 4; lane++) begin
        node_keep[lane] = offset + lane < count;
        node_data[8*lane +: 8] = offset + lane < count ? bytes[offset + lane] : 8'h00;
      end
      while (!node_ready) begin
        @(negedge clk);
        waited++;
        if (waited > PACKET_LIMIT) begin
          fail($sformatf("%s: beat %0d not accepted", what, offset / 4));
          node_valid = 1'b0;
          node_last = 1'b0;
          sending = 1'b0;
          return;
        end
      end
    end
    @(negedge clk);
    node_valid = 1'b0;
    node_last = 1'b0;
    sending = 1'b0;
    $display("gates: sent %s, %0d bytes, at edge %0d", what, count, edge_number);
  endtask

  task automatic send_subtree(input int subtree);
    byte unsigned bytes [$];
    for (int index = 0; index < subtree_length(subtree); index++) begin
      bytes.push_back(node_file[1 + subtree_start(subtree) + index][7:0]);
    end
    send_bytes(bytes, $sformatf("subtree %0d", subtree));
  endtask

  task automatic wait_packets(input int count, input string what);
    int waited = 0;
    while (packets_done < count) begin
      @(negedge clk);
      waited++;
      if (waited > PACKET_LIMIT) begin
        fail($sformatf("%s: packet %0d missing after %0d cycles", what, count, PACKET_LIMIT));
        return;
      end
    end
    $display("gates: %s done at edge %0d", what, edge_number);
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!node_ready) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail("TREADY did not rise after ENABLE");
        return;
      end
    end
  endtask

  task automatic idle(input int cycles, input string what);
    repeat (cycles) @(negedge clk);
    $display("gates: %0d idle cycles %s, edge %0d", cycles, what, edge_number);
  endtask

  // Edge classes
  // Gates are forced open from the third edge of a core reset to the second
  // edge after it, and each reset starts a new epoch in which every count
  // and model starts again.
  int epoch [MAX_EDGES];

  function automatic bit in_reset(int at);
    return at < FIRST_CHECKED || reset_low[at - 2];
  endfunction

  function automatic bit same_epoch(int at, int anchor);
    return at >= FIRST_CHECKED && at <= last_edge && !in_reset(at) && epoch[at] == epoch[anchor];
  endfunction

  // Load edges that each gate must pass
  bit must_pass [GATES][MAX_EDGES];
  int pack_from [$];
  int pack_to [$];
  int pack_bytes [$];

  task automatic mark(int gate, int anchor, int first, int last);
    for (int at = anchor + first; at <= anchor + last; at++) begin
      if (same_epoch(at, anchor)) begin
        must_pass[gate][at] = 1'b1;
      end
    end
  endtask

  task automatic mark_rule(rule_t rule, int anchor, int offset);
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_table[gate].rule == rule) begin
        mark(gate, anchor, offset, offset);
      end
    end
  endtask

  // Disagreements between a model and the pins, reported once for each model
  localparam int UNPACKER = 0;
  localparam int QUEUE = 1;
  localparam int OUTPUT = 2;

  string model_name [3] = '{"node input model", "node queue model", "output model"};
  int    model_faults [3] = '{0, 0, 0};
  string model_first [3];

  task automatic model_fault(int model, string message);
    if (model_faults[model] == 0) begin
      model_first[model] = message;
    end
    model_faults[model]++;
  endtask

  // Bytes taken by the node queue, from the list pins
  // A list read at edge e is the READ step of a byte taken at e - 1. A first
  // child entry (bit 0 set) written at edge w belongs to a byte taken at
  // w - 4, and bits 22:15 of the entry hold that byte.
  bit take_edge [MAX_EDGES];
  int take_children [MAX_EDGES];

  task automatic find_takes();
    for (int at = FIRST_CHECKED; at <= last_edge; at++) begin
      for (int list = 0; list < 2; list++) begin
        if (!in_reset(at) && read[LIST0 + list][at] && at - 1 >= FIRST_CHECKED) begin
          take_edge[at - 1] = 1'b1;
        end
        if (!in_reset(at) && written[LIST0 + list][at] && list_data[list][at][0] && at - 4 >= FIRST_CHECKED) begin
          take_edge[at - 4] = 1'b1;
          take_children[at - 4] = $countones(list_data[list][at][22:15]);
        end
      end
    end
  endtask

  // Node input model
  // The unpacker of gec_node_input, stepped edge by edge from the port beats
  // and the node queue's takes. It gives the edges of a buffer pop or byte
  // entry (beat gate) and of a byte entry, hold move or last mark (byte gate).
  int unpacker_left = 0;

  task automatic run_unpacker();
    bit [4:0] buffer [$];
    bit       beat_valid = 1'b0;
    bit [3:0] beat_keep = 4'h0;
    bit       beat_last = 1'b0;
    bit       hold_valid = 1'b0;
    bit       hold_last = 1'b0;
    bit       out_valid = 1'b0;

    for (int at = FIRST_CHECKED; at <= last_edge; at++) begin
      bit       take;
      bit       byte_available;
      bit       null_beat;
      bit [3:0] rest_keep;
      bit       lane_last;
      bit       hold_move;
      bit       byte_enter;
      bit       mark_last;
      bit       beat_done;
      bit       buffer_pop;

      if (in_reset(at)) begin
        buffer.delete();
        beat_valid = 1'b0;
        hold_valid = 1'b0;
        out_valid = 1'b0;
        continue;
      end

      // Decide this edge from the state before it
      take = take_edge[at];
      if (take && !out_valid) begin
        model_fault(UNPACKER, $sformatf("the node queue took a byte at edge %0d while the model held none", at));
      end
      byte_available = beat_valid && beat_keep != 4'h0;
      null_beat = beat_valid && beat_keep == 4'h0;
      rest_keep = beat_keep & (beat_keep - 4'd1);
      lane_last = beat_last && rest_keep == 4'h0;
      hold_move = hold_valid && (hold_last || byte_available) && (!out_valid || take);
      byte_enter = byte_available && (!hold_valid || hold_move);
      mark_last = null_beat && beat_last && hold_valid && !hold_last;
      beat_done = null_beat || (byte_enter && rest_keep == 4'h0);
      buffer_pop = buffer.size() > 0 && (!beat_valid || beat_done);
      if (buffer_pop || byte_enter) begin
        mark_rule(UNPACKER_BEAT, at, 0);
      end
      if (byte_enter || mark_last || hold_move) begin
        mark_rule(UNPACKER_BYTE, at, 0);
      end

      // Step the registers
      if (hold_move) begin
        out_valid = 1'b1;
      end else if (take) begin
        out_valid = 1'b0;
      end
      if (byte_enter) begin
        hold_valid = 1'b1;
      end else if (hold_move) begin
        hold_valid = 1'b0;
      end
      if (byte_enter) begin
        hold_last = lane_last;
      end else if (mark_last) begin
        hold_last = 1'b1;
      end
      if (buffer_pop) begin
        beat_valid = 1'b1;
        {beat_last, beat_keep} = buffer.pop_front();
      end else begin
        if (beat_done) begin
          beat_valid = 1'b0;
        end
        if (byte_enter) begin
          beat_keep = rest_keep;
        end
      end

      // A beat at the port enters the buffer one edge later
      if (at >= FIRST_CHECKED + 1 && node_beat[at - 1] && !in_reset(at - 1)) begin
        buffer.push_back({node_beat_last[at - 1], node_beat_keep[at - 1]});
        if (buffer.size() > 2) begin
          model_fault(UNPACKER, $sformatf("a third beat entered the buffer at edge %0d", at));
        end
      end
    end
    unpacker_left = buffer.size() + beat_valid + hold_valid + out_valid;
  endtask

  // Node queue model
  // Byte k of an epoch is taken at x and becomes node k, which the context
  // unit takes one edge before its parent row read. The node queue emits it
  // at x + 3, or when node k - 1 is taken if that is later, and ends the byte
  // (FINISH) one edge after both the emit and the last child (at least one
  // WORK cycle) are done.
  task automatic queue_epoch(ref int takes [$], ref int reads [$]);
    for (int node = 0; node < takes.size(); node++) begin
      int take = takes[node];
      int emit = take + 3;
      int work_end;
      int finish;

      mark_rule(QUEUE_BYTE, take, 0);
      mark_rule(QUEUE_BYTE, take, 1);
      mark_rule(QUEUE_READ, take, 2);
      if (node > 0 && node - 1 >= reads.size()) begin
        continue;
      end
      if (node > 0 && reads[node - 1] - 1 > emit) begin
        emit = reads[node - 1] - 1;
      end
      if (node < reads.size() && reads[node] < emit + 2) begin
        model_fault(QUEUE, $sformatf("node %0d reached the context unit at edge %0d, before its emit at %0d", node,
                                     reads[node], emit));
      end
      mark_rule(QUEUE_NODE, take, emit - take);
      work_end = take + 2 + (take_children[take] > 1 ? take_children[take] : 1);
      finish = (work_end > emit ? work_end : emit) + 1;
      mark_rule(QUEUE_BYTE, take, finish - take);
      if (node + 1 < takes.size() && takes[node + 1] <= finish) begin
        model_fault(QUEUE, $sformatf("byte %0d taken at edge %0d, before byte %0d ended at %0d", node + 1,
                                     takes[node + 1], node, finish));
      end
    end
  endtask

  task automatic run_queue();
    int takes [$];
    int reads [$];
    int current = -1;
    for (int at = FIRST_CHECKED; at <= last_edge; at++) begin
      if (in_reset(at)) begin
        continue;
      end
      if (epoch[at] != current) begin
        queue_epoch(takes, reads);
        takes.delete();
        reads.delete();
        current = epoch[at];
      end
      if (take_edge[at]) begin
        takes.push_back(at);
      end
      if (read[PARENT][at]) begin
        reads.push_back(at);
      end
    end
    queue_epoch(takes, reads);
  endtask

  // Output model
  // While the code queue is empty, a full beat goes from the beat assembly
  // straight into the output slice, and the spare fills only while the port
  // is held. A beat that enters the port register at edge q, with the port
  // free at q and at q - 1, was therefore pushed at q. With the port also free
  // at q - 2, the last bytes of a beat from the assembly were written at
  // q - 1. Between two such pushes the assembly writes the bytes of the later
  // beat, one to eight on each edge.
  // The coder hands a run over before the packer writes it, and its gate can
  // close meanwhile, so these edges are not load edges of the coder.
  //
  // Otherwise the slice takes its beats from the head register of the queue.
  // The first beat pushed two or more edges after a queue read belongs to that
  // read. A bulk entry from the assembly, taken only while the queue is empty,
  // shows as equal fill beats pushed on consecutive edges. The head register
  // took it one edge before its first beat when it was empty before that edge,
  // that is when the beat before was pushed straight from the assembly or no
  // beat moved. Beats that may have waited in the spare, lone fill beats, and
  // every beat while a read cannot be matched to a beat are skipped and
  // counted, and so are the beats of the queue for the assembly rules.
  int skipped [GATES] = '{default: 0};
  int direct_beats = 0;
  int queue_beats = 0;
  int bulk_entries = 0;

  function automatic bit port_free(int at);
    return !code_valid_seen[at] || code_ready_seen[at];
  endfunction

  function automatic bit port_load(int at);
    return port_free(at) && code_valid_seen[at + 1];
  endfunction

  // Beat loaded at the edge: eight equal fill bytes without TLAST
  function automatic bit fill_beat(int load);
    return code_keep_seen[load + 1] == 8'hFF && !code_last_seen[load + 1]
           && (code_data_seen[load + 1] === {8{8'hFF}} || code_data_seen[load + 1] === 64'h0);
  endfunction

  function automatic bit same_beat(int load, int other);
    return code_data_seen[load + 1] === code_data_seen[other + 1];
  endfunction

  task automatic skip_rule(rule_t rule);
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_table[gate].rule == rule) begin
        skipped[gate]++;
      end
    end
  endtask

  task automatic run_output();
    typedef enum {DIRECT, QUEUED, UNKNOWN} source_t;
    int      previous_direct = -1;
    int      previous_load = -1;
    source_t previous_source = UNKNOWN;
    int      writes = 0;
    int      reads = 0;
    int      matched = 0;
    int      reads_due [$];
    int      bulk_load = -1;
    bit      lost = 1'b0;

    for (int at = FIRST_CHECKED; at + 2 <= last_edge; at++) begin
      bit      timed;
      bit      checked;
      source_t source;

      if (in_reset(at)) begin
        previous_direct = -1;
        previous_load = -1;
        previous_source = UNKNOWN;
        writes = 0;
        reads = 0;
        matched = 0;
        reads_due.delete();
        bulk_load = -1;
        lost = 1'b0;
        continue;
      end

      // Count the queue accesses, each read due two edges later
      if (coding[at] && queue_write(at)) begin
        writes++;
      end
      if (queue_read(at)) begin
        reads++;
      end
      if (same_epoch(at - 2, at) && queue_read(at - 2)) begin
        reads_due.push_back(at - 2);
      end

      // An empty port with nothing stored and no read in flight means an empty queue
      if (!code_valid_seen[at] && writes == reads && !queue_read(at) && !queue_read(at - 1)
          && !queue_read(at - 2)) begin
        if (!lost && reads_due.size() > 0) begin
          model_fault(OUTPUT, $sformatf("the entry read at edge %0d never reached the port", reads_due[0]));
        end
        reads_due.delete();
        matched = reads;
        bulk_load = -1;
        lost = 1'b0;
      end
      if (!port_load(at)) begin
        continue;
      end
      timed = same_epoch(at - 1, at) && port_free(at - 1);

      // Find where the beat came from
      if (lost) begin
        source = UNKNOWN;
      end else if (reads_due.size() > 0) begin
        if (timed) begin
          void'(reads_due.pop_front());
          matched++;
          source = QUEUED;
          bulk_load = fill_beat(at) ? at : -1;
        end else begin
          source = UNKNOWN;
          lost = 1'b1;
        end
      end else if (bulk_load >= 0 && fill_beat(at) && same_beat(at, bulk_load)
                   && (!timed || previous_load == at - 1)) begin
        source = QUEUED;
        bulk_load = at;
      end else if (writes > matched) begin
        model_fault(OUTPUT, $sformatf("beat at edge %0d while entries were queued and no read was due", at));
        source = UNKNOWN;
        lost = 1'b1;
      end else if (fill_beat(at)) begin
        source = QUEUED;
        bulk_load = at;
        if (timed && port_load(at + 1) && port_free(at) && same_epoch(at + 1, at) && fill_beat(at + 1)
            && same_beat(at + 1, at)) begin
          bulk_entries++;
          if (same_epoch(at - 2, at) && port_free(at - 2)
              && (!port_load(at - 1) || (previous_load == at - 1 && previous_source == DIRECT))) begin
            mark_rule(OUTPUT_HEAD, at, -1);
          end else begin
            skip_rule(OUTPUT_HEAD);
          end
        end else begin
          skip_rule(OUTPUT_HEAD);
        end
      end else begin
        source = DIRECT;
        bulk_load = -1;
      end

      // Beat pushed into the slice
      if (timed) begin
        mark_rule(OUTPUT_SPARE, at, 0);
      end else begin
        skip_rule(OUTPUT_SPARE);
      end

      // Bytes written by the beat assembly
      checked = 1'b0;
      if (source == DIRECT) begin
        direct_beats++;
        if (timed && same_epoch(at - 2, at) && port_free(at - 2)) begin
          mark_rule(OUTPUT_PACK, at, -1);
          checked = 1'b1;
        end
        if (timed && previous_direct >= 0) begin
          pack_from.push_back(previous_direct);
          pack_to.push_back(at - 1);
          pack_bytes.push_back($countones(code_keep_seen[at + 1]));
          checked = 1'b1;
        end
      end else begin
        queue_beats += source == QUEUED;
        if (source == UNKNOWN && fill_beat(at)) begin
          skip_rule(OUTPUT_HEAD);
        end
      end
      if (!checked) begin
        skip_rule(OUTPUT_PACK);
      end
      previous_direct = source == DIRECT && timed ? at : -1;
      previous_load = at;
      previous_source = source;
    end
  endtask

  // Rules that follow the memory pins and the node port
  task automatic run_memory_rules();
    for (int gate = 0; gate < GATES; gate++) begin
      gate_t row = gate_table[gate];
      int    count = 0;
      int    current = -1;
      for (int at = FIRST_CHECKED; at <= last_edge; at++) begin
        if (in_reset(at)) begin
          continue;
        end
        if (epoch[at] != current) begin
          count = 0;
          current = epoch[at];
        end
        case (row.rule)
          MEMORY_READ, MEMORY_READ_SLOT: begin
            if (array_read(row.source, at) && (read_address[row.source][at] & row.mask) == row.match) begin
              if (row.rule == MEMORY_READ || count % 2 == row.slot) begin
                mark(gate, at, row.first, row.last);
              end
              count++;
            end
          end
          LIST_WRITE: begin
            if (written[LIST0][at] || written[LIST1][at]) begin
              mark(gate, at, row.first, row.last);
            end
          end
          NODE_BEAT_SLOT: begin
            if (node_beat[at]) begin
              if (count % 2 == row.slot) begin
                mark(gate, at, row.first, row.last);
              end
              count++;
            end
          end

          // The coder runs from the lead before bias word 0 and for the trail
          // after every bias read, while logits are in the probability unit
          CODER: begin
            if (array_read(row.source, at)) begin
              if ((read_address[row.source][at] & row.mask) == row.match) begin
                mark(gate, at, row.first, -1);
              end
              mark(gate, at, 0, row.last);
            end
          end

          // The head register captures the read data one edge after a queue read
          OUTPUT_HEAD: begin
            if (queue_read(at)) begin
              mark(gate, at, row.first, row.last);
            end
          end
          default: begin
          end
        endcase
      end
    end
  endtask

  // Entries that went through the SRAMs while the block was coding
  task automatic count_queue();
    int writes = 0;
    int reads = 0;
    for (int at = FIRST_CHECKED; at <= last_edge; at++) begin
      if (!in_reset(at) && coding[at]) begin
        writes += queue_write(at);
        reads += queue_read(at);
      end
    end
    $display("gates: output model: %0d beats from the beat assembly, %0d from the code queue, %0d bulk entries",
             direct_beats, queue_beats, bulk_entries);
    $display("gates: the code queue wrote %0d entries into weight SRAMs 2 and 3 and read %0d back", writes, reads);
    if (bulk_entries == 0) begin
      fail("no bulk entry went from the beat assembly into the head register");
    end
    if (writes == 0 || reads == 0) begin
      fail("no code queue entry went through the SRAMs behind the bulk entry");
    end
  endtask

  // Compare every gate with its load edges
  task automatic check_gates();
    int current = 0;
    for (int at = 0; at <= last_edge; at++) begin
      if (at >= FIRST_CHECKED && reset_low[at - 2] && !reset_low[at - 3]) begin
        current++;
      end
      epoch[at] = current;
      take_edge[at] = 1'b0;
      take_children[at] = 0;
      for (int gate = 0; gate < GATES; gate++) begin
        must_pass[gate][at] = 1'b0;
      end
    end
    find_takes();
    run_memory_rules();
    run_unpacker();
    run_queue();
    run_output();
    count_queue();
    if (unpacker_left != 0) begin
      model_fault(UNPACKER, $sformatf("%0d entries still full at the end, so a take was not seen", unpacker_left));
    end
    for (int model = 0; model < 3; model++) begin
      if (model_faults[model] != 0) begin
        fail($sformatf("%s: %0d steps disagree with the pins, the first: %s", model_name[model],
                       model_faults[model], model_first[model]));
      end
    end

    for (int gate = 0; gate < GATES; gate++) begin
      int passed = 0;
      int held = 0;
      int loads = 0;
      int missed = 0;
      int first_missed = 0;
      if (gate_probes[gate] != 1) begin
        continue;
      end
      for (int at = FIRST_CHECKED; at <= last_edge; at++) begin
        if (in_reset(at)) begin
          continue;
        end
        if (coding[at]) begin
          if (ticked[gate][at]) begin
            passed++;
          end else begin
            held++;
          end
        end
        if (must_pass[gate][at]) begin
          loads++;
          if (!ticked[gate][at]) begin
            if (missed == 0) begin
              first_missed = at;
            end
            missed++;
          end
        end
      end

      // Beat assembly: one to b gated edges between two pushes for a beat of b bytes
      if (gate_table[gate].rule == OUTPUT_PACK) begin
        foreach (pack_from[window]) begin
          int edges = 0;
          for (int at = pack_from[window]; at <= pack_to[window]; at++) begin
            edges += ticked[gate][at];
          end
          loads++;
          if (edges < 1 || edges > pack_bytes[window]) begin
            fail($sformatf("%s (%s): %0d edges from %0d to %0d for a beat of %0d bytes", gate_table[gate].key,
                           gate_table[gate].bank, edges, pack_from[window], pack_to[window], pack_bytes[window]));
          end
        end
      end

      if (gate_table[gate].rule inside {OUTPUT_PACK, OUTPUT_HEAD, OUTPUT_SPARE}) begin
        $display("gates: %s %0d edges passed, %0d held while coding, %0d loads, %0d missed, %0d beats skipped",
                 gate_table[gate].key, passed, held, loads, missed, skipped[gate]);
      end else begin
        $display("gates: %s %0d edges passed, %0d held while coding, %0d loads, %0d missed", gate_table[gate].key,
                 passed, held, loads, missed);
      end
      if (held == 0) begin
        fail($sformatf("%s (%s): never closed while the block was coding", gate_table[gate].key,
                       gate_table[gate].bank));
      end
      if (passed == 0) begin
        fail($sformatf("%s (%s): never opened while the block was coding", gate_table[gate].key,
                       gate_table[gate].bank));
      end
      if (loads == 0) begin
        fail($sformatf("%s (%s): no load edge was found to check", gate_table[gate].key, gate_table[gate].bank));
      end
      if (missed != 0) begin
        fail($sformatf("%s (%s): closed at %0d edges where its bank loads, the first at edge %0d",
                       gate_table[gate].key, gate_table[gate].bank, missed, first_missed));
      end
    end
  endtask

  // Hold the code stream behind the long run's first beat of 0xFF bytes
  // This runs as a process of its own, not a branch of a fork in the main
  // sequence, because the simulator of the sign-off mutant runs splits its
  // output and then loses the fork's join.
  bit long_hold_armed = 1'b0;

  initial begin
    wait (long_hold_armed);
    hold_after_fill(LONG_HOLD_DELAY, LONG_HOLD_CYCLES, SYMBOL_CYCLES * long_subtree.size() + PACKET_LIMIT);
  end

  initial begin
    int packets;

    // Hold both resets for their minimum lengths
    reset_low[0] = 1'b1;
    load_case();
    fork
      begin
        repeat (AXIL_RESET_CYCLES) @(posedge axil_clk);
        @(negedge clk);
        s_axil_aresetn = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    $display("gates: resets released at edge %0d", edge_number);

    // Find every gate and memory
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_probes[gate] != 1) begin
        fail($sformatf("%s (%s): %0d clock gates match this row", gate_table[gate].key, gate_table[gate].bank,
                       gate_probes[gate]));
      end
    end
    foreach (stray_gates[index]) begin
      fail($sformatf("clock gate %s of the gate table", stray_gates[index]));
    end
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (memory_probes[memory] != 1) begin
        fail($sformatf("%0d memories found for %s", memory_probes[memory], memory_key[memory]));
      end
    end
    foreach (stray_memories[index]) begin
      fail($sformatf("memory %s is not in the memory list", stray_memories[index]));
    end
    $display("gates: %0d clock gates and %0d memories found", gate_probes.sum() + stray_gates.size(),
             memory_probes.sum() + stray_memories.size());

    // Tables, then ENABLE
    write_tables();
    if (bias_writes_seen != bias_writes_sent) begin
      fail($sformatf("the bias SRAM took %0d of %0d writes", bias_writes_seen, bias_writes_sent));
    end
    axil_write(16'h0004, 32'h1, "ENABLE");
    wait_ready();
    idle(20, "after ENABLE");

    // One subtree from idle
    packets = 1;
    send_subtree(0);
    wait_packets(packets, "subtree 0 from idle");
    idle(60, "after subtree 0");

    // Three subtrees back to back
    send_subtree(1);
    send_subtree(2);
    send_subtree(3);
    packets += 3;
    wait_packets(packets, "subtrees 1 to 3");
    idle(60, "after subtrees 1 to 3");

    // The code stream held while a subtree is coded
    hold_code = 1'b1;
    send_subtree(0);
    idle(900, "with the code stream held");
    hold_code = 1'b0;
    packets++;
    wait_packets(packets, "subtree 0 behind a held code stream");
    idle(60, "after the held stream");

    // Stop, then write SHIFTS and the rows that the steered subtree reads
    find_long_subtree();
    stop_encoder("for the long run");
    axil_write(16'h000C, FLAT_SHIFTS, "SHIFTS for the long run");
    write_rows();
    axil_write(16'h0004, 32'h1, "ENABLE for the long run");
    wait_ready();
    idle(20, "after ENABLE");

    // Long run with four subtrees at once behind it, the code stream held
    // while the bulk entry is in the head register so that entries queue in
    // weight SRAMs 2 and 3
    long_hold_armed = 1'b1;
    send_bytes(long_subtree, "steered subtree");
    for (int subtree = 0; subtree < 4; subtree++) begin
      send_subtree(subtree);
    end
    packets += 5;
    wait_packets(packets, "steered subtree and subtrees 0 to 3");
    idle(60, "after the long run");

    // Core reset in mid-traffic, then restart
    send_subtree(1);
    idle(400, "into subtree 1");
    @(negedge clk);
    rst_n = 1'b0;
    $display("gates: core reset at edge %0d", edge_number);
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    idle(60, "after the core reset");
    axil_write(16'h0004, 32'h1, "ENABLE after the core reset");
    wait_ready();
    send_subtree(2);
    packets++;
    wait_packets(packets, "subtree 2 after the reset");
    idle(60, "at the end");

    // Compare every gate with its loads
    $display("gates: checking %0d gates over %0d edges", GATES, last_edge);
    check_gates();
    $display("gates: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
