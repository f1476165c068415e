// Clock gate windows

`timescale 1ns/1ps

// Events seen inside the kit cells
// The probes find their cell by the instance name in %m, which names the
// same gate in the hierarchical RTL and in a flattened copy of it.
package gec_gate_watch;

  localparam int GATES = 7;
  localparam int MEMORIES = 5;
  localparam int CODER = 6;
  localparam int BIAS = 4;

  string gate_name [GATES] = '{"group 0", "group 1", "group 2", "group 3", "chain 0", "chain 1", "coder"};
  string gate_key [GATES] = '{"g_group[0]", "g_group[1]", "g_group[2]", "g_group[3]", "g_chain[0]", "g_chain[1]",
                              "u_clock_gate"};
  string memory_key [MEMORIES] = '{"u_weight0", "u_weight1", "u_weight2", "u_weight3", "u_bias"};

  int         gate_probes [GATES];
  int         memory_probes [MEMORIES];
  bit         gate_edge [GATES];
  bit         memory_read [MEMORIES];
  bit         memory_write [MEMORIES];
  logic [7:0] memory_address [MEMORIES];

  function automatic bit contains(string text, string key);
    for (int start = 0; start + key.len() <= text.len(); start++) begin
      if (text.substr(start, start + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int find_gate(string path);
    for (int gate = 0; gate < GATES; gate++) begin
      if (contains(path, gate_key[gate])) begin
        return gate;
      end
    end
    return -1;
  endfunction

  function automatic int find_memory(string path);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (contains(path, memory_key[memory])) begin
        return memory;
      end
    end
    return -1;
  endfunction

endpackage

// Gated clock edges of one gate cell
module gec_gate_probe (
  input wire CLK,
  input wire GCLK
);

  int gate = -1;

  initial begin
    gate = gec_gate_watch::find_gate($sformatf("%m"));
    if (gate >= 0) begin
      gec_gate_watch::gate_probes[gate]++;
    end
  end

  always @(posedge GCLK) begin
    if (gate >= 0) begin
      gec_gate_watch::gate_edge[gate] = 1'b1;
    end
  end

endmodule

// Reads and writes of one SRAM
module gec_memory_probe (
  input wire       clk,
  input wire       ce_in,
  input wire       we_in,
  input wire [7:0] addr_in
);

  int memory = -1;

  initial begin
    memory = gec_gate_watch::find_memory($sformatf("%m"));
    if (memory >= 0) begin
      gec_gate_watch::memory_probes[memory]++;
    end
  end

  always @(posedge clk) begin
    if (memory >= 0 && ce_in) begin
      if (we_in) begin
        gec_gate_watch::memory_write[memory] = 1'b1;
      end else begin
        gec_gate_watch::memory_read[memory] = 1'b1;
      end
      gec_gate_watch::memory_address[memory] = addr_in;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L gec_gate_probe gate_probe (.CLK(CLK), .GCLK(GCLK));
bind fakeram_256x128 gec_memory_probe memory_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram7_256x32 gec_memory_probe memory_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));

module gec_gate_tb;

  import gec_gate_watch::*;

  localparam int MAX_EDGES = 40000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int FIRST_CHECKED = 3;
  localparam int MAX_ERRORS = 10;

  // Window edges, counted from the edge at which a weight SRAM reads a row
  localparam int GROUP_LAST = 3;
  localparam int CHAIN_FIRST = 2;
  localparam int CHAIN_LAST = 36;

  // Coder window, counted from the edges at which the bias SRAM is read
  localparam int CODER_LEAD = 9;
  localparam int CODER_TRAIL = 8;

  // Steered subtree
  // SHIFTS of 31 take every logit to 0 whatever the tables hold, so every
  // frequency is FREQ[128] = 85 and the total 256 x 85 = 21,760. Each byte
  // after the first is the symbol whose interval holds 2^32 - 1, so every
  // shift joins the pending run, and the flush releases it as a bulk entry.
  localparam logic [31:0] FLAT_SHIFTS = 32'h001F_1F1F;
  localparam longint unsigned FLAT_FREQUENCY = 85;
  localparam longint unsigned FLAT_TOTAL = 21760;
  localparam int LONG_BYTES = 96;
  localparam int LONG_HOLD_DELAY = 2;
  localparam int LONG_HOLD_CYCLES = 1600;
  localparam int LONG_WAIT = 20000;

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
    .s_axil_araddr      (16'h0),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (axil_arready),
    .s_axil_rdata       (axil_rdata),
    .s_axil_rresp       (axil_rresp),
    .s_axil_rvalid      (axil_rvalid),
    .s_axil_rready      (1'b1),
    .scan_en            (1'b0),
    .scan_in            (16'h0),
    .scan_out           (scan_out)
  );

  // Port history, sampled at each clk edge
  int edge_number = 0;
  bit reset_low [MAX_EDGES];
  bit quiet [MAX_EDGES];
  bit sending = 1'b0;
  int packets_due = 0;
  int packets_done = 0;

  always @(posedge clk) begin
    edge_number++;
    if (edge_number < MAX_EDGES) begin
      reset_low[edge_number] = !rst_n;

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
      quiet[edge_number] = rst_n && !sending && packets_due == 0;
    end
  end

  // Gate and memory history, read half a cycle after each edge
  bit         ticked [GATES][MAX_EDGES];
  bit         read [MEMORIES][MAX_EDGES];
  logic [7:0] read_address [MEMORIES][MAX_EDGES];
  bit         bias_written [MAX_EDGES];
  int         queue_reads = 0;
  int         queue_writes = 0;
  int         ticks [GATES];
  int         bias_writes_seen = 0;
  int         last_reset_edge = 0;
  int         coder_run_until = 0;
  int         errors = 0;
  int         checked = 0;

  function automatic bit reset_open(int at);
    return at >= FIRST_CHECKED && reset_low[at - 2];
  endfunction

  // Weight SRAMs 2 and 3 hold weights in rows 32 to 159 only. The code queue
  // keeps its entries in their other rows, and those reads load no lane group
  // or drain chain.
  function automatic bit queue_row(int memory, int at);
    return (memory == 2 || memory == 3) && (read_address[memory][at] < 8'd32 || read_address[memory][at] > 8'd159);
  endfunction

  function automatic bit row_read(int memory, int first, int last, bit last_row_only);
    for (int at = first; at <= last; at++) begin
      if (at > last_reset_edge && at >= 1 && read[memory][at] && !queue_row(memory, at)) begin
        if (!last_row_only || read_address[memory][at][4:0] == 5'd31) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("gates: FAIL at edge %0d: %s", edge_number, message);
    $error("gates: %s", message);
    if (errors >= MAX_ERRORS) begin
      $display("gates: stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic bit expected(int gate, int at);
    if (reset_open(at)) begin
      return 1'b1;
    end
    if (gate < 4) begin
      return row_read(gate, at - GROUP_LAST, at, 1'b0);
    end
    if (gate < CODER) begin
      return row_read(2 * (gate - 4), at - CHAIN_LAST, at - CHAIN_FIRST, 1'b1);
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    int at;
    at = edge_number;
    if (at >= 1 && at < MAX_EDGES) begin

      // Take the events of this edge
      for (int gate = 0; gate < GATES; gate++) begin
        ticked[gate][at] = gate_edge[gate];
        gate_edge[gate] = 1'b0;
        if (ticked[gate][at] && at >= FIRST_CHECKED && !reset_open(at)) begin
          ticks[gate]++;
        end
      end
      for (int memory = 0; memory < MEMORIES; memory++) begin
        read[memory][at] = memory_read[memory];
        read_address[memory][at] = memory_address[memory];
        memory_read[memory] = 1'b0;
      end
      bias_written[at] = memory_write[BIAS];
      if (memory_write[BIAS] && at >= FIRST_CHECKED) begin
        bias_writes_seen++;
      end
      for (int memory = 2; memory <= 3; memory++) begin
        if (at >= FIRST_CHECKED && !reset_open(at) && queue_row(memory, at)) begin
          queue_reads += read[memory][at];
          queue_writes += memory_write[memory];
        end
      end
      for (int memory = 0; memory < MEMORIES; memory++) begin
        memory_write[memory] = 1'b0;
      end
      if (reset_open(at)) begin
        last_reset_edge = at;
        coder_run_until = 0;
      end

      if (at >= FIRST_CHECKED) begin
        checked++;

        // Compare the lane groups and drain chains edge by edge
        for (int gate = 0; gate < CODER; gate++) begin
          if (ticked[gate][at] && !expected(gate, at)) begin
            fail($sformatf("%s clock ran where it must be stopped", gate_name[gate]));
          end
          if (!ticked[gate][at] && expected(gate, at)) begin
            fail($sformatf("%s clock stopped where it must run", gate_name[gate]));
          end
        end

        // Coder: open in reset, around the logits, and never while quiet
        if (reset_open(at) && !ticked[CODER][at]) begin
          fail("coder clock stopped in reset");
        end
        if (read[BIAS][at]) begin
          if (read_address[BIAS][at] == 8'd0) begin
            for (int earlier = at - CODER_LEAD; earlier < at; earlier++) begin
              if (earlier > last_reset_edge && !ticked[CODER][earlier]) begin
                fail($sformatf("coder clock stopped at edge %0d, %0d edges before bias word 0 was read",
                               earlier, at - earlier));
              end
            end
          end
          coder_run_until = at + CODER_TRAIL;
        end
        if (at <= coder_run_until && !ticked[CODER][at]) begin
          fail("coder clock stopped while logits were in the probability unit");
        end
        if (ticked[CODER][at] && quiet[at] && !bias_written[at] && !reset_open(at)) begin
          fail("coder clock ran while the encoder was quiet");
        end
      end
    end
  end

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

  // Range coder of the steered subtree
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

  // Steer LONG_BYTES bytes from the first, and return the longest run of the flush
  byte unsigned long_subtree [$];

  function automatic longint unsigned steer_subtree(int first);
    coder_t coder = coder_start();
    long_subtree.delete();
    for (int index = 0; index < LONG_BYTES; index++) begin
      int symbol = index == 0 ? first : coder_steer(coder);
      long_subtree.push_back(byte'(symbol));
      coder = coder_encode(coder, symbol);
    end
    coder.released = 0;
    repeat (5) begin
      coder = coder_shift(coder);
    end
    return coder.released;
  endfunction

  // Take the first byte whose flush releases the longest run
  task automatic find_long_subtree();
    longint unsigned longest = 0;
    int best = 1;
    for (int first = 1; first < 256; first++) begin
      longint unsigned run = steer_subtree(first);
      if (run > longest) begin
        longest = run;
        best = first;
      end
    end
    void'(steer_subtree(best));
    $display("gates: steered subtree of %0d bytes from byte %0d, flush releases %0d bytes", LONG_BYTES, best, longest);
  endtask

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

  // Node stream, four bytes a beat, TLAST on the last
  task automatic send_subtree(input byte unsigned bytes [$], input string what);
    int count = bytes.size();
    sending = 1'b1;
    for (int first = 0; first < count; first += 4) begin
      int waited = 0;
      @(negedge clk);
      node_valid = 1'b1;
      node_last = first + 4 >= count;
      for (int lane = 0; lane < 4; lane++) begin
        node_keep[lane] = first + lane < count;
        node_data[8*lane +: 8] = first + lane < count ? bytes[first+lane] : 8'h00;
      end
      while (!node_ready) begin
        @(negedge clk);
        waited++;
        if (waited > 5000) begin
          fail($sformatf("%s: beat not accepted", what));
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

  task automatic wait_packets(input int count, input int limit, input string what);
    int waited = 0;
    while (packets_done < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: packet %0d missing after %0d cycles", what, count, limit));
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

  task automatic core_reset(input string what);
    @(negedge clk);
    rst_n = 1'b0;
    $display("gates: core reset %s at edge %0d", what, edge_number);
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic idle(input int cycles, input string what);
    repeat (cycles) @(negedge clk);
    $display("gates: %0d idle cycles %s, edge %0d", cycles, what, edge_number);
  endtask

  // Watchdog
  initial begin
    wait (edge_number >= MAX_EDGES - 1);
    fail($sformatf("watchdog: no end after %0d edges", MAX_EDGES));
    $display("BENCH FAIL");
    $finish;
  end

  // Hold the code stream behind the long run's first beat of 0xFF bytes
  // This runs as a process of its own, not a branch of a fork in the main
  // sequence, because the simulator of the sign-off mutant runs splits its
  // output and then loses the fork's join.
  bit long_hold_armed = 1'b0;

  initial begin
    wait (long_hold_armed);
    hold_after_fill(LONG_HOLD_DELAY, LONG_HOLD_CYCLES, LONG_WAIT);
  end

  // Subtrees: one symbol, three, and nine with eight full slots
  byte unsigned one_byte [$] = '{8'h00};
  byte unsigned three_bytes [$] = '{8'h81, 8'h00, 8'h00};
  byte unsigned nine_bytes [$] = '{8'hFF, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};

  initial begin
    int packets;

    // Hold both resets for their minimum lengths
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

    // Find every probe
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_probes[gate] != 1) begin
        fail($sformatf("%0d clock gates found for %s", gate_probes[gate], gate_name[gate]));
      end
    end
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (memory_probes[memory] != 1) begin
        fail($sformatf("%0d memories found for %s", memory_probes[memory], memory_key[memory]));
      end
    end
    idle(40, "after reset");

    // Bias writes while stopped open the coder gate for their own edge
    axil_write(16'h9000, 32'h0001_0002, "bias word 0");
    idle(10, "between bias writes");
    axil_write(16'h9004, 32'hFFFE_0003, "bias word 1");
    idle(20, "after the bias writes");
    if (bias_writes_seen != 2) begin
      fail($sformatf("the bias SRAM took %0d of 2 writes", bias_writes_seen));
    end

    // Enable the encoder with every logit 0
    axil_write(16'h000C, FLAT_SHIFTS, "SHIFTS");
    axil_write(16'h0004, 32'h1, "ENABLE");
    wait_ready();

    // Sustained slots, then idle
    packets = 1;
    send_subtree(nine_bytes, "nine-byte subtree");
    wait_packets(packets, 4000, "nine-byte subtree");
    idle(60, "after nine bytes");

    // Two subtrees back to back, the code stream held for a while
    send_subtree(one_byte, "one-byte subtree");
    send_subtree(three_bytes, "three-byte subtree");
    hold_code = 1'b1;
    idle(700, "with the code stream held");
    hold_code = 1'b0;
    packets += 2;
    wait_packets(packets, 4000, "one- and three-byte subtrees");
    idle(60, "after the held stream");

    // Long run with three subtrees at once behind it, the code stream held
    // while the bulk entry is in the head register so that entries queue in
    // weight SRAMs 2 and 3 between the array reads
    find_long_subtree();
    long_hold_armed = 1'b1;
    send_subtree(long_subtree, "steered subtree");
    send_subtree(nine_bytes, "nine-byte subtree behind the long run");
    send_subtree(one_byte, "one-byte subtree behind the long run");
    send_subtree(three_bytes, "three-byte subtree behind the long run");
    packets += 4;
    wait_packets(packets, LONG_WAIT, "steered subtree and three subtrees behind it");
    idle(60, "after the long run");

    // Core reset during the full slots, then restart
    send_subtree(nine_bytes, "nine-byte subtree before a reset");
    idle(330, "into the full slots");
    core_reset("in mid-traffic");
    idle(60, "after the core reset");
    axil_write(16'h0004, 32'h1, "ENABLE after the core reset");
    wait_ready();
    send_subtree(three_bytes, "three-byte subtree after the reset");
    packets++;
    wait_packets(packets, 4000, "three-byte subtree after the reset");
    idle(60, "at the end");

    // Every gated clock must have run outside reset
    for (int gate = 0; gate < GATES; gate++) begin
      $display("gates: %s clock ran at %0d edges outside reset", gate_name[gate], ticks[gate]);
      if (ticks[gate] == 0) begin
        fail($sformatf("%s clock never ran outside reset", gate_name[gate]));
      end
    end
    $display("gates: the code queue wrote %0d entries into weight SRAMs 2 and 3 and read %0d back", queue_writes,
             queue_reads);
    if (queue_writes == 0 || queue_reads == 0) begin
      fail("no code queue entry went through weight SRAMs 2 and 3");
    end
    $display("gates: %0d edges checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
