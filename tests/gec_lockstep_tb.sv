// Lockstep of two releases at the ports

`timescale 1ns/1ps

module gec_lockstep_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int HANDSHAKE_LIMIT = 2000;
  localparam int POLL_LIMIT = 20000;
  localparam int RETRY_LIMIT = 50;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] SHIFTS = 16'h000C;
  localparam logic [15:0] NODE_BYTES = 16'h0010;

  localparam int OKAY = 0;
  localparam int ABANDONED = -1;

  // Tables: base address, rows, words a row, words a commit
  localparam int TABLES = 6;
  localparam int BIAS_TABLE = 4;
  localparam int WEIGHT_TABLE = 5;
  localparam logic [15:0] TABLE_BASE [TABLES] = '{16'h2000, 16'h4000, 16'h6000, 16'h8000, 16'h9000, 16'hC000};
  localparam int TABLE_ROWS [TABLES] = '{256, 256, 256, 64, 256, 256};
  localparam int ROW_WORDS [TABLES] = '{8, 8, 8, 8, 1, 16};
  localparam int COMMIT_WORDS [TABLES] = '{8, 8, 8, 8, 1, 4};
  localparam string TABLE_NAME [TABLES] = '{"PARENT", "GRANDPARENT", "SIBLING", "OCTDEPTH", "BIAS", "WEIGHT"};

  // Clocks, axil_clk rising with every other clk edge
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  initial begin
    forever begin
      #0.364;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #0.363;
      clk = 1'b0;
    end
  end

  // Shared inputs
  logic        rst_n = 1'b0;
  logic        s_axil_aresetn = 1'b0;
  logic [31:0] node_tdata = '0;
  logic [3:0]  node_tkeep = '0;
  logic        node_tlast = 1'b0;
  logic        node_tvalid = 1'b0;
  logic        code_tready = 1'b0;
  logic [15:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        bready = 1'b0;
  logic [15:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        rready = 1'b0;
  logic [15:0] scan_in = '0;

  // Outputs of release 1.3 (ref) and release 1.4 (new)
  wire         ref_node_tready, new_node_tready;
  wire  [63:0] ref_code_tdata, new_code_tdata;
  wire  [7:0]  ref_code_tkeep, new_code_tkeep;
  wire         ref_code_tlast, new_code_tlast;
  wire         ref_code_tvalid, new_code_tvalid;
  wire         ref_awready, new_awready;
  wire         ref_wready, new_wready;
  wire  [1:0]  ref_bresp, new_bresp;
  wire         ref_bvalid, new_bvalid;
  wire         ref_arready, new_arready;
  wire  [31:0] ref_rdata, new_rdata;
  wire  [1:0]  ref_rresp, new_rresp;
  wire         ref_rvalid, new_rvalid;
  wire  [15:0] ref_scan_out, new_scan_out;

  ref_gec u_ref (
    .clk                (clk),
    .axil_clk           (axil_clk),
    .rst_n              (rst_n),
    .s_axis_node_tdata  (node_tdata),
    .s_axis_node_tkeep  (node_tkeep),
    .s_axis_node_tlast  (node_tlast),
    .s_axis_node_tvalid (node_tvalid),
    .s_axis_node_tready (ref_node_tready),
    .m_axis_code_tdata  (ref_code_tdata),
    .m_axis_code_tkeep  (ref_code_tkeep),
    .m_axis_code_tlast  (ref_code_tlast),
    .m_axis_code_tvalid (ref_code_tvalid),
    .m_axis_code_tready (code_tready),
    .s_axil_aresetn     (s_axil_aresetn),
    .s_axil_awaddr      (awaddr),
    .s_axil_awvalid     (awvalid),
    .s_axil_awready     (ref_awready),
    .s_axil_wdata       (wdata),
    .s_axil_wstrb       (wstrb),
    .s_axil_wvalid      (wvalid),
    .s_axil_wready      (ref_wready),
    .s_axil_bresp       (ref_bresp),
    .s_axil_bvalid      (ref_bvalid),
    .s_axil_bready      (bready),
    .s_axil_araddr      (araddr),
    .s_axil_arvalid     (arvalid),
    .s_axil_arready     (ref_arready),
    .s_axil_rdata       (ref_rdata),
    .s_axil_rresp       (ref_rresp),
    .s_axil_rvalid      (ref_rvalid),
    .s_axil_rready      (rready),
    .scan_en            (1'b0),
    .scan_in            (scan_in),
    .scan_out           (ref_scan_out)
  );

  gec u_new (
    .clk                (clk),
    .axil_clk           (axil_clk),
    .rst_n              (rst_n),
    .s_axis_node_tdata  (node_tdata),
    .s_axis_node_tkeep  (node_tkeep),
    .s_axis_node_tlast  (node_tlast),
    .s_axis_node_tvalid (node_tvalid),
    .s_axis_node_tready (new_node_tready),
    .m_axis_code_tdata  (new_code_tdata),
    .m_axis_code_tkeep  (new_code_tkeep),
    .m_axis_code_tlast  (new_code_tlast),
    .m_axis_code_tvalid (new_code_tvalid),
    .m_axis_code_tready (code_tready),
    .s_axil_aresetn     (s_axil_aresetn),
    .s_axil_awaddr      (awaddr),
    .s_axil_awvalid     (awvalid),
    .s_axil_awready     (new_awready),
    .s_axil_wdata       (wdata),
    .s_axil_wstrb       (wstrb),
    .s_axil_wvalid      (wvalid),
    .s_axil_wready      (new_wready),
    .s_axil_bresp       (new_bresp),
    .s_axil_bvalid      (new_bvalid),
    .s_axil_bready      (bready),
    .s_axil_araddr      (araddr),
    .s_axil_arvalid     (arvalid),
    .s_axil_arready     (new_arready),
    .s_axil_rdata       (new_rdata),
    .s_axil_rresp       (new_rresp),
    .s_axil_rvalid      (new_rvalid),
    .s_axil_rready      (rready),
    .scan_en            (1'b0),
    .scan_in            (scan_in),
    .scan_out           (new_scan_out)
  );

  // Run figures
  function automatic int seed_from_plusargs();
    int value = 1;
    void'($value$plusargs("seed=%d", value));
    return value;
  endfunction
  int seed = seed_from_plusargs();
  longint cycle = 0;
  longint compared = 0;
  int node_beats_taken = 0;
  int node_bytes_sent = 0;
  int code_beats = 0;
  int code_packets = 0;
  int writes_done = 0;
  int reads_done = 0;
  int slverr_count = 0;
  int abandoned_count = 0;
  int core_resets = 0;
  int axil_resets = 0;
  int joint_resets = 0;
  int subtrees_sent = 0;
  logic [31:0] status_seen = '0;

  // Staging register bytes written since the last AXI reset. A commit of
  // bytes never written would put X into an SRAM and so into both codes.
  logic [31:0] staging_known = '0;

  // Random helpers
  function automatic int pick(int count);
    return (count <= 1) ? 0 : int'($urandom_range(count - 1, 0));
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic int pick_delay();
    int roll = pick(100);
    if (roll < 60) return 0;
    if (roll < 90) return 1 + pick(3);
    return 4 + pick(7);
  endfunction

  task automatic fail(input string message);
    $display("lockstep: FAIL seed %0d, cycle %0d: %s", seed, cycle, message);
    $fatal(1, "lockstep: FAIL");
  endtask

  // Reset state as each domain samples it
  logic core_reset_sampled = 1'b1;
  logic axil_reset_sampled = 1'b1;
  bit strict = 1'b0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_reset_sampled <= !rst_n;
    if (rst_n && s_axil_aresetn && !strict) begin
      strict <= 1'b1;
      $display("lockstep: both resets released at cycle %0d, X is a difference from here", cycle);
    end
  end
  always @(posedge axil_clk) begin
    axil_reset_sampled <= !s_axil_aresetn;
  end

  // Compare every output midway through each clk cycle
  // An X that both releases show passes only before the first reset ends,
  // except on TDATA and RDATA where they carry nothing (TVALID or RVALID at 0,
  // or a lane with TKEEP 0). Their registers have no reset, so they stay X
  // until the first beat.
  bit mismatch;
  task automatic compare(input string port, input logic [63:0] old_value, input logic [63:0] new_value,
                         input logic [63:0] meaningful = '1);
    if (old_value !== new_value) begin
      $display("lockstep: cycle %0d, %s differs: release 1.3 %0h, release 1.4 %0h", cycle, port, old_value, new_value);
      mismatch = 1'b1;
    end else if (strict && $isunknown(old_value & meaningful)) begin
      $display("lockstep: cycle %0d, %s unknown in both releases: %0h", cycle, port, old_value);
      mismatch = 1'b1;
    end
  endtask

  logic [63:0] code_lanes;
  always @(negedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      code_lanes[8 * lane +: 8] = {8{ref_code_tvalid === 1'b1 && ref_code_tkeep[lane] === 1'b1}};
    end
    mismatch = 1'b0;
    compare("s_axis_node_tready", ref_node_tready, new_node_tready);
    compare("m_axis_code_tdata", ref_code_tdata, new_code_tdata, code_lanes);
    compare("m_axis_code_tkeep", ref_code_tkeep, new_code_tkeep);
    compare("m_axis_code_tlast", ref_code_tlast, new_code_tlast);
    compare("m_axis_code_tvalid", ref_code_tvalid, new_code_tvalid);
    compare("s_axil_awready", ref_awready, new_awready);
    compare("s_axil_wready", ref_wready, new_wready);
    compare("s_axil_bresp", ref_bresp, new_bresp);
    compare("s_axil_bvalid", ref_bvalid, new_bvalid);
    compare("s_axil_arready", ref_arready, new_arready);
    compare("s_axil_rdata", ref_rdata, new_rdata, {64{ref_rvalid === 1'b1}});
    compare("s_axil_rresp", ref_rresp, new_rresp);
    compare("s_axil_rvalid", ref_rvalid, new_rvalid);
    compare("scan_out", ref_scan_out, new_scan_out);
    compared++;
    if (mismatch) begin
      fail("the releases differ at their ports");
    end
  end

  // Scan inputs as in functional mode, where they are ignored
  always @(posedge clk) begin
    scan_in <= #0.1 16'($urandom);
  end

  // Resets, driven just after an edge of their own clock
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #0.05;
    rst_n = 1'b0;
    core_resets++;
    $display("lockstep: cycle %0d, rst_n low for %0d clk cycles", cycle, cycles);
    repeat (cycles) @(posedge clk);
    #0.05;
    rst_n = 1'b1;
  endtask

  task automatic axil_reset(input int cycles);
    @(posedge axil_clk);
    #0.05;
    s_axil_aresetn = 1'b0;
    axil_resets++;
    staging_known = '0;
    $display("lockstep: cycle %0d, s_axil_aresetn low for %0d axil_clk cycles", cycle, cycles);
    repeat (cycles) @(posedge axil_clk);
    #0.05;
    s_axil_aresetn = 1'b1;
    staging_known = '0;
  endtask

  function automatic int core_reset_length();
    return chance(50) ? CORE_RESET_CYCLES : CORE_RESET_CYCLES + 1 + pick(40);
  endfunction

  function automatic int axil_reset_length();
    return chance(50) ? AXIL_RESET_CYCLES : AXIL_RESET_CYCLES + 1 + pick(20);
  endfunction

  // Apply one reset, or both with a random offset (0 to 3 clk cycles)
  task automatic apply_reset(input int kind);
    case (kind)
      1: core_reset(core_reset_length());
      2: axil_reset(axil_reset_length());
      3: begin
        int offset = pick(4);
        joint_resets++;
        fork
          begin
            if (chance(50)) repeat (offset) @(posedge clk);
            core_reset(core_reset_length());
          end
          begin
            if (chance(50)) repeat (offset) @(posedge clk);
            axil_reset(axil_reset_length());
          end
        join
      end
      default: ;
    endcase
  endtask

  // Node source
  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  keep;
    logic        last;
  } beat_t;
  beat_t node_queue [$];
  int node_valid_percent = 100;
  int node_flush_delay = 0;
  int core_reset_seen = 0;

  initial begin
    process::self().srandom(seed * 7 + 1);
    forever begin
      bit taken;
      @(posedge clk);
      taken = node_tvalid && ref_node_tready;
      if (taken) begin
        node_queue.pop_front();
        node_beats_taken++;
      end
      #0.1;

      // Give up the queued subtrees a few cycles into a core reset
      if (core_reset_sampled) begin
        if (core_reset_seen == 0) begin
          node_flush_delay = pick(5);
        end
        if (core_reset_seen == node_flush_delay) begin
          node_queue.delete();
          node_tvalid = 1'b0;
        end
        core_reset_seen++;
      end else begin
        core_reset_seen = 0;
      end

      // Hold a beat until it is taken, otherwise offer the next with gaps
      if (node_tvalid && !taken && node_queue.size() != 0) begin
        continue;
      end
      if (node_queue.size() != 0 && chance(node_valid_percent)) begin
        node_tdata = node_queue[0].data;
        node_tkeep = node_queue[0].keep;
        node_tlast = node_queue[0].last;
        node_tvalid = 1'b1;
      end else begin
        node_tdata = $urandom;
        node_tkeep = 4'($urandom);
        node_tlast = 1'($urandom);
        node_tvalid = 1'b0;
      end
    end
  end

  // Code sink with backpressure
  int code_ready_percent = 100;
  int code_stall_cycles = 0;
  initial begin
    process::self().srandom(seed * 7 + 2);
    forever begin
      @(posedge clk);
      if (ref_code_tvalid && code_tready) begin
        code_beats++;
        if (ref_code_tlast) code_packets++;
      end
      #0.1;
      if (code_stall_cycles > 0) begin
        code_stall_cycles--;
        code_tready = 1'b0;
      end else if (code_ready_percent < 100 && chance(1)) begin
        code_stall_cycles = 20 + pick(300);
        code_tready = 1'b0;
      end else begin
        code_tready = chance(code_ready_percent);
      end
    end
  end

  // Subtrees: levels of random occupancy, cut at a level end unless an
  // error case is wanted
  localparam int BUSHY = 0;
  localparam int CHAIN = 1;
  localparam int FADING = 2;

  function automatic logic [7:0] occupancy(input int shape, input int depth);
    logic [7:0] value = '0;
    int roll = pick(100);
    int bits = (roll < 12) ? 0 : (roll < 52) ? 1 : (roll < 82) ? 2 : 3 + pick(6);
    if (shape == CHAIN) bits = chance(90) ? 1 : 2;
    if (shape == FADING && chance(10 + 15 * depth)) bits = 0;
    for (int i = 0; i < bits; i++) value[pick(8)] = 1'b1;
    return value;
  endfunction

  task automatic queue_subtree(input int max_bytes, output int bytes_queued);
    logic [7:0] bytes [$];
    int level = 1;
    int depth = 0;
    int next;
    int shape = pick(3);
    int roll = pick(100);
    bit complete = 1'b0;
    bit null_last = chance(10);
    int position = 0;

    // Build levels until the tree completes or outgrows max_bytes
    forever begin
      next = 0;
      for (int i = 0; i < level; i++) begin
        logic [7:0] value = occupancy(shape, depth);
        if (depth == 0 && chance(90)) value[pick(8)] = 1'b1;
        bytes.push_back(value);
        next += $countones(value);
      end
      if (next == 0) begin
        complete = 1'b1;
        break;
      end
      if (bytes.size() + next > max_bytes) break;
      level = next;
      depth++;
    end

    // TLAST before the end of a level, or excess bytes after a complete tree
    if (roll < 10 && bytes.size() > 2) begin
      int kept = 1 + pick(bytes.size() - 1);
      while (bytes.size() > kept) void'(bytes.pop_back());
    end else if (roll < 20 && complete) begin
      repeat (1 + pick(3)) bytes.push_back(8'($urandom));
    end

    // Pack the bytes into beats, with null lanes and null beats
    while (position < bytes.size()) begin
      beat_t beat;
      int left = bytes.size() - position;
      beat.data = $urandom;
      beat.keep = chance(70) ? 4'hF : 4'($urandom);
      beat.last = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (!beat.keep[lane]) continue;
        if (left == 0) begin
          beat.keep[lane] = 1'b0;
          continue;
        end
        beat.data[8 * lane +: 8] = bytes[position];
        position++;
        left--;
      end
      beat.last = (left == 0) && !null_last;
      node_queue.push_back(beat);
    end
    if (null_last) begin
      beat_t beat;
      beat.data = $urandom;
      beat.keep = 4'h0;
      beat.last = 1'b1;
      node_queue.push_back(beat);
    end

    // Now and then an empty subtree, a lone null beat with TLAST
    if (chance(5)) begin
      beat_t beat;
      beat.data = $urandom;
      beat.keep = 4'h0;
      beat.last = 1'b1;
      node_queue.push_back(beat);
    end
    bytes_queued = bytes.size();
    node_bytes_sent += bytes.size();
    subtrees_sent++;
  endtask

  // AXI4-Lite master. Each task starts and ends just after an axil_clk edge,
  // and gives up its access when it samples the AXI reset.
  task automatic axil_idle(input int cycles);
    repeat (cycles) begin
      @(posedge axil_clk);
      #0.1;
    end
  endtask

  task automatic wait_axil_out_of_reset();
    while (!s_axil_aresetn) axil_idle(1);
  endtask

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output int response);
    int address_wait = pick_delay();
    int data_wait = pick_delay();
    int ready_wait = pick_delay();
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    response = ABANDONED;
    wait_axil_out_of_reset();

    // Address and data in either order
    for (int step = 0; !(address_done && data_done); step++) begin
      if (!address_done && step >= address_wait) begin
        awaddr = address;
        awvalid = 1'b1;
      end
      if (!data_done && step >= data_wait) begin
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
      end
      @(posedge axil_clk);
      if (awvalid && ref_awready) address_done = 1'b1;
      if (wvalid && ref_wready) data_done = 1'b1;
      #0.1;
      if (address_done) begin
        awvalid = 1'b0;
        awaddr = 16'($urandom);
      end
      if (data_done) begin
        wvalid = 1'b0;
        wdata = $urandom;
        wstrb = 4'($urandom);
      end
      if (axil_reset_sampled) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        abandoned_count++;
        return;
      end
      if (step > HANDSHAKE_LIMIT) fail($sformatf("write to 0x%04h never handshaken", address));
    end

    // Response
    for (int step = 0; response == ABANDONED; step++) begin
      bready = (step >= ready_wait);
      @(posedge axil_clk);
      if (bready && ref_bvalid) response = ref_bresp;
      #0.1;
      bready = 1'b0;
      if (response == ABANDONED && axil_reset_sampled) begin
        abandoned_count++;
        return;
      end
      if (step > HANDSHAKE_LIMIT) fail($sformatf("write to 0x%04h never answered", address));
    end
    writes_done++;
    if (response != OKAY) slverr_count++;
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output int response);
    int address_wait = pick_delay();
    int ready_wait = pick_delay();
    bit address_done = 1'b0;
    response = ABANDONED;
    data = 'x;
    wait_axil_out_of_reset();

    // Address
    for (int step = 0; !address_done; step++) begin
      if (step >= address_wait) begin
        araddr = address;
        arvalid = 1'b1;
      end
      @(posedge axil_clk);
      if (arvalid && ref_arready) address_done = 1'b1;
      #0.1;
      if (address_done) begin
        arvalid = 1'b0;
        araddr = 16'($urandom);
      end
      if (axil_reset_sampled) begin
        arvalid = 1'b0;
        abandoned_count++;
        return;
      end
      if (step > HANDSHAKE_LIMIT) fail($sformatf("read of 0x%04h never handshaken", address));
    end

    // Data
    for (int step = 0; response == ABANDONED; step++) begin
      rready = (step >= ready_wait);
      @(posedge axil_clk);
      if (rready && ref_rvalid) begin
        response = ref_rresp;
        data = ref_rdata;
        if (address[15:2] == STATUS[15:2] && response == OKAY) status_seen |= data;
      end
      #0.1;
      rready = 1'b0;
      if (response == ABANDONED && axil_reset_sampled) begin
        abandoned_count++;
        return;
      end
      if (step > HANDSHAKE_LIMIT) fail($sformatf("read of 0x%04h never answered", address));
    end
    reads_done++;
    if (response != OKAY) slverr_count++;
  endtask

  // Address with random ignored low bits
  function automatic logic [15:0] jitter(input logic [15:0] address);
    return {address[15:2], 2'($urandom)};
  endfunction

  function automatic logic [15:0] unmapped_address();
    case (pick(3))
      0: return 16'h0020 + 16'(pick(16'h1FE0));
      1: return 16'h8800 + 16'(pick(16'h0800));
      default: return 16'h9400 + 16'(pick(16'h2C00));
    endcase
  endfunction

  function automatic logic [15:0] table_address();
    int table_index = pick(TABLES);
    int row = pick(TABLE_ROWS[table_index]);
    int word = pick(ROW_WORDS[table_index]);
    return TABLE_BASE[table_index] + 16'(4 * (row * ROW_WORDS[table_index] + word));
  endfunction

  function automatic logic [31:0] random_shifts();
    logic [31:0] value = '0;
    if (chance(25)) begin
      value[4:0] = 5'($urandom);
      value[12:8] = 5'($urandom);
      value[20:16] = 5'($urandom);
      value[27:24] = 4'($urandom);
    end else begin
      value[4:0] = 5'(pick(4));
      value[12:8] = 5'(4 + pick(8));
      value[20:16] = 5'(pick(6));
      value[27:24] = 4'(pick(16));
    end
    if (chance(10)) value = value | ($urandom & 32'hF0E0_E0E0);
    return value;
  endfunction

  task automatic read_every_register();
    logic [31:0] data;
    int response;
    for (int index = 0; index < 8; index++) begin
      axil_read(jitter(16'(4 * index)), data, response);
    end
    axil_read(jitter(table_address()), data, response);
    axil_read(jitter(unmapped_address()), data, response);
  endtask

  function automatic int staging_slot(input int table_index, input int word);
    if (table_index == BIAS_TABLE) return 0;
    if (table_index == WEIGHT_TABLE) return word % 4;
    return word;
  endfunction

  // Write one commit unit: the words of one SRAM row, commit word last
  task automatic write_unit(input int table_index, input int row, input int unit, output bit done);
    int words = COMMIT_WORDS[table_index];
    int first = unit * words;
    int order [$];
    int response;
    done = 1'b0;
    for (int word = first; word < first + words - 1; word++) order.push_back(word);
    order.shuffle();
    if (words > 1 && chance(20)) order.push_back(first + pick(words - 1));
    order.push_back(first + words - 1);

    foreach (order[index]) begin
      int word = order[index];
      int slot = staging_slot(table_index, word);
      logic [15:0] address = TABLE_BASE[table_index] + 16'(4 * (row * ROW_WORDS[table_index] + word));
      logic [3:0] strobe = (staging_known[4 * slot +: 4] != 4'hF || chance(70)) ? 4'hF : 4'($urandom);
      axil_write(jitter(address), $urandom, strobe, response);
      if (response != OKAY) return;
      staging_known[4 * slot +: 4] |= strobe;
    end
    done = 1'b1;
  endtask

  task automatic load_row(input int table_index, input int row);
    int units = ROW_WORDS[table_index] / COMMIT_WORDS[table_index];
    for (int unit = 0; unit < units; unit++) begin
      bit done = 1'b0;
      for (int attempt = 0; !done; attempt++) begin
        if (attempt > RETRY_LIMIT) fail($sformatf("%s row %0d never loaded", TABLE_NAME[table_index], row));
        write_unit(table_index, row, unit, done);
      end
    end
  endtask

  task automatic load_every_table();
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      $display("lockstep: cycle %0d, loading %0d rows of %s", cycle, TABLE_ROWS[table_index], TABLE_NAME[table_index]);
      for (int row = 0; row < TABLE_ROWS[table_index]; row++) load_row(table_index, row);
    end
  endtask

  // Enable with fresh shifts whenever CTRL reads ENABLE at 0
  task automatic keep_enabled();
    logic [31:0] data;
    int response;
    axil_read(jitter(CTRL), data, response);
    if (response != OKAY || data[0]) return;
    axil_write(jitter(SHIFTS), random_shifts(), 4'hF, response);
    axil_write(jitter(CTRL), {30'h0, 1'($urandom), 1'b1}, 4'h1, response);
  endtask

  // Traffic on AXI4-Lite while the encoder runs
  task automatic background_access();
    logic [31:0] data;
    int response;
    int write_response;
    case (pick(12))
      0, 1: axil_read(jitter(16'(4 * pick(8))), data, response);
      2: axil_read(jitter(chance(50) ? table_address() : unmapped_address()), data, response);
      3: axil_write(jitter(SHIFTS), random_shifts(), 4'($urandom), response);
      4: axil_write(jitter(STATUS), $urandom, 4'($urandom), response);
      5: axil_write(jitter(CTRL), {30'h0, 1'($urandom), 1'b1}, 4'($urandom) | 4'h1, response);
      6: axil_write(jitter(chance(30) ? ID : NODE_BYTES + 16'(4 * pick(4))), $urandom, 4'($urandom), response);
      7: begin
        // A table word that is never a commit word, with every byte written,
        // so that an accepted write still leaves the staging register known
        int table_index = pick(BIAS_TABLE);
        int row = pick(TABLE_ROWS[table_index]);
        int word = pick(7);
        axil_write(jitter(TABLE_BASE[table_index] + 16'(4 * (row * 8 + word))), $urandom, 4'hF, response);
        if (response == OKAY) staging_known[4 * word +: 4] = 4'hF;
      end
      8: axil_write(jitter(unmapped_address()), $urandom, 4'($urandom), response);
      9: begin
        logic [15:0] address = chance(50) ? SHIFTS : CTRL;
        logic [31:0] value = (address == SHIFTS) ? random_shifts() : {30'h0, 1'($urandom), 1'b1};
        fork
          axil_write(jitter(address), value, 4'hF, write_response);
          axil_read(jitter(address), data, response);
        join
      end
      10: begin
        axil_write(jitter(CTRL), {30'h0, 1'($urandom), 1'b0}, 4'h1, response);
        axil_write(jitter(CTRL), {30'h0, 1'($urandom), 1'b1}, 4'h1, response);
      end
      default: begin
        axil_write(jitter(CTRL), 32'h3, 4'h1, response);
        for (int index = 0; index < 4; index++) axil_read(jitter(NODE_BYTES + 16'(4 * index)), data, response);
        axil_write(jitter(CTRL), 32'h1, 4'h1, response);
      end
    endcase
  endtask

  // Stop the encoder and wait until it is stopped and idle
  task automatic stop_and_drain();
    logic [31:0] data;
    int response;
    for (int poll = 0; ; poll++) begin
      if (poll > POLL_LIMIT) fail("the encoder never stopped");
      if (poll % 16 == 0) axil_write(jitter(CTRL), {30'h0, 1'($urandom), 1'b0}, 4'h1, response);
      axil_read(jitter(STATUS), data, response);
      if (response == OKAY && data[1:0] == 2'b10 && node_queue.size() == 0) break;
      axil_idle(pick(8));
    end
  endtask

  // One episode: configure, send subtrees and keep AXI4-Lite busy, with
  // perhaps one reset at a random time in the middle of the traffic
  task automatic run_episode(input int number);
    logic [31:0] data;
    int response;
    int bytes = 0;
    int subtrees = 2 + pick(4);
    int reset_kind = pick(100) < 40 ? 0 : 1 + pick(3);
    bit reset_done = 1'b0;
    int reset_delay;
    string reset_name [4] = '{"none", "core", "axi", "both"};

    node_valid_percent = chance(40) ? 100 : 5 + pick(90);
    code_ready_percent = chance(40) ? 100 : 5 + pick(90);
    for (int index = 0; index < subtrees; index++) begin
      int queued;
      queue_subtree(4 + pick(60), queued);
      bytes += queued;
    end
    reset_delay = pick(bytes * 160 + 200);
    $display("lockstep: cycle %0d, episode %0d: %0d subtrees, %0d bytes, node valid %0d%%, code ready %0d%%, reset %s",
             cycle, number, subtrees, bytes, node_valid_percent, code_ready_percent, reset_name[reset_kind]);

    fork
      begin
        if (reset_kind != 0) begin
          repeat (reset_delay) @(posedge clk);
          apply_reset(reset_kind);
          if (reset_kind != 2) begin
            int queued;
            queue_subtree(4 + pick(16), queued);
          end
        end
        reset_done = 1'b1;
      end
      begin
        int idle_polls = 0;
        for (int poll = 0; idle_polls < 2; poll++) begin
          if (poll > POLL_LIMIT) fail($sformatf("episode %0d never finished", number));
          keep_enabled();
          background_access();
          axil_idle(pick(12));

          // Finished once STATUS shows IDLE twice after the last beat was taken
          if (reset_done && node_queue.size() == 0) begin
            axil_read(jitter(STATUS), data, response);
            idle_polls = (response == OKAY && data[1]) ? idle_polls + 1 : 0;
          end else begin
            idle_polls = 0;
          end
        end
      end
    join
    stop_and_drain();
    $display("lockstep: cycle %0d, episode %0d done, %0d node beats, %0d code beats, %0d packets so far",
             cycle, number, node_beats_taken, code_beats, code_packets);
  endtask

  // Rewrite a few rows, now and then across a reset
  task automatic reload_rows();
    int rows = 2 + pick(12);
    int reset_kind = chance(25) ? 1 + pick(3) : 0;
    $display("lockstep: cycle %0d, reloading %0d rows", cycle, rows);
    fork
      begin
        if (reset_kind != 0) begin
          repeat (pick(rows * 60)) @(posedge clk);
          apply_reset(reset_kind);
        end
      end
      begin
        for (int index = 0; index < rows; index++) begin
          int table_index = pick(TABLES);
          load_row(table_index, pick(TABLE_ROWS[table_index]));
        end
      end
    join
  endtask

  initial begin
    int episodes;
    if (!$value$plusargs("episodes=%d", episodes)) episodes = 8;
    process::self().srandom(seed);
    $display("lockstep: seed %0d, %0d episodes", seed, episodes);

    // Both resets from power-up, released in random order
    fork
      begin
        repeat (core_reset_length()) @(posedge clk);
        #0.05;
        rst_n = 1'b1;
      end
      begin
        repeat (axil_reset_length()) @(posedge axil_clk);
        #0.05;
        s_axil_aresetn = 1'b1;
      end
    join
    core_resets++;
    axil_resets++;
    joint_resets++;
    axil_idle(1);

    read_every_register();
    load_every_table();
    read_every_register();
    for (int number = 1; number <= episodes; number++) begin
      run_episode(number);
      read_every_register();
      if (number < episodes) reload_rows();
    end
    axil_idle(4);

    // Fail a run that moved nothing, since it would prove nothing
    if (code_packets == 0 || node_beats_taken == 0 || writes_done == 0 || reads_done == 0) begin
      fail("the run transferred too little to compare");
    end
    $display("lockstep: %0d subtrees sent, %0d node bytes, STATUS showed OVERFLOW %0d, EARLY_LAST %0d, EXCESS %0d",
             subtrees_sent, node_bytes_sent, status_seen[8], status_seen[9], status_seen[10]);
    $display("lockstep: %0d resets (%0d core, %0d AXI, %0d together), %0d accesses cut by an AXI reset, %0d SLVERR",
             core_resets + axil_resets - joint_resets, core_resets - joint_resets, axil_resets - joint_resets,
             joint_resets, abandoned_count, slverr_count);
    $display("lockstep: PASS seed %0d, %0d cycles compared, %0d node beats, %0d code beats in %0d packets, %0d AXI accesses (%0d writes, %0d reads)",
             seed, compared, node_beats_taken, code_beats, code_packets, writes_done + reads_done, writes_done, reads_done);
    $finish;
  end

endmodule
