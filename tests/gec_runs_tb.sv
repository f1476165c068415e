// Long runs of pending bytes

`timescale 1ns/1ps

module gec_runs_tb;

  // Registers and table windows
  localparam int CTRL_ADDRESS = 'h0004;
  localparam int SHIFTS_ADDRESS = 'h000C;
  localparam int EMBEDDING_FIRST = 'h2000;
  localparam int EMBEDDING_END = 'h8800;
  localparam int BIAS_FIRST = 'h9000;
  localparam int BIAS_END = 'h9400;
  localparam int WEIGHT_FIRST = 'hC000;
  localparam int WEIGHT_END = 'h10000;

  // Table contents: every logit is -128, so every frequency is 2 and the total 512
  localparam logic [31:0] BIAS_WORD = 32'h8000_8000;
  localparam logic [31:0] SHIFTS_VALUE = 32'h0F00_0000;
  localparam int FREQUENCY = 2;
  localparam int TOTAL = 512;

  // Limits of the specification
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int SYMBOL_CYCLES = 160;
  localparam int LATENCY_BASE = 600;
  localparam int AXIL_TIMEOUT = 400;

  // Workloads
  localparam int WORKLOAD_SUBTREES = 31;
  localparam int WORKLOAD_LENGTH = 300;
  localparam int WORKLOAD_MARGIN = 128;
  localparam int WORKLOAD_SHORTFALL = 50;
  localparam int LONG_SUBTREES = 4;
  localparam int LONG_LENGTH = 4000;
  localparam int LATENCY_LENGTH = 2001;
  localparam int WRAP_LENGTH = 65535;
  localparam int WRAP_SEARCH_LENGTH = 2000;
  localparam int MIXED_SUBTREES = 8;
  localparam int MIXED_LENGTH = 500;
  localparam int MIXED_SEED = 7;
  localparam int PACKET_SUBTREES = 400;
  localparam int PACKETS_SEED = 11;

  // Code stream backpressure
  localparam int STALL_SEED = 13;
  localparam int STRETCH_LONGEST = 40;
  localparam int STALL_DELAY = 2000;
  localparam int HOLD_SHORTEST = 100 * SYMBOL_CYCLES;
  localparam int QUIET_CYCLES = 1000;

  // Random bytes code to about one byte a symbol, so the 257 entries of the
  // code queue take about 2,060 symbols (330,000 cycles) to fill. Hold TREADY
  // low well past that, so that the full queue must hold the coder.
  localparam int STALL_LOW_CYCLES = 480_000;

  // Clocks
  logic   clk = 1'b0;
  logic   axil_clk = 1'b0;
  real    period_ns = 0.625;
  real    high_ns;
  real    low_ns;
  longint cycle = 0;

  // Split the period into whole picoseconds so that it stays exact
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.625;
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    #(low_ns);
    forever begin
      clk = 1'b1;
      axil_clk = 1'b1;
      cycle++;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
      clk = 1'b1;
      axil_clk = 1'b0;
      cycle++;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  // Ports
  logic        rst_n = 1'b0;
  logic        s_axil_aresetn = 1'b0;
  logic [31:0] s_axis_node_tdata = '0;
  logic [3:0]  s_axis_node_tkeep = '0;
  logic        s_axis_node_tlast = 1'b0;
  logic        s_axis_node_tvalid = 1'b0;
  wire         s_axis_node_tready;
  wire  [63:0] m_axis_code_tdata;
  wire  [7:0]  m_axis_code_tkeep;
  wire         m_axis_code_tlast;
  wire         m_axis_code_tvalid;
  logic        m_axis_code_tready = 1'b1;
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire  [15:0] scan_out;

  gec dut (
    .clk                (clk),
    .axil_clk           (axil_clk),
    .rst_n              (rst_n),
    .s_axis_node_tdata  (s_axis_node_tdata),
    .s_axis_node_tkeep  (s_axis_node_tkeep),
    .s_axis_node_tlast  (s_axis_node_tlast),
    .s_axis_node_tvalid (s_axis_node_tvalid),
    .s_axis_node_tready (s_axis_node_tready),
    .m_axis_code_tdata  (m_axis_code_tdata),
    .m_axis_code_tkeep  (m_axis_code_tkeep),
    .m_axis_code_tlast  (m_axis_code_tlast),
    .m_axis_code_tvalid (m_axis_code_tvalid),
    .m_axis_code_tready (m_axis_code_tready),
    .s_axil_aresetn     (s_axil_aresetn),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (4'hF),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (1'b1),
    .s_axil_araddr      (16'h0),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (1'b1),
    .scan_en            (1'b0),
    .scan_in            (16'h0),
    .scan_out           (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reference range coder

  // Keep pending in 64 bits, because the runs here must not wrap as a 16-bit count does
  class range_coder;
    longint unsigned low;
    longint unsigned range;
    byte unsigned    cache;
    longint unsigned pending;
    longint unsigned largest_pending;
    bit              keep_bytes;
    byte unsigned    bytes [$];

    function new(input bit keep);
      keep_bytes = keep;
      start();
    endfunction

    function void start();
      low = 0;
      range = 64'hFFFF_FFFF;
      cache = 8'h00;
      pending = 1;
      largest_pending = 1;
      bytes.delete();
    endfunction

    // Return the number of bytes released, 0 when the byte joins the run
    function longint unsigned shift_low();
      longint unsigned released = 0;
      byte unsigned carry;
      if (low[31:0] < 32'hFF00_0000 || low >= 64'h1_0000_0000) begin
        carry = byte'(low >> 32);
        if (keep_bytes) begin
          bytes.push_back(cache + carry);
          for (longint unsigned index = 1; index < pending; index++)
            bytes.push_back(8'hFF + carry);
        end
        released = pending;
        pending = 0;
        cache = byte'(low >> 24);
      end
      pending++;
      if (pending > largest_pending)
        largest_pending = pending;
      low = (low & 64'hFF_FFFF) << 8;
      return released;
    endfunction

    function void encode(input longint unsigned cum, input longint unsigned freq, input longint unsigned total);
      longint unsigned r = range / total;
      low = low + r * cum;
      range = r * freq;
      while (range < 64'h100_0000) begin
        range = (range << 8) & 64'hFFFF_FFFF;
        void'(shift_low());
      end
    endfunction

    // Return the largest release of the five flush steps
    function longint unsigned flush();
      longint unsigned largest = 0;
      longint unsigned released;
      repeat (5) begin
        released = shift_low();
        if (released > largest)
          largest = released;
      end
      return largest;
    endfunction

    // Pick the symbol whose interval holds 2^32 - 1, so that the next shift joins the run
    function int steer();
      longint unsigned r = range / longint'(TOTAL);
      longint unsigned symbol;
      if (low > 64'hFFFF_FFFF)
        return 0;
      symbol = (64'hFFFF_FFFF - low) / (r * FREQUENCY);
      if (symbol > 255)
        return 0;
      return int'(symbol);
    endfunction
  endclass

  // Code one steered subtree, returning the largest release of its flush
  function automatic longint unsigned code_subtree(input range_coder coder, input int first_byte, input int length,
                                                   ref byte unsigned symbols [$]);
    int symbol = first_byte;
    coder.start();
    symbols.delete();
    for (int index = 0; index < length; index++) begin
      if (index > 0)
        symbol = coder.steer();
      symbols.push_back(byte'(symbol));
      coder.encode(longint'(FREQUENCY * symbol), longint'(FREQUENCY), longint'(TOTAL));
    end
    return coder.flush();
  endfunction

  // Find the first byte with the longest flush release, ties to the smallest
  function automatic int best_first_byte(input int lowest, input int highest, input int length);
    range_coder coder = new(1'b0);
    byte unsigned symbols [$];
    longint unsigned best_run = 0;
    longint unsigned run;
    int best = lowest;
    for (int candidate = lowest; candidate <= highest; candidate++) begin
      run = code_subtree(coder, candidate, length, symbols);
      if (run > best_run) begin
        best_run = run;
        best = candidate;
      end
    end
    progress($sformatf("search over first bytes %0d to %0d with %0d symbols: byte %0d releases %0d bytes", lowest,
                       highest, length, best, best_run));
    return best;
  endfunction

  // ---------------------------------------------------------------------------
  // Reporting

  string test_name = "";
  longint watchdog_cycles = 1_000_000;

  function automatic void progress(input string message);
    $display("runs: [cycle %0d] %s", cycle, message);
  endfunction

  function automatic void report_time();
    progress($sformatf("%s: %0d clk cycles simulated", test_name, cycle));
  endfunction

  function automatic void fail(input string reason);
    report_time();
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s: %s", test_name, reason);
  endfunction

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: no end after %0d clk cycles", watchdog_cycles));
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite writes

  // Drive on falling clk edges and sample on rising axil_clk edges
  task automatic axil_write(input int address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit address_taken;
    bit data_taken;
    int waited = 0;

    @(negedge clk);
    s_axil_awaddr = 16'(address);
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    forever begin
      @(posedge axil_clk);
      if (address_done && data_done && s_axil_bvalid) begin
        if (s_axil_bresp != 2'b00)
          fail($sformatf("write of %h to %h answered %b", data, address, s_axil_bresp));
        return;
      end
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      @(negedge clk);
      if (address_taken) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      waited++;
      if (waited > AXIL_TIMEOUT)
        fail($sformatf("write of %h to %h: no response after %0d axil_clk cycles", data, address, AXIL_TIMEOUT));
    end
  endtask

  task automatic load_tables();
    progress("loading the tables");
    for (int address = EMBEDDING_FIRST; address < EMBEDDING_END; address += 4)
      axil_write(address, 32'h0);
    for (int address = BIAS_FIRST; address < BIAS_END; address += 4)
      axil_write(address, BIAS_WORD);
    for (int address = WEIGHT_FIRST; address < WEIGHT_END; address += 4)
      axil_write(address, 32'h0);
    axil_write(SHIFTS_ADDRESS, SHIFTS_VALUE);
    progress("tables and SHIFTS loaded");
  endtask

  // ---------------------------------------------------------------------------
  // Node source

  typedef struct {
    logic [31:0] data;
    logic [3:0]  keep;
    bit          last;
    int          first;
  } node_beat_t;

  node_beat_t beats [$];
  longint     accept_cycle [$];
  int         beat_next = 0;
  int         progress_beats = 0;
  bit         source_enabled = 1'b0;

  // Split a subtree into full beats, with a partial last beat where needed
  function automatic void queue_subtree(ref byte unsigned symbols [$], input int first_index);
    node_beat_t beat;
    for (int index = 0; index < symbols.size(); index += 4) begin
      beat.data = '0;
      beat.keep = '0;
      beat.first = first_index + index;
      for (int lane = 0; lane < 4 && index + lane < symbols.size(); lane++) begin
        beat.data[8 * lane +: 8] = symbols[index + lane];
        beat.keep[lane] = 1'b1;
      end
      beat.last = index + 4 >= symbols.size();
      beats.push_back(beat);
    end
  endfunction

  // Count accepted beats
  always @(posedge clk) begin
    if (rst_n && s_axis_node_tvalid && s_axis_node_tready) begin
      accept_cycle.push_back(cycle);
      beat_next++;
      if (progress_beats > 0 && beat_next % progress_beats == 0)
        progress($sformatf("%0d of %0d node beats accepted", beat_next, beats.size()));
    end
  end

  // Present the next beat, TVALID high while any is left
  always @(negedge clk) begin
    if (source_enabled && beat_next < beats.size()) begin
      s_axis_node_tdata = beats[beat_next].data;
      s_axis_node_tkeep = beats[beat_next].keep;
      s_axis_node_tlast = beats[beat_next].last;
      s_axis_node_tvalid = 1'b1;
    end else begin
      s_axis_node_tvalid = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Code sink

  typedef byte unsigned packet_t [$];
  byte unsigned expected_packet [$];
  packet_t      later_packets [$];
  int           packets_expected = 0;
  int           packets_closed = 0;
  int           packet_offset = 0;
  int           ones_run = 0;
  int           longest_ones_run = 0;
  int           shortest_ones_run = 0;
  longint       close_cycle = 0;

  function automatic void check_code_beat();
    int remaining = expected_packet.size() - packet_offset;
    bit last_expected = remaining <= 8;
    logic [7:0] keep_expected = last_expected && remaining < 8 ? 8'((1 << remaining) - 1) : 8'hFF;
    logic [7:0] got;
    logic [7:0] want;

    if (packets_closed >= packets_expected)
      fail($sformatf("code beat %h with no packet expected", m_axis_code_tdata));

    // Compare the bytes first, so that a short packet shows its first wrong byte
    for (int lane = 0; lane < 8; lane++) begin
      if (keep_expected[lane] && m_axis_code_tkeep[lane]) begin
        got = m_axis_code_tdata[8 * lane +: 8];
        want = expected_packet[packet_offset + lane];
        if (got !== want)
          fail($sformatf("packet %0d: byte %0d is %h, expected %h", packets_closed, packet_offset + lane, got, want));
        ones_run = got == 8'hFF ? ones_run + 1 : 0;
        if (ones_run > longest_ones_run)
          longest_ones_run = ones_run;
      end
    end

    // Check the beat shape
    if (m_axis_code_tkeep !== keep_expected)
      fail($sformatf("packet %0d: TKEEP %h at byte %0d, expected %h", packets_closed, m_axis_code_tkeep, packet_offset,
                     keep_expected));
    if (m_axis_code_tlast !== last_expected)
      fail($sformatf("packet %0d: TLAST %b at byte %0d of %0d", packets_closed, m_axis_code_tlast, packet_offset,
                     expected_packet.size()));
    packet_offset += 8;

    // Close the packet
    if (last_expected) begin
      if (packets_closed == 0 || longest_ones_run < shortest_ones_run)
        shortest_ones_run = longest_ones_run;
      packets_closed++;
      close_cycle = cycle;
      progress($sformatf("packet %0d of %0d closed, %0d bytes, longest 0xFF run %0d", packets_closed, packets_expected,
                         expected_packet.size(), longest_ones_run));
      packet_offset = 0;
      ones_run = 0;
      longest_ones_run = 0;
      if (later_packets.size() > 0)
        expected_packet = later_packets.pop_front();
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && m_axis_code_tvalid && m_axis_code_tready)
      check_code_beat();
  end

  // Hold a waiting code beat to the AXI4-Stream rule
  bit          code_waiting = 1'b0;
  longint      waiting_cycles = 0;
  logic [63:0] waiting_data;
  logic [7:0]  waiting_keep;
  logic        waiting_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      code_waiting = 1'b0;
    end else begin
      if (code_waiting && m_axis_code_tvalid !== 1'b1)
        fail($sformatf("packet %0d: TVALID fell at byte %0d before the transfer", packets_closed, packet_offset));
      if (code_waiting && (m_axis_code_tdata !== waiting_data || m_axis_code_tkeep !== waiting_keep
                           || m_axis_code_tlast !== waiting_last))
        fail($sformatf("packet %0d: beat at byte %0d changed before the transfer, %h/%h/%b to %h/%h/%b",
                       packets_closed, packet_offset, waiting_data, waiting_keep, waiting_last, m_axis_code_tdata,
                       m_axis_code_tkeep, m_axis_code_tlast));
      code_waiting = m_axis_code_tvalid && !m_axis_code_tready;
      if (code_waiting)
        waiting_cycles++;
      waiting_data = m_axis_code_tdata;
      waiting_keep = m_axis_code_tkeep;
      waiting_last = m_axis_code_tlast;
    end
  end

  // Note the first beat of 0xFF bytes of the first packet
  longint bulk_cycle = -1;
  longint stall_first = -1;
  longint stall_end = -1;

  always @(posedge clk) begin
    if (rst_n && bulk_cycle < 0 && packets_closed == 0 && m_axis_code_tvalid === 1'b1
        && m_axis_code_tdata === '1 && m_axis_code_tkeep === 8'hFF) begin
      bulk_cycle = cycle;
      progress("first beat of 0xFF bytes of the first packet at the port");
    end
  end

  // ---------------------------------------------------------------------------
  // Steps

  task automatic bring_up();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    progress($sformatf("resets released after %0d clk and %0d axil_clk cycles", CORE_RESET_CYCLES, AXIL_RESET_CYCLES));

    // Wait out the two axil_clk cycles in which a core access may still see the reset
    repeat (4) @(posedge axil_clk);
    load_tables();
    axil_write(CTRL_ADDRESS, 32'h1);
    progress("ENABLE written");

    // Give the core time to start so that the first beat meets an idle, running encoder
    repeat (32) @(posedge clk);
    source_enabled = 1'b1;
  endtask

  task automatic wait_packets();
    wait (packets_closed == packets_expected);
    @(negedge clk);
    if (beat_next != beats.size())
      fail($sformatf("%0d of %0d node beats accepted when the last packet closed", beat_next, beats.size()));
  endtask

  // Check the time from the first accepted beat to the TLAST beat
  function automatic void check_latency(input int length, input longint unsigned run_bytes);
    longint latency = close_cycle - accept_cycle[0];
    longint limit = longint'(SYMBOL_CYCLES) * length + longint'(LATENCY_BASE) + longint'((run_bytes + 7) / 8);
    $display("FIGURE latency %0d", latency);
    $display("FIGURE run_bytes %0d", run_bytes);
    progress($sformatf("latency %0d clk cycles for %0d bytes, limit %0d", latency, length, limit));
    if (latency > limit)
      fail($sformatf("latency %0d clk cycles over the limit of %0d", latency, limit));
  endfunction

  // ---------------------------------------------------------------------------
  // Tests

  // Throughput by the specification's figure, over the node beats
  task automatic check_throughput(input int total_bytes);
    int     first_beat = -1;
    int     last_beat = -1;
    longint cycles;
    longint bytes;

    // Measure the throughput window
    foreach (beats[index]) begin
      if (first_beat < 0 && beats[index].first >= WORKLOAD_MARGIN)
        first_beat = index;
      if (last_beat < 0 && beats[index].first >= total_bytes - WORKLOAD_MARGIN)
        last_beat = index;
    end
    cycles = accept_cycle[last_beat] - accept_cycle[first_beat];
    bytes = longint'(beats[last_beat].first) - longint'(beats[first_beat].first);
    progress($sformatf("throughput window: bytes %0d to %0d, cycles %0d to %0d", beats[first_beat].first,
                       beats[last_beat].first, accept_cycle[first_beat], accept_cycle[last_beat]));
    $display("FIGURE cycles_per_symbol %0.3f", real'(cycles) / real'(bytes));

    // Allow one symbol time at each end for the beat phase
    if (cycles > SYMBOL_CYCLES * bytes + 2 * SYMBOL_CYCLES)
      fail($sformatf("%0.3f cycles per symbol, over the limit of %0.3f", real'(cycles) / real'(bytes),
                     SYMBOL_CYCLES + 2.0 * SYMBOL_CYCLES / real'(bytes)));
  endtask

  task automatic runs_throughput(input int subtrees, input int length);
    range_coder   coder = new(1'b1);
    byte unsigned symbols [$];
    int           total_bytes = subtrees * length;
    int           first_byte;
    longint unsigned run;

    // Build the workload, every subtree the same
    first_byte = best_first_byte(1, 200, length);
    run = code_subtree(coder, first_byte, length, symbols);
    expected_packet = coder.bytes;
    progress($sformatf("each subtree: %0d bytes from byte %0d, packet of %0d bytes, flush releases %0d bytes",
                       length, first_byte, expected_packet.size(), run));
    for (int subtree = 0; subtree < subtrees; subtree++)
      queue_subtree(symbols, subtree * length);
    watchdog_cycles = 2 * longint'(SYMBOL_CYCLES) * total_bytes + 500_000;

    bring_up();
    packets_expected = subtrees;
    progress($sformatf("sending %0d subtrees, %0d bytes in %0d beats", subtrees, total_bytes, beats.size()));
    wait_packets();
    if (shortest_ones_run < length - WORKLOAD_SHORTFALL)
      fail($sformatf("a packet holds no 0xFF run of %0d bytes, the longest is %0d", length - WORKLOAD_SHORTFALL,
                     shortest_ones_run));

    check_throughput(total_bytes);
  endtask

  task automatic runs_latency();
    range_coder   coder = new(1'b1);
    byte unsigned symbols [$];
    int           first_byte;
    longint unsigned run;

    first_byte = best_first_byte(0, 255, LATENCY_LENGTH);
    run = code_subtree(coder, first_byte, LATENCY_LENGTH, symbols);
    expected_packet = coder.bytes;
    progress($sformatf("subtree of %0d bytes from byte %0d, packet of %0d bytes, largest pending count %0d",
                       LATENCY_LENGTH, first_byte, expected_packet.size(), coder.largest_pending));
    queue_subtree(symbols, 0);
    watchdog_cycles = 2 * longint'(SYMBOL_CYCLES) * LATENCY_LENGTH + 500_000;
    progress_beats = 125;

    bring_up();
    packets_expected = 1;
    progress($sformatf("sending one subtree of %0d bytes in %0d beats", LATENCY_LENGTH, beats.size()));
    wait_packets();
    check_latency(LATENCY_LENGTH, run);
  endtask

  task automatic runs_wrap();
    range_coder   coder = new(1'b1);
    byte unsigned symbols [$];
    int           first_byte;
    longint unsigned run;

    // Search on a prefix, because a full-length search for every candidate takes too long
    first_byte = best_first_byte(0, 255, WRAP_SEARCH_LENGTH);
    run = code_subtree(coder, first_byte, WRAP_LENGTH, symbols);
    expected_packet = coder.bytes;
    progress($sformatf("subtree of %0d bytes from byte %0d, packet of %0d bytes, flush releases %0d bytes",
                       WRAP_LENGTH, first_byte, expected_packet.size(), run));
    progress($sformatf("reference pending count reached %0d", coder.largest_pending));
    if (coder.largest_pending <= 65535)
      fail($sformatf("the pending count reached only %0d, so the run does not pass 65,535", coder.largest_pending));
    queue_subtree(symbols, 0);
    watchdog_cycles = 2 * longint'(SYMBOL_CYCLES) * WRAP_LENGTH + 500_000;
    progress_beats = 2048;

    bring_up();
    packets_expected = 1;
    progress($sformatf("sending one subtree of %0d bytes in %0d beats", WRAP_LENGTH, beats.size()));
    wait_packets();
    check_latency(WRAP_LENGTH, run);
  endtask

  // Queue the steered 65,535-byte subtree, whose flush releases a run of 65,536 bytes
  function automatic void queue_wrap_subtree(input range_coder coder);
    byte unsigned symbols [$];
    int           first_byte;
    longint unsigned run;

    first_byte = best_first_byte(0, 255, WRAP_SEARCH_LENGTH);
    run = code_subtree(coder, first_byte, WRAP_LENGTH, symbols);
    expected_packet = coder.bytes;
    queue_subtree(symbols, 0);
    progress($sformatf("steered subtree of %0d bytes from byte %0d, flush releases %0d bytes", WRAP_LENGTH, first_byte,
                       run));
  endfunction

  // Queue subtrees of random bytes behind whatever is queued
  function automatic void queue_random_subtrees(input range_coder coder, input int subtrees, input int length,
                                                input int first_index, input int seed);
    byte unsigned symbols [$];
    int           state = seed;

    for (int subtree = 0; subtree < subtrees; subtree++) begin
      coder.start();
      symbols.delete();
      for (int index = 0; index < length; index++) begin
        symbols.push_back(byte'($random(state)));
        coder.encode(longint'(FREQUENCY * symbols[index]), longint'(FREQUENCY), longint'(TOTAL));
      end
      void'(coder.flush());
      later_packets.push_back(coder.bytes);
      queue_subtree(symbols, first_index + subtree * length);
    end
  endfunction

  // A 65,535-byte subtree whose flush releases a run of 65,536 bytes, then
  // subtrees of random bytes, which hand the packer a run of one byte for
  // nearly every symbol while it writes the long run
  task automatic runs_mixed();
    range_coder   coder = new(1'b1);
    int           total_bytes = WRAP_LENGTH + MIXED_SUBTREES * MIXED_LENGTH;

    queue_wrap_subtree(coder);
    queue_random_subtrees(coder, MIXED_SUBTREES, MIXED_LENGTH, WRAP_LENGTH, MIXED_SEED);
    progress($sformatf("then %0d subtrees of %0d random bytes", MIXED_SUBTREES, MIXED_LENGTH));
    watchdog_cycles = 2 * longint'(SYMBOL_CYCLES) * total_bytes + 500_000;
    progress_beats = 2048;

    bring_up();
    packets_expected = 1 + MIXED_SUBTREES;
    wait_packets();
    check_throughput(total_bytes);
  endtask

  // Subtrees of one random byte, each its own beat with TLAST. Each packet
  // fills one code beat, so the packer hands over a full beat for nearly every
  // symbol. With long_first set, the steered 65,535-byte subtree goes first and
  // its run is still being sent while they are coded.
  task automatic runs_packets(input bit long_first);
    range_coder   coder = new(1'b1);
    int           first_index = 0;
    int           total_bytes;
    int           shortest = 0;
    int           longest = 0;

    // Build the workload
    if (long_first) begin
      queue_wrap_subtree(coder);
      first_index = WRAP_LENGTH;
    end
    queue_random_subtrees(coder, PACKET_SUBTREES, 1, first_index, PACKETS_SEED);
    foreach (later_packets[index]) begin
      if (index == 0 || later_packets[index].size() < shortest)
        shortest = later_packets[index].size();
      if (later_packets[index].size() > longest)
        longest = later_packets[index].size();
    end
    if (!long_first)
      expected_packet = later_packets.pop_front();
    progress($sformatf("%0d subtrees of one random byte, packets of %0d to %0d bytes", PACKET_SUBTREES, shortest,
                       longest));
    total_bytes = first_index + PACKET_SUBTREES;

    // End the long workload in full beats, as it begins, because the node
    // input runs fewer symbols ahead of the array on one-byte beats, and that
    // lead would count in the figure
    if (long_first) begin
      queue_random_subtrees(coder, 1, MIXED_LENGTH, total_bytes, PACKETS_SEED + 1);
      total_bytes += MIXED_LENGTH;
      progress($sformatf("then one subtree of %0d random bytes", MIXED_LENGTH));
    end
    watchdog_cycles = 2 * longint'(SYMBOL_CYCLES) * total_bytes + 500_000;
    progress_beats = 2048;

    bring_up();
    packets_expected = PACKET_SUBTREES + (long_first ? 2 : 0);
    progress($sformatf("sending %0d subtrees, %0d bytes in %0d beats", packets_expected, total_bytes, beats.size()));
    wait_packets();
    check_throughput(total_bytes);
  endtask

  // Drive TREADY in random stretches of 1 to 40 cycles from the first node
  // beat on, and hold it low once for STALL_LOW_CYCLES, starting STALL_DELAY
  // cycles after the first beat of 0xFF bytes of the first packet appears
  task automatic drive_code_ready();
    int seed = STALL_SEED;
    bit level = 1'b0;
    int left = 0;

    wait (beat_next > 0);
    progress("code stream TREADY follows the random pattern");
    forever begin
      @(negedge clk);

      // Start the next stretch
      if (left == 0) begin
        level = !level;
        left = 1 + int'($unsigned($random(seed)) % STRETCH_LONGEST);
      end
      left--;

      // Override with the long stall
      if (stall_first < 0 && bulk_cycle >= 0 && cycle >= bulk_cycle + STALL_DELAY) begin
        stall_first = cycle;
        stall_end = cycle + STALL_LOW_CYCLES;
        progress($sformatf("holding TREADY low for %0d cycles", STALL_LOW_CYCLES));
      end
      if (stall_first >= 0 && cycle == stall_end)
        progress("stall over, TREADY follows the random pattern again");
      if (stall_first >= 0 && cycle < stall_end)
        m_axis_code_tready = 1'b0;
      else
        m_axis_code_tready = level;
    end
  endtask

  // The steered subtree and the subtrees of runs_mixed, with the code stream
  // held back at random and once for long enough to fill the code queue
  task automatic runs_stall();
    range_coder   coder = new(1'b1);
    int           total_bytes = WRAP_LENGTH + MIXED_SUBTREES * MIXED_LENGTH;
    longint       hold = 0;
    longint       run_cycles;

    queue_wrap_subtree(coder);
    queue_random_subtrees(coder, MIXED_SUBTREES, MIXED_LENGTH, WRAP_LENGTH, MIXED_SEED);
    progress($sformatf("then %0d subtrees of %0d random bytes", MIXED_SUBTREES, MIXED_LENGTH));
    watchdog_cycles = 4 * longint'(SYMBOL_CYCLES) * total_bytes + 2 * longint'(STALL_LOW_CYCLES) + 500_000;
    progress_beats = 2048;

    fork
      drive_code_ready();
    join_none
    bring_up();
    packets_expected = 1 + MIXED_SUBTREES;
    wait_packets();

    // Check that nothing follows the last packet
    repeat (QUIET_CYCLES) begin
      @(posedge clk);
      if (m_axis_code_tvalid !== 1'b0)
        fail("code beat after the last packet");
    end
    progress($sformatf("no code beat in %0d cycles after the last packet", QUIET_CYCLES));

    // Check that the stall reached the node input, which shows that the full queue held the coder
    if (stall_first < 0)
      fail("the first packet showed no beat of 0xFF bytes, so the long stall never started");
    for (int index = 1; index < accept_cycle.size(); index++) begin
      if (accept_cycle[index] > stall_first && accept_cycle[index - 1] < stall_end
          && accept_cycle[index] - accept_cycle[index - 1] > hold)
        hold = accept_cycle[index] - accept_cycle[index - 1];
    end
    run_cycles = close_cycle - accept_cycle[0];
    $display("FIGURE run_cycles %0d", run_cycles);
    $display("FIGURE node_hold_cycles %0d", hold);
    progress($sformatf("%0d cycles from the first node beat to the last TLAST, stall from cycle %0d to %0d",
                       run_cycles, stall_first, stall_end));
    progress($sformatf("a code beat waited for TREADY in %0d cycles", waiting_cycles));
    progress($sformatf("longest pause of the node input during the stall: %0d cycles", hold));
    if (hold < HOLD_SHORTEST)
      fail($sformatf("the node input paused for only %0d cycles during the stall, so the code queue never filled",
                     hold));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fail({"no +test given: runs_throughput, runs_long, runs_latency, runs_wrap, runs_mixed, runs_packets, ",
            "runs_single or runs_stall"});
    progress($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));
    case (test_name)
      "runs_throughput": runs_throughput(WORKLOAD_SUBTREES, WORKLOAD_LENGTH);
      "runs_long": runs_throughput(LONG_SUBTREES, LONG_LENGTH);
      "runs_latency": runs_latency();
      "runs_wrap": runs_wrap();
      "runs_mixed": runs_mixed();
      "runs_packets": runs_packets(1'b1);
      "runs_single": runs_packets(1'b0);
      "runs_stall": runs_stall();
      default: fail({"unknown test ", test_name});
    endcase
    report_time();
    $display("BENCH PASS");
    $finish;
  end

endmodule
