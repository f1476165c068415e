// gec top-level testbench

module gec_tb;

  // Responses
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Registers
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] SHIFTS_ADDRESS = 16'h000C;
  localparam logic [15:0] NODE_BYTES_ADDRESS = 16'h0010;
  localparam logic [15:0] CODE_BYTES_ADDRESS = 16'h0014;
  localparam logic [15:0] CODE_PACKETS_ADDRESS = 16'h0018;
  localparam logic [15:0] WEIGHT_ADDRESS = 16'hC000;
  localparam logic [31:0] ID_VALUE = 32'h4745_4301;
  localparam logic [31:0] SHIFTS_MASK = 32'h0F1F_1F1F;
  localparam logic [31:0] RUNNING = 32'h0000_0001;
  localparam logic [31:0] IDLE = 32'h0000_0002;
  localparam logic [31:0] ERRORS = 32'h0000_0700;

  // Limits of the specification
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int CYCLES_PER_SYMBOL_LIMIT = 160;
  localparam int CYCLES_PER_SYMBOL_32_LANES = 288;
  localparam int CYCLES_PER_SYMBOL_16_LANES = 576;
  localparam int LATENCY_PER_BYTE = 160;
  localparam int LATENCY_BASE = 600;

  // Bench sizes
  localparam int MEMH_WORDS = 65536;
  localparam int TABLE_WORDS = 32768;
  localparam int MAX_SUBTREES = 16384;
  localparam int REPORT_LIMIT = 30;
  localparam int ERROR_LIMIT = 500;
  localparam int AXIL_TIMEOUT = 4000;

  // Clocks and resets
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;

  // Node stream
  logic [31:0] s_axis_node_tdata = '0;
  logic [3:0]  s_axis_node_tkeep = '0;
  logic        s_axis_node_tlast = 1'b0;
  wire         s_axis_node_tvalid;
  wire         s_axis_node_tready;

  // Code stream
  wire  [63:0] m_axis_code_tdata;
  wire  [7:0]  m_axis_code_tkeep;
  wire         m_axis_code_tlast;
  wire         m_axis_code_tvalid;
  logic        m_axis_code_tready = 1'b0;

  // AXI4-Lite
  logic [15:0] s_axil_awaddr = '0;
  wire         s_axil_awvalid;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  wire         s_axil_wvalid;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  wire         s_axil_arvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  // Scan
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Sources drive no valid while their domain is in reset
  logic source_tvalid = 1'b0;
  logic master_awvalid = 1'b0;
  logic master_wvalid = 1'b0;
  logic master_arvalid = 1'b0;
  assign s_axis_node_tvalid = source_tvalid & rst_n;
  assign s_axil_awvalid = master_awvalid & s_axil_aresetn;
  assign s_axil_wvalid = master_wvalid & s_axil_aresetn;
  assign s_axil_arvalid = master_arvalid & s_axil_aresetn;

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
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  int violations;

  gec_tb_checks checks (
    .clk                (clk),
    .axil_clk           (axil_clk),
    .rst_n              (rst_n),
    .s_axil_aresetn     (s_axil_aresetn),
    .s_axis_node_tvalid (s_axis_node_tvalid),
    .s_axis_node_tready (s_axis_node_tready),
    .m_axis_code_tdata  (m_axis_code_tdata),
    .m_axis_code_tkeep  (m_axis_code_tkeep),
    .m_axis_code_tlast  (m_axis_code_tlast),
    .m_axis_code_tvalid (m_axis_code_tvalid),
    .m_axis_code_tready (m_axis_code_tready),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .violations         (violations)
  );

  // ---------------------------------------------------------------------------
  // Clocks

  real    period_ns = 0.727;
  real    high_ns;
  real    low_ns;
  longint cycle = 0;

  // Split the period into whole picoseconds so that it stays exact
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.727;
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

  // ---------------------------------------------------------------------------
  // Array size

  // The RTL is built with L = 64. A copy built with another size is run with
  // +lanes=32 or +lanes=16, which sets the figure the workload must meet and
  // stretches the time limits to match.
  int lanes = 64;
  int symbol_cycles = CYCLES_PER_SYMBOL_LIMIT;

  // ---------------------------------------------------------------------------
  // Random numbers, one generator for each process

  int unsigned seed = 1;
  int unsigned stream_state;
  int unsigned sink_state;
  int unsigned ready_state;
  int unsigned axil_state;
  int unsigned test_state;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned seeded(input int unsigned salt);
    int unsigned state;
    state = (seed * 32'h9E37_79B9) ^ salt;
    if (state == 0)
      state = 32'h1234_5678;
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // Reporting

  int error_count = 0;

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == REPORT_LIMIT)
      $display("ERROR further errors are counted but not printed");
    if (error_count == ERROR_LIMIT) begin
      $display("ERROR stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void abort_run(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void progress(input string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  task automatic finish_run();
    @(negedge clk);
    progress($sformatf("run ends with %0d errors and %0d port check violations", error_count, violations));
    if (error_count == 0 && violations == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Stop a run that hangs
  longint watchdog_cycles = 3_000_000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles)
      abort_run($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
  end

  // ---------------------------------------------------------------------------
  // Case files

  logic [47:0] table_file [0:TABLE_WORDS-1];
  logic [31:0] node_file [0:MEMH_WORDS-1];
  logic [31:0] code_file [0:MEMH_WORDS-1];
  logic [31:0] expect_file [0:4];
  logic [31:0] subtree_file [0:MEMH_WORDS-1];
  int          table_count;
  int          node_count;
  int          code_count;
  int          subtree_count;
  logic [2:0]  case_errors;
  logic [31:0] shifts_value;

  function automatic int node_start(input int subtree);
    return int'(subtree_file[1 + 2 * subtree]);
  endfunction

  function automatic int code_start(input int subtree);
    return int'(subtree_file[2 + 2 * subtree]);
  endfunction

  function automatic int node_length(input int subtree);
    if (subtree + 1 < subtree_count)
      return node_start(subtree + 1) - node_start(subtree);
    return node_count - node_start(subtree);
  endfunction

  function automatic int code_length(input int subtree);
    if (subtree + 1 < subtree_count)
      return code_start(subtree + 1) - code_start(subtree);
    return code_count - code_start(subtree);
  endfunction

  function automatic logic [7:0] node_byte(input int index);
    return node_file[1 + index][7:0];
  endfunction

  function automatic logic [7:0] code_byte(input int index);
    return code_file[1 + index][7:0];
  endfunction

  function automatic int subtree_bytes(input int first, input int count);
    int total = 0;
    for (int subtree = first; subtree < first + count; subtree++)
      total += node_length(subtree);
    return total;
  endfunction

  // Count the subtrees from first whose bytes fit the budget, at least one
  function automatic int subtrees_within(input int first, input int budget);
    int count = 0;
    int total = 0;
    while (first + count < subtree_count && (count == 0 || total + node_length(first + count) <= budget)) begin
      total += node_length(first + count);
      count++;
    end
    return count;
  endfunction

  // Count the levels that the bytes of a subtree reach
  function automatic int subtree_levels(input int subtree);
    int level_size = 1;
    int consumed = 0;
    int next_size = 0;
    int levels = 1;
    int first = node_start(subtree);
    int length = node_length(subtree);
    for (int index = first; index < first + length; index++) begin
      next_size += $countones(node_byte(index));
      consumed++;
      if (consumed == level_size && index + 1 < first + length && next_size != 0) begin
        levels++;
        level_size = next_size;
        next_size = 0;
        consumed = 0;
      end
    end
    return levels;
  endfunction

  function automatic int table_index(input logic [15:0] address);
    for (int index = 1; index <= table_count; index++)
      if (table_file[index][47:32] == address)
        return index;
    return 0;
  endfunction

  function automatic logic [31:0] table_data(input logic [15:0] address);
    int index = table_index(address);
    if (index == 0)
      abort_run($sformatf("the case writes no word at %h", address));
    return table_file[index][31:0];
  endfunction

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    string files [5] = '{"tables.memh", "nodes.memh", "code.memh", "expect.memh", "subtrees.memh"};
    int ends;

    // Read the five files
    foreach (files[index])
      if (!file_exists({folder, files[index]}))
        abort_run({"missing case file ", folder, files[index]});
    $readmemh({folder, "tables.memh"}, table_file);
    $readmemh({folder, "nodes.memh"}, node_file);
    $readmemh({folder, "code.memh"}, code_file);
    $readmemh({folder, "expect.memh"}, expect_file);
    $readmemh({folder, "subtrees.memh"}, subtree_file);
    table_count = int'(table_file[0]);
    node_count = int'(node_file[0]);
    code_count = int'(code_file[0]);
    subtree_count = int'(subtree_file[0]);
    if (table_count >= TABLE_WORDS || node_count >= MEMH_WORDS || code_count >= MEMH_WORDS
        || subtree_count >= MAX_SUBTREES || subtree_count == 0 || expect_file[0] != 4)
      abort_run($sformatf("case %s: counts out of range (%0d writes, %0d node bytes, %0d code bytes, %0d subtrees)",
                          name, table_count, node_count, code_count, subtree_count));

    // Check the subtree and packet boundaries
    for (int subtree = 0; subtree < subtree_count; subtree++) begin
      if (node_length(subtree) <= 0 || code_length(subtree) <= 0)
        abort_run($sformatf("case %s: subtree %0d is empty", name, subtree));
      for (int index = node_start(subtree); index < node_start(subtree) + node_length(subtree); index++) begin
        ends = index + 1 == node_start(subtree) + node_length(subtree);
        if (node_file[1 + index][8] != ends[0])
          abort_run($sformatf("case %s: the last flag of node byte %0d disagrees with subtrees.memh", name, index));
      end
      for (int index = code_start(subtree); index < code_start(subtree) + code_length(subtree); index++) begin
        ends = index + 1 == code_start(subtree) + code_length(subtree);
        if (code_file[1 + index][8] != ends[0])
          abort_run($sformatf("case %s: the last flag of code byte %0d disagrees with subtrees.memh", name, index));
      end
    end
    if (expect_file[2] != node_count || expect_file[3] != code_count || expect_file[4] != subtree_count)
      abort_run($sformatf("case %s: expect.memh disagrees with the other files", name));
    case_errors = expect_file[1][2:0];

    // Find the configuration
    if (table_index(SHIFTS_ADDRESS) == 0)
      abort_run($sformatf("case %s: no SHIFTS write", name));
    shifts_value = table_data(SHIFTS_ADDRESS) & SHIFTS_MASK;
    progress($sformatf("case %s: %0d table writes, %0d subtrees, %0d node bytes, %0d code bytes, sticky bits %b",
                       name, table_count, subtree_count, node_count, code_count, case_errors));
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic core_reset(input int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic axil_reset(input int cycles);
    s_axil_aresetn <= 1'b0;
    repeat (cycles) @(posedge axil_clk);
    s_axil_aresetn <= 1'b1;
  endtask

  // Both resets start low at time zero, each for its minimum length
  task automatic power_on_reset();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    s_axil_aresetn <= 1'b1;
    @(posedge axil_clk);
    progress("both resets released");
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  bit axil_shuffle = 1'b0;
  bit axil_slow_ready = 1'b0;
  int write_accepts = 0;

  always @(posedge axil_clk) begin
    int unsigned value;
    if (!axil_slow_ready) begin
      s_axil_bready <= 1'b1;
      s_axil_rready <= 1'b1;
    end else begin
      value = next_random(ready_state);
      s_axil_bready <= value[2:0] < 3;
      s_axil_rready <= value[10:8] < 3;
    end
  end

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit aborted);
    int unsigned choice;
    int aw_delay = 0;
    int w_delay = 0;
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    bit counted = 1'b0;
    int waited = 0;
    response = 2'bxx;
    aborted = 1'b0;

    // Choose the order of address and data
    if (axil_shuffle) begin
      choice = next_random(axil_state);
      case (choice % 4)
        0: ;
        1: w_delay = 1 + (choice >> 4) % 4;
        2: aw_delay = 1 + (choice >> 4) % 4;
        default: begin
          aw_delay = (choice >> 8) % 3;
          w_delay = (choice >> 12) % 3;
        end
      endcase
    end

    forever begin
      if (!aw_done && !master_awvalid && aw_delay == 0) begin
        s_axil_awaddr <= address;
        master_awvalid <= 1'b1;
      end
      if (!w_done && !master_wvalid && w_delay == 0) begin
        s_axil_wdata <= data;
        s_axil_wstrb <= strobe;
        master_wvalid <= 1'b1;
      end
      @(posedge axil_clk);

      // Abandon the access in an AXI reset
      if (s_axil_aresetn !== 1'b1) begin
        master_awvalid <= 1'b0;
        master_wvalid <= 1'b0;
        aborted = 1'b1;
        return;
      end

      // Take the response
      if (aw_done && w_done && s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) begin
        response = s_axil_bresp;
        return;
      end

      // Track address and data
      if (!aw_done && master_awvalid && s_axil_awready === 1'b1) begin
        aw_done = 1'b1;
        master_awvalid <= 1'b0;
      end
      if (!w_done && master_wvalid && s_axil_wready === 1'b1) begin
        w_done = 1'b1;
        master_wvalid <= 1'b0;
      end
      if (aw_done && w_done && !counted) begin
        write_accepts <= write_accepts + 1;
        counted = 1'b1;
      end
      if (aw_delay > 0)
        aw_delay--;
      if (w_delay > 0)
        w_delay--;
      waited++;
      if (waited == AXIL_TIMEOUT)
        abort_run($sformatf("AXI write of %h to %h: no response after %0d cycles", data, address, AXIL_TIMEOUT));
    end
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit aborted);
    int delay = 0;
    bit ar_done = 1'b0;
    int waited = 0;
    data = 'x;
    response = 2'bxx;
    aborted = 1'b0;
    if (axil_shuffle)
      delay = next_random(axil_state) % 3;

    forever begin
      if (!ar_done && !master_arvalid && delay == 0) begin
        s_axil_araddr <= address;
        master_arvalid <= 1'b1;
      end
      @(posedge axil_clk);

      // Abandon the access in an AXI reset
      if (s_axil_aresetn !== 1'b1) begin
        master_arvalid <= 1'b0;
        aborted = 1'b1;
        return;
      end

      // Take the data
      if (ar_done && s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        if (response == SLVERR && data !== 32'h0)
          report_error($sformatf("read of %h: SLVERR with data %h, not 0", address, data));
        if (address == STATUS_ADDRESS && response == OKAY && data[0] === 1'b0 && data[1] !== 1'b1)
          report_error($sformatf("STATUS %h: RUNNING is 0 while IDLE is 0", data));
        return;
      end

      if (!ar_done && master_arvalid && s_axil_arready === 1'b1) begin
        ar_done = 1'b1;
        master_arvalid <= 1'b0;
      end
      if (delay > 0)
        delay--;
      waited++;
      if (waited == AXIL_TIMEOUT)
        abort_run($sformatf("AXI read of %h: no response after %0d cycles", address, AXIL_TIMEOUT));
    end
  endtask

  task automatic write_check(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected, input string what);
    logic [1:0] response;
    bit aborted;
    axil_write(address, data, strobe, response, aborted);
    if (aborted)
      report_error($sformatf("%s: write to %h abandoned", what, address));
    else if (response !== expected)
      report_error($sformatf("%s: write of %h to %h answered %b, expected %b", what, data, address, response, expected));
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input logic [1:0] expected_response, input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axil_read(address, data, response, aborted);
    if (aborted)
      report_error($sformatf("%s: read of %h abandoned", what, address));
    else if (response !== expected_response)
      report_error($sformatf("%s: read of %h answered %b, expected %b", what, address, response, expected_response));
    else if (((data ^ expected) & mask) !== 32'h0)
      report_error($sformatf("%s: read of %h gave %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls, input string what);
    logic [31:0] status;
    logic [1:0] response;
    bit aborted;
    for (int poll = 0; poll < polls; poll++) begin
      axil_read(STATUS_ADDRESS, status, response, aborted);
      if (!aborted && response == OKAY && (status & mask) == value)
        return;
      repeat (8) @(posedge axil_clk);
    end
    report_error($sformatf("%s: STATUS stayed %h, expected %h under mask %h", what, status, value, mask));
  endtask

  task automatic write_words(input logic [15:0] address, input int words, input string what);
    for (int word = 0; word < words; word++)
      write_check(address + 16'(4 * word), table_data(address + 16'(4 * word)), 4'hF, OKAY, what);
  endtask

  // ---------------------------------------------------------------------------
  // Scoreboard state

  int     expected_packets [$];
  int     code_offset = 0;
  int     packet_errors = 0;
  bit     packet_differs = 1'b0;
  bit     expect_differs [0:MAX_SUBTREES-1];
  longint close_cycle [0:MAX_SUBTREES-1];
  int     closed_packets = 0;
  int     abandoned_packets = 0;
  int     progress_every = 0;
  longint tally_code_bytes = 0;
  longint tally_packets = 0;
  int     sink_low_edges = 0;
  bit     sink_judging = 1'b0;
  int     tready_mode = 0;
  int     stall_left = 0;
  longint first_accept_cycle [0:MAX_SUBTREES-1];

  // Clear what the bench reads before it writes
  initial begin
    for (int subtree = 0; subtree < MAX_SUBTREES; subtree++) begin
      expect_differs[subtree] = 1'b0;
      close_cycle[subtree] = 0;
      first_accept_cycle[subtree] = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Node source

  int         node_queue [$];
  int         node_subtree = -1;
  int         node_next = 0;
  int         node_end = 0;
  bit         node_opened = 1'b0;
  bit         node_null_last_due = 1'b0;
  bit         beat_pending = 1'b0;
  bit         beat_ignored = 1'b0;
  bit         beat_closes = 1'b0;
  int         beat_first_byte = -1;
  int         beat_byte_count = 0;
  int         node_gap = 0;
  logic       node_reset_seen = 1'b0;
  bit         sparse_stream = 1'b0;
  int         subtree_gap = 0;
  bit         new_subtree_forbidden = 1'b0;
  bit         source_hold = 1'b0;
  int         subtrees_started = 0;
  longint     tally_node_bytes = 0;

  // Throughput window of the workload
  bit         measure_throughput = 1'b0;
  bit         window_open = 1'b0;
  bit         window_closed = 1'b0;
  longint     window_start_cycle;
  longint     window_end_cycle;
  int         window_start_byte;
  int         window_end_byte;

  task automatic build_beat();
    logic [31:0] data;
    logic [3:0]  keep = 4'h0;
    logic        last = 1'b0;
    int          count = 0;
    int unsigned choice = next_random(stream_state);
    data = next_random(stream_state);
    beat_ignored = 1'b0;
    beat_closes = 1'b0;
    beat_first_byte = -1;

    // Start the next subtree, sometimes behind a null TLAST beat that must be ignored
    if (node_subtree < 0) begin
      node_subtree = node_queue.pop_front();
      node_next = node_start(node_subtree);
      node_end = node_next + node_length(node_subtree);
      node_opened = 1'b0;
      node_null_last_due = 1'b0;
      if (sparse_stream && choice % 10 == 0) begin
        beat_ignored = 1'b1;
        last = 1'b1;
      end
    end

    if (!beat_ignored && node_null_last_due) begin
      last = 1'b1;
      node_null_last_due = 1'b0;
      beat_closes = 1'b1;
    end else if (!beat_ignored) begin

      // Choose the lanes
      if (!sparse_stream)
        keep = 4'hF;
      else if ((choice >> 4) % 20 == 0)
        keep = 4'h0;
      else if ((choice >> 4) % 20 < 10)
        keep = 4'hF;
      else
        keep = 4'((choice >> 12) % 16);

      // Fill them in lane order
      for (int lane = 0; lane < 4; lane++) begin
        if (keep[lane] && node_next < node_end) begin
          data[8 * lane +: 8] = node_byte(node_next);
          if (count == 0)
            beat_first_byte = node_next;
          count++;
          node_next++;
        end else begin
          keep[lane] = 1'b0;
        end
      end

      // Close the subtree, or leave TLAST to a null beat
      if (node_next == node_end) begin
        if (sparse_stream && (choice >> 20) % 4 == 0) begin
          node_null_last_due = 1'b1;
        end else begin
          last = 1'b1;
          beat_closes = 1'b1;
        end
      end
    end

    beat_byte_count = count;
    s_axis_node_tdata <= data;
    s_axis_node_tkeep <= keep;
    s_axis_node_tlast <= last;
  endtask

  task automatic node_beat_accepted();
    tally_node_bytes += beat_byte_count;
    if (beat_ignored) begin
      if (new_subtree_forbidden)
        report_error("a null TLAST beat was accepted while the encoder was disabled");
      return;
    end

    // Open the subtree and expect its packet
    if (!node_opened) begin
      node_opened = 1'b1;
      if (new_subtree_forbidden)
        report_error($sformatf("subtree %0d was accepted while the encoder was disabled", node_subtree));
      first_accept_cycle[node_subtree] = cycle;
      expected_packets.push_back(node_subtree);
      subtrees_started++;
    end

    // Mark the throughput window
    if (measure_throughput && beat_byte_count > 0) begin
      if (!window_open && beat_first_byte >= 128) begin
        window_open = 1'b1;
        window_start_cycle = cycle;
        window_start_byte = beat_first_byte;
      end
      if (!window_closed && beat_first_byte >= node_count - 128) begin
        window_closed = 1'b1;
        window_end_cycle = cycle;
        window_end_byte = beat_first_byte;
      end
    end

    if (beat_closes) begin
      node_subtree = -1;
      node_opened = 1'b0;
      node_gap = subtree_gap;
    end else if (sparse_stream && next_random(stream_state) % 6 == 0) begin
      node_gap = 1 + next_random(stream_state) % 5;
    end
  endtask

  always @(posedge clk) begin
    // Drop the subtree in flight when the core reset starts
    if (rst_n !== 1'b1) begin
      if (!node_reset_seen) begin
        node_queue.delete();
        node_subtree = -1;
        node_opened = 1'b0;
        beat_pending = 1'b0;
        node_gap = 0;
        tally_node_bytes = 0;
        source_tvalid <= 1'b0;
      end
      node_reset_seen = 1'b1;
    end else begin
      node_reset_seen = 1'b0;
    end

    if (s_axis_node_tvalid === 1'b1 && s_axis_node_tready === 1'b1) begin
      node_beat_accepted();
      beat_pending = 1'b0;
    end

    // Present the next beat
    if (!beat_pending) begin
      if (node_gap > 0) begin
        node_gap--;
        source_tvalid <= 1'b0;
      end else if (source_hold || (node_subtree < 0 && node_queue.size() == 0)) begin
        source_tvalid <= 1'b0;
      end else begin
        build_beat();
        source_tvalid <= 1'b1;
        beat_pending = 1'b1;
      end
    end
  end

  task automatic send(input int first, input int count);
    for (int subtree = first; subtree < first + count; subtree++)
      node_queue.push_back(subtree);
  endtask

  function automatic bit source_idle();
    return node_queue.size() == 0 && node_subtree < 0 && !beat_pending;
  endfunction

  // ---------------------------------------------------------------------------
  // Code sink and scoreboard


  localparam int TREADY_HIGH = 0;
  localparam int TREADY_RANDOM = 1;
  localparam int TREADY_TOGGLE = 2;
  localparam int TREADY_HELD = 3;

  bit sink_stalled = 1'b0;

  function automatic void code_mismatch(input int subtree, input string message);
    if (expect_differs[subtree]) begin
      packet_differs = 1'b1;
      return;
    end
    packet_errors++;
    if (packet_errors <= 3)
      report_error($sformatf("subtree %0d: %s", subtree, message));
  endfunction

  function automatic void check_code_beat();
    int subtree;
    int base;
    int length;
    logic [7:0] got;
    logic [7:0] want;

    tally_code_bytes += $countones(m_axis_code_tkeep);
    if (m_axis_code_tlast === 1'b1)
      tally_packets++;
    if (expected_packets.size() == 0) begin
      report_error($sformatf("code beat %h/%h with no subtree in flight", m_axis_code_tdata, m_axis_code_tkeep));
      return;
    end
    subtree = expected_packets[0];
    base = code_start(subtree);
    length = code_length(subtree);

    // Compare every byte of the beat
    for (int lane = 0; lane < 8; lane++) begin
      if (m_axis_code_tkeep[lane] === 1'b1) begin
        got = m_axis_code_tdata[8 * lane +: 8];
        if (code_offset < length) begin
          want = code_byte(base + code_offset);
          if (got !== want)
            code_mismatch(subtree, $sformatf("code byte %0d is %h, expected %h", code_offset, got, want));
        end else if (code_offset == length) begin
          code_mismatch(subtree, $sformatf("code runs past its %0d bytes", length));
        end
        code_offset++;
      end
    end

    // Close the packet
    if (m_axis_code_tlast === 1'b1) begin
      if (code_offset != length)
        code_mismatch(subtree, $sformatf("TLAST after %0d code bytes, expected %0d", code_offset, length));
      if (expect_differs[subtree] && !packet_differs)
        report_error($sformatf("subtree %0d: the code did not change with the new SHIFTS", subtree));
      close_cycle[subtree] = cycle;
      closed_packets++;
      void'(expected_packets.pop_front());
      code_offset = 0;
      packet_errors = 0;
      packet_differs = 1'b0;
      if (progress_every > 0 && closed_packets % progress_every == 0)
        progress($sformatf("%0d packets closed", closed_packets));
    end else if (code_offset == length) begin
      code_mismatch(subtree, "no TLAST on the beat with the last code byte");
    end
  endfunction

  always @(posedge clk) begin
    int unsigned value;

    // Judge no output before the power-on reset has acted
    if (rst_n === 1'b1)
      sink_judging = 1'b1;
    if (sink_judging && m_axis_code_tvalid === 1'b1 && m_axis_code_tready === 1'b1)
      check_code_beat();

    // Drop the packets in flight once the core reset has acted
    if (rst_n === 1'b1) begin
      sink_low_edges = 0;
    end else begin
      sink_low_edges++;
      if (sink_low_edges == 3) begin
        abandoned_packets += expected_packets.size();
        expected_packets.delete();
        code_offset = 0;
        packet_errors = 0;
        packet_differs = 1'b0;
        tally_code_bytes = 0;
        tally_packets = 0;
      end
    end

    // Drive TREADY, low until the power-on reset has acted
    if (!sink_judging)
      m_axis_code_tready <= 1'b0;
    else case (tready_mode)
      TREADY_HIGH: m_axis_code_tready <= 1'b1;
      TREADY_RANDOM: begin
        value = next_random(sink_state);
        if (stall_left > 0) begin
          stall_left--;
          m_axis_code_tready <= 1'b0;
        end else if (value % 16384 == 0) begin
          stall_left = 5000 + (value >> 14) % 20000;
          m_axis_code_tready <= 1'b0;
        end else if (value % 1024 == 0) begin
          stall_left = 100 + (value >> 10) % 1500;
          m_axis_code_tready <= 1'b0;
        end else begin
          m_axis_code_tready <= value[20];
        end
      end
      TREADY_HELD: m_axis_code_tready <= !sink_stalled;
      default: m_axis_code_tready <= !m_axis_code_tready;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Common steps

  task automatic check_reset_registers();
    wait_status(RUNNING | IDLE | ERRORS, IDLE, 20, "STATUS after reset");
    read_check(ID_ADDRESS, ID_VALUE, '1, OKAY, "ID");
    read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL after reset");
    read_check(SHIFTS_ADDRESS, 32'h0, '1, OKAY, "SHIFTS after reset");
    read_check(NODE_BYTES_ADDRESS, 32'h0, '1, OKAY, "NODE_BYTES after reset");
    read_check(CODE_BYTES_ADDRESS, 32'h0, '1, OKAY, "CODE_BYTES after reset");
    read_check(CODE_PACKETS_ADDRESS, 32'h0, '1, OKAY, "CODE_PACKETS after reset");
  endtask

  // Write one table word, sometimes in pieces that must merge to the same value
  task automatic load_word(input logic [15:0] address, input logic [31:0] data, input bit vary);
    int unsigned choice = vary && address != SHIFTS_ADDRESS ? next_random(test_state) % 8 : 0;
    case (choice)
      1: begin
        write_check(address, ~data, 4'hF, OKAY, "table write");
        write_check(address, data, 4'b0100, OKAY, "table write, byte 2");
        write_check(address, data, 4'b0001, OKAY, "table write, byte 0");
        write_check(address, data, 4'b1000, OKAY, "table write, byte 3");
        write_check(address, data, 4'b0010, OKAY, "table write, byte 1");
      end
      2: begin
        write_check(address, data, 4'hF, OKAY, "table write");
        write_check(address, next_random(test_state), 4'h0, OKAY, "table write without strobes");
      end
      3: begin
        write_check(address, {data[31:16], ~data[15:0]}, 4'b1100, OKAY, "table write, upper half");
        write_check(address, {~data[31:16], data[15:0]}, 4'b0011, OKAY, "table write, lower half");
      end
      default: write_check(address, data, 4'hF, OKAY, "table write");
    endcase
  endtask

  // Count the words of a whole row that starts at this entry, or return 0
  function automatic int row_at(input int index);
    logic [15:0] address = table_file[index][47:32];
    int words;
    if (address >= 16'h2000 && address < 16'h8800 && address[4:2] == 3'd0)
      words = 8;
    else if (address >= WEIGHT_ADDRESS && address[3:2] == 2'd0)
      words = 4;
    else
      return 0;
    if (index + words - 1 > table_count)
      return 0;
    for (int word = 1; word < words; word++)
      if (table_file[index + word][47:32] != address + 16'(4 * word))
        return 0;
    return words;
  endfunction

  // Stage the commit word first, then the others, then commit without one byte lane,
  // whose value must survive the writes to the other words
  task automatic load_row_commit_first(input int index, input int words);
    int          last = index + words - 1;
    int unsigned lane = next_random(test_state) % 4;
    logic [3:0]  strobe = 4'hF & ~(4'h1 << lane);
    write_check(table_file[last][47:32], table_file[last][31:0], 4'hF, OKAY, "commit word staged first");
    for (int entry = index; entry < last; entry++)
      write_check(table_file[entry][47:32], table_file[entry][31:0], 4'hF, OKAY, "row word");
    write_check(table_file[last][47:32], table_file[last][31:0] ^ (32'hFF << (8 * lane)), strobe, OKAY,
                "commit word without one lane");
  endtask

  task automatic load_tables(input bit vary);
    int words;
    progress($sformatf("loading %0d table writes", table_count));
    for (int index = 1; index <= table_count; index++) begin
      words = vary && next_random(test_state) % 4 == 0 ? row_at(index) : 0;
      if (words != 0) begin
        load_row_commit_first(index, words);
        index += words - 1;
        continue;
      end
      load_word(table_file[index][47:32], table_file[index][31:0], vary);
      if (index % 2500 == 0)
        progress($sformatf("%0d table writes done", index));
    end
    read_check(SHIFTS_ADDRESS, shifts_value, '1, OKAY, "SHIFTS after loading");
    progress("tables loaded");
  endtask

  task automatic bring_up(input string name, input bit vary);
    load_case(name);
    watchdog_cycles = 400_000 + 30 * longint'(table_count) + 5 * longint'(symbol_cycles) * longint'(node_count);
    power_on_reset();
    check_reset_registers();
    load_tables(vary);
  endtask

  task automatic enable_encoder(input string what);
    write_check(CTRL_ADDRESS, 32'h1, 4'hF, OKAY, what);
    wait_status(RUNNING, RUNNING, 50, what);
  endtask

  task automatic disable_encoder(input string what);
    write_check(CTRL_ADDRESS, 32'h0, 4'hF, OKAY, what);
    wait_status(RUNNING | IDLE, IDLE, 400, what);
  endtask

  // Write CTRL.ENABLE until it is accepted; the core may still be leaving reset
  task automatic enable_after_reset(input string what);
    logic [1:0] response;
    bit aborted;
    for (int attempt = 1; attempt <= 8; attempt++) begin
      axil_write(CTRL_ADDRESS, 32'h1, 4'hF, response, aborted);
      if (!aborted && response == OKAY) begin
        progress($sformatf("%s: ENABLE accepted at attempt %0d", what, attempt));
        return;
      end
    end
    report_error($sformatf("%s: ENABLE was refused eight times", what));
  endtask

  task automatic wait_drained(input string what);
    longint limit = cycle + 100_000 + 5 * longint'(symbol_cycles) * longint'(subtree_bytes_pending()) / 2;
    while (!source_idle() || expected_packets.size() != 0) begin
      @(posedge clk);
      if (cycle > limit)
        abort_run($sformatf("%s: traffic stalled with %0d subtrees queued, subtree %0d in the source and %0d packets open",
                            what, node_queue.size(), node_subtree, expected_packets.size()));
    end
  endtask

  function automatic int subtree_bytes_pending();
    int total = 0;
    foreach (node_queue[index])
      total += node_length(node_queue[index]);
    foreach (expected_packets[index])
      total += node_length(expected_packets[index]);
    if (node_subtree >= 0)
      total += node_length(node_subtree);
    return total;
  endfunction

  // Compare STATUS and the counters with the bench's own tallies
  task automatic check_counters(input bit errors_known, input logic [2:0] errors, input string what);
    wait_status(IDLE, IDLE, 400, {what, ": IDLE"});
    if (errors_known)
      read_check(STATUS_ADDRESS, {21'h0, errors, 8'h0}, ERRORS, OKAY, {what, ": error bits"});
    read_check(NODE_BYTES_ADDRESS, 32'(tally_node_bytes), '1, OKAY, {what, ": NODE_BYTES"});
    read_check(CODE_BYTES_ADDRESS, 32'(tally_code_bytes), '1, OKAY, {what, ": CODE_BYTES"});
    read_check(CODE_PACKETS_ADDRESS, 32'(tally_packets), '1, OKAY, {what, ": CODE_PACKETS"});
    progress($sformatf("%s: %0d node bytes, %0d code bytes, %0d packets", what, tally_node_bytes, tally_code_bytes,
                       tally_packets));
  endtask

  // Send subtrees, wait for every packet and check the counters
  task automatic encode(input int first, input int count, input string what);
    progress($sformatf("%s: subtrees %0d to %0d, %0d bytes", what, first, first + count - 1, subtree_bytes(first, count)));
    send(first, count);
    wait_drained(what);
  endtask

  function automatic bit case_clean();
    return case_errors == 3'b000;
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    bring_up("workload", 1'b0);
    enable_encoder("enable");
    measure_throughput = 1'b1;
    progress_every = (subtree_count + 7) / 8;
    encode(0, subtree_count, "workload");
    measure_throughput = 1'b0;

    // Report the throughput
    if (!window_open || !window_closed || window_end_byte <= window_start_byte) begin
      report_error("the throughput window was not seen");
    end else begin
      longint cycles = window_end_cycle - window_start_cycle;
      longint bytes = window_end_byte - window_start_byte;
      progress($sformatf("throughput window: bytes %0d to %0d, cycles %0d to %0d", window_start_byte, window_end_byte,
                         window_start_cycle, window_end_cycle));
      if (cycles % bytes == 0)
        $display("FIGURE cycles_per_symbol %0d", cycles / bytes);
      else
        $display("FIGURE cycles_per_symbol %0.2f", real'(cycles) / real'(bytes));
      if (cycles > symbol_cycles * bytes)
        report_error($sformatf("%0.2f cycles per symbol, over the limit of %0d for %0d lanes",
                               real'(cycles) / real'(bytes), symbol_cycles, lanes));
    end

    check_counters(1'b1, case_errors, "workload");
    if (tally_node_bytes != node_count || tally_code_bytes != code_count || tally_packets != subtree_count)
      report_error("the tallies disagree with expect.memh");
    disable_encoder("disable");
  endtask

  // Long stalls of the code stream, and the TREADY high time after each
  int stall_lengths [4] = '{8000, 12000, 8000, 20000};
  int release_lengths [4] = '{40, 2500, 300, 0};

  task automatic run_backpressure();
    int count;
    int next;
    bring_up("workload", 1'b0);
    enable_encoder("enable");
    progress_every = 4;

    // Random TREADY, starting with a stall long enough to fill every queue
    stall_left = 25_000;
    tready_mode = TREADY_RANDOM;
    count = subtrees_within(0, 260);
    encode(0, count, "random TREADY");
    next = count;

    // TREADY toggling every cycle
    tready_mode = TREADY_TOGGLE;
    count = subtrees_within(next, 200);
    encode(next, count, "TREADY toggling");
    next += count;

    // Hold TREADY low for long stretches while the node stream keeps offering beats
    tready_mode = TREADY_HELD;
    count = subtrees_within(next, 200);
    progress($sformatf("long stalls: subtrees %0d to %0d, %0d bytes", next, next + count - 1, subtree_bytes(next, count)));
    send(next, count);
    repeat (1500) @(posedge clk);
    foreach (stall_lengths[index])
      held_stall(index + 1, stall_lengths[index], release_lengths[index]);
    wait_drained("long stalls");
    check_counters(case_clean(), 3'b000, "backpressure");
    disable_encoder("disable");
  endtask

  // Stall the code stream, which must in the end hold back the node stream, and time
  // how long the node stream's TREADY stays low
  task automatic held_stall(input int number, input int length, input int release_cycles);
    longint start = cycle;
    longint fell = -1;
    longint rose = -1;
    int beats = 0;

    // Hold TREADY low and watch the node stream
    sink_stalled = 1'b1;
    repeat (length) begin
      @(posedge clk);
      if (s_axis_node_tvalid === 1'b1 && s_axis_node_tready === 1'b1)
        beats++;
      if (s_axis_node_tready === 1'b1)
        fell = -1;
      else if (fell < 0)
        fell = cycle;
    end

    // In a sustained run TREADY is low for about four symbol times between full beats.
    // Require three such gaps at the end before the stall counts as reaching the input.
    if (s_axis_node_tvalid !== 1'b1 || fell < 0 || start + length - fell < 12 * symbol_cycles) begin
      report_error($sformatf("stall %0d: node TREADY was low for %0d cycles at the end, not %0d (TVALID %b)", number,
                             fell < 0 ? 0 : start + length - fell, 12 * symbol_cycles, s_axis_node_tvalid));
      sink_stalled = 1'b0;
      return;
    end

    // Release it and wait for the node stream to move again
    sink_stalled = 1'b0;
    for (int waited = 0; waited < 20_000 && rose < 0; waited++) begin
      @(posedge clk);
      if (s_axis_node_tready === 1'b1)
        rose = cycle;
    end
    if (rose < 0) begin
      report_error($sformatf("stall %0d: node TREADY stayed low for 20000 cycles after the release", number));
      return;
    end
    progress($sformatf("stall %0d: code TREADY low for %0d cycles, %0d node beats taken", number, length, beats));
    progress($sformatf("stall %0d: node TREADY low from cycle %0d of the stall until %0d cycles after the release",
                       number, fell - start, rose - start - length));
    progress($sformatf("stall %0d: node TREADY low for %0d cycles in all", number, rose - fell));
    repeat (release_cycles) @(posedge clk);
  endtask

  // Read registers at random while other traffic runs
  bit reader_running = 1'b0;
  bit reader_stop = 1'b0;
  int reader_reads = 0;

  task automatic random_reader(input bit encoding);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    logic [31:0] last_node_bytes = 0;
    reader_running = 1'b1;
    while (!reader_stop) begin
      case (next_random(test_state) % 7)
        0: read_check(ID_ADDRESS, ID_VALUE, '1, OKAY, "background ID");
        1: read_check(SHIFTS_ADDRESS, shifts_value, '1, OKAY, "background SHIFTS");
        2: read_check(STATUS_ADDRESS, encoding ? RUNNING : IDLE, encoding ? RUNNING | ERRORS : RUNNING | IDLE | ERRORS,
                      OKAY, "background STATUS");
        3: begin
          axil_read(NODE_BYTES_ADDRESS, data, response, aborted);
          if (response !== OKAY || data < last_node_bytes || (!encoding && data != 0))
            report_error($sformatf("background NODE_BYTES: %h after %h, response %b", data, last_node_bytes, response));
          last_node_bytes = data;
        end
        4: read_check(16'h2000 + 16'(4 * (next_random(test_state) % 2048)), 32'h0, '1, SLVERR, "background table read");
        5: read_check(16'h001C + 16'(4 * (next_random(test_state) % 8)), 32'h0, '1, SLVERR, "background unmapped read");
        default: read_check(CTRL_ADDRESS, encoding ? 32'h1 : 32'h0, '1, OKAY, "background CTRL");
      endcase
      reader_reads++;
      repeat (next_random(test_state) % 6) @(posedge axil_clk);
    end
    reader_running = 1'b0;
  endtask

  task automatic stop_reader();
    reader_stop = 1'b1;
    wait (!reader_running);
    reader_stop = 1'b0;
  endtask

  task automatic run_axil_random();
    logic [15:0] unmapped [10] = '{16'h001C, 16'h0020, 16'h0100, 16'h1000, 16'h1FFC, 16'h8800, 16'h8FFC, 16'h9400,
                                   16'hA000, 16'hBFFC};
    logic [15:0] windows [7] = '{16'h2000, 16'h4004, 16'h6000, 16'h8000, 16'h9000, 16'hC000, 16'hFFFC};
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int count;

    axil_shuffle = 1'b1;
    axil_slow_ready = 1'b1;
    load_case("workload");
    watchdog_cycles = 600_000 + 60 * longint'(table_count) + 800 * longint'(node_count);
    power_on_reset();
    check_reset_registers();

    // Check unmapped addresses and write-only windows
    progress("unmapped addresses and table windows");
    foreach (unmapped[index]) begin
      read_check(unmapped[index], 32'h0, '1, SLVERR, "unmapped read");
      write_check(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped write");
    end
    foreach (windows[index])
      read_check(windows[index], 32'h0, '1, SLVERR, "table window read");

    // Check byte strobes on CTRL and SHIFTS
    progress("byte strobes");
    write_check(CTRL_ADDRESS, 32'h1, 4'h0, OKAY, "CTRL write without strobes");
    read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL after a write without strobes");
    write_check(CTRL_ADDRESS, 32'h1, 4'b1110, OKAY, "CTRL write without byte 0");
    read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL after a write without byte 0");
    write_check(SHIFTS_ADDRESS, 32'hFFFF_FFFF, 4'b0001, OKAY, "SHIFTS byte 0");
    read_check(SHIFTS_ADDRESS, 32'h0000_001F, '1, OKAY, "SHIFTS after byte 0");
    write_check(SHIFTS_ADDRESS, 32'hFFFF_FFFF, 4'b0100, OKAY, "SHIFTS byte 2");
    read_check(SHIFTS_ADDRESS, 32'h001F_001F, '1, OKAY, "SHIFTS after byte 2");
    write_check(SHIFTS_ADDRESS, 32'hFFFF_FFFF, 4'b1010, OKAY, "SHIFTS bytes 1 and 3");
    read_check(SHIFTS_ADDRESS, 32'h0F1F_1F1F, '1, OKAY, "SHIFTS after bytes 1 and 3");
    write_check(SHIFTS_ADDRESS, 32'h0, 4'hF, OKAY, "SHIFTS cleared");

    // Write the read-only registers
    write_check(ID_ADDRESS, 32'h0, 4'hF, OKAY, "ID write");
    write_check(NODE_BYTES_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY, "NODE_BYTES write");
    write_check(CODE_BYTES_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY, "CODE_BYTES write");
    write_check(CODE_PACKETS_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY, "CODE_PACKETS write");
    read_check(ID_ADDRESS, ID_VALUE, '1, OKAY, "ID after a write");
    read_check(NODE_BYTES_ADDRESS, 32'h0, '1, OKAY, "NODE_BYTES after a write");
    read_check(CODE_BYTES_ADDRESS, 32'h0, '1, OKAY, "CODE_BYTES after a write");
    read_check(CODE_PACKETS_ADDRESS, 32'h0, '1, OKAY, "CODE_PACKETS after a write");

    // Ignore address bits 1 and 0
    read_check(ID_ADDRESS + 16'd2, ID_VALUE, '1, OKAY, "ID at an unaligned address");
    write_check(SHIFTS_ADDRESS + 16'd3, 32'h0102_0304, 4'hF, OKAY, "SHIFTS at an unaligned address");
    read_check(SHIFTS_ADDRESS + 16'd1, 32'h0102_0304, '1, OKAY, "SHIFTS read at an unaligned address");

    // Load the tables with reads alongside
    write_check(SHIFTS_ADDRESS, shifts_value, 4'hF, OKAY, "SHIFTS");
    fork
      load_tables(1'b1);
      random_reader(1'b0);
    join_any
    stop_reader();
    progress($sformatf("%0d background reads during the load", reader_reads));

    // Write and read SHIFTS together: the read returns the old or the new value
    progress("SHIFTS written and read together");
    for (int attempt = 0; attempt < 6; attempt++) begin
      logic [31:0] other = (shifts_value ^ 32'h0101_0101) & SHIFTS_MASK;
      fork
        write_check(SHIFTS_ADDRESS, other, 4'hF, OKAY, "SHIFTS write beside a read");
        begin
          repeat (attempt % 3) @(posedge axil_clk);
          axil_read(SHIFTS_ADDRESS, data, response, aborted);
          if (response !== OKAY || (data !== shifts_value && data !== other))
            report_error($sformatf("SHIFTS read beside a write gave %h, neither %h nor %h", data, shifts_value, other));
        end
      join
      write_check(SHIFTS_ADDRESS, shifts_value, 4'hF, OKAY, "SHIFTS restored");
    end

    // Fill unused rows and words with noise, which must not change the code
    progress("unused rows and words");
    for (int word = 0; word < 16; word++) begin
      write_check(WEIGHT_ADDRESS + 16'(64 * 160 + 4 * word), next_random(test_state), 4'hF, OKAY, "unused weight row 160");
      write_check(WEIGHT_ADDRESS + 16'(64 * 255 + 4 * word), next_random(test_state), 4'hF, OKAY, "unused weight row 255");
    end
    for (int row = 0; row < 32; row += 9)
      for (int word = 8; word < 16; word++)
        write_check(WEIGHT_ADDRESS + 16'(64 * row + 4 * word), next_random(test_state), 4'hF, OKAY,
                    "unused lanes of a hidden row");
    write_check(16'h9000 + 16'(4 * 128), next_random(test_state), 4'hF, OKAY, "unused bias word 128");
    write_check(16'h9000 + 16'(4 * 255), next_random(test_state), 4'hF, OKAY, "unused bias word 255");

    // Encode with reads alongside
    enable_encoder("enable");
    count = subtrees_within(0, 240);
    fork
      encode(0, count, "encoding beside random reads");
      random_reader(1'b1);
    join_any
    stop_reader();
    check_counters(case_clean(), 3'b000, "AXI4-Lite random");
    disable_encoder("disable");
  endtask

  task automatic measure_latency(input int subtree, input string what);
    longint latency;
    longint bound = LATENCY_PER_BYTE * node_length(subtree) + LATENCY_BASE;
    wait_status(IDLE, IDLE, 400, {what, ": IDLE before sending"});
    repeat (40) @(posedge clk);
    encode(subtree, 1, what);
    latency = close_cycle[subtree] - first_accept_cycle[subtree];
    progress($sformatf("%s: subtree %0d, %0d bytes, %0d levels, TLAST %0d cycles after the first beat (bound %0d)",
                       what, subtree, node_length(subtree), subtree_levels(subtree), latency, bound));
    if (latency > bound)
      report_error($sformatf("%s: TLAST after %0d cycles, over the bound of %0d", what, latency, bound));
  endtask

  // Clear ENABLE near the acceptance of a one-byte subtree sent from idle, and stop as software does.
  // The CTRL write starts on an axil_clk edge and the beat is timed against it, because the write
  // itself only moves in whole axil_clk cycles.
  task automatic stop_at_acceptance(input int subtree, input int offset, input int lag, input logic [31:0] other);
    localparam int LEAD = 24;
    localparam logic [15:0] STAGED = 16'h2000;
    logic [31:0] status = 32'h0;
    logic [1:0] response;
    bit aborted;
    bit accepted;
    longint issued;
    int started = subtrees_started;
    int closed = closed_packets;
    string what = $sformatf("ENABLE cleared at offset %0d", offset);
    wait_status(RUNNING | IDLE, RUNNING | IDLE, 400, {what, ": running and idle"});
    repeat (40) @(posedge clk);

    // Send the subtree and clear ENABLE
    @(posedge axil_clk);
    issued = cycle + LEAD;
    fork
      begin
        repeat (LEAD) @(posedge clk);
        write_check(CTRL_ADDRESS, 32'h0, 4'hF, OKAY, {what, ": disable"});
      end
      begin
        repeat (LEAD + lag + offset - 2) @(posedge clk);
        send(subtree, 1);
      end
    join

    // Refuse a table write while the packet is open
    if (subtrees_started != started && expected_packets.size() != 0) begin
      axil_write(STAGED, table_data(STAGED), 4'hF, response, aborted);
      if (!aborted && expected_packets.size() != 0 && response !== SLVERR)
        report_error($sformatf("%s: table write answered %b with the packet of subtree %0d still open",
                               what, response, subtree));
    end

    // Poll until stopped, by which time an accepted subtree must have left in full
    for (int poll = 0; poll <= 400; poll++) begin
      axil_read(STATUS_ADDRESS, status, response, aborted);
      if (!aborted && response == OKAY && status[0] == 1'b0)
        break;
      if (poll == 400)
        report_error($sformatf("%s: STATUS stayed %h, the core did not stop", what, status));
      repeat (8) @(posedge axil_clk);
    end
    accepted = subtrees_started != started;
    if (accepted && expected_packets.size() != 0)
      report_error($sformatf("%s: STATUS %h reads stopped while the packet of subtree %0d is open",
                             what, status, subtree));

    // Restart at once with other SHIFTS, which an accepted subtree must not see
    if (accepted) begin
      write_check(SHIFTS_ADDRESS, other, 4'hF, OKAY, {what, ": other SHIFTS"});
      enable_encoder({what, ": restart with other SHIFTS"});
      disable_encoder({what, ": stop again"});
      write_check(SHIFTS_ADDRESS, shifts_value, 4'hF, OKAY, {what, ": SHIFTS restored"});
    end
    enable_encoder({what, ": enable"});
    wait_drained(what);
    if (closed_packets != closed + 1)
      report_error($sformatf("%s: %0d packets closed, expected 1", what, closed_packets - closed));
    if (accepted)
      progress($sformatf("%s: beat accepted %0d cycles after the expected stop", what,
                         first_accept_cycle[subtree] - issued - lag));
    else
      progress($sformatf("%s: beat held until the restart", what));
  endtask

  task automatic run_latency();
    int gaps [6] = '{1, 23, 97, 170, 420, 1300};
    int single = -1;
    int several = -1;
    int next;
    int lag = 8;
    longint issued;
    logic [31:0] other;
    bring_up("basic", 1'b0);
    enable_encoder("enable");

    // Pick a one-byte subtree and the one with the most levels
    for (int subtree = 0; subtree < subtree_count; subtree++) begin
      if (single < 0 && node_length(subtree) == 1)
        single = subtree;
      if (subtree_levels(subtree) >= 3 && (several < 0 || subtree_levels(subtree) > subtree_levels(several)))
        several = subtree;
    end
    if (single < 0) begin
      report_error("the case has no one-byte subtree; the shortest is used instead");
      single = 0;
      for (int subtree = 1; subtree < subtree_count; subtree++)
        if (node_length(subtree) < node_length(single))
          single = subtree;
    end
    if (several < 0)
      abort_run("the case has no subtree of three levels");

    // Send each alone from idle
    measure_latency(single, "single subtree then idle");
    measure_latency(several, "several levels then idle");
    measure_latency(single, "single subtree again");

    // Send pairs with a gap between them
    next = 0;
    foreach (gaps[index]) begin
      int count = subtrees_within(next, 16);
      if (count < 2)
        count = 2;
      if (next + count > subtree_count)
        next = 0;
      subtree_gap = gaps[index];
      encode(next, count, $sformatf("gap of %0d cycles between subtrees", gaps[index]));
      next += count;
    end
    subtree_gap = 0;
    check_counters(case_clean(), 3'b000, "latency");

    // Time the fall of TREADY after ENABLE is cleared on an idle core
    wait_status(RUNNING | IDLE, RUNNING | IDLE, 400, "idle before timing the stop");
    @(posedge axil_clk);
    issued = cycle;
    fork
      write_check(CTRL_ADDRESS, 32'h0, 4'hF, OKAY, "disable to time TREADY");
      begin
        if (s_axis_node_tready === 1'b1) begin
          while (s_axis_node_tready === 1'b1 && cycle < issued + 200)
            @(posedge clk);
          lag = int'(cycle - issued);
        end
      end
    join
    progress($sformatf("TREADY falls %0d cycles after the CTRL write starts", lag));
    wait_status(RUNNING | IDLE, IDLE, 400, "stop after timing TREADY");
    enable_encoder("enable for the stop sweep");

    // Clear ENABLE at every offset around the acceptance of a one-byte subtree
    other = (shifts_value ^ 32'h0003_0302) & SHIFTS_MASK;
    for (int offset = -16; offset <= 16; offset++)
      stop_at_acceptance(single, offset, lag, other);
    check_counters(case_clean(), 3'b000, "stop at acceptance");
    disable_encoder("disable");
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic

  localparam int CORE = 0;
  localparam int AXIL = 1;
  localparam int BOTH = 2;

  function automatic string reset_name(input int kind);
    case (kind)
      CORE: return "core reset";
      AXIL: return "AXI reset";
      default: return "both resets";
    endcase
  endfunction

  // Wait until the source is in the middle of a subtree and its code has started
  task automatic wait_mid_subtree(input int extra);
    longint limit = cycle + 200_000;
    while (!(node_opened && node_next < node_end && expected_packets.size() > 1)) begin
      @(posedge clk);
      if (cycle > limit)
        abort_run("no point in mid-traffic was reached");
    end
    repeat (extra) @(posedge clk);
  endtask

  // Wait until a packet has closed and the next one is partly transferred
  task automatic wait_mid_packet(input int closed_mark);
    longint limit = cycle + 200_000;
    while (!(closed_packets > closed_mark && code_offset > 0 && expected_packets.size() > 0)) begin
      @(posedge clk);
      if (cycle > limit)
        abort_run("no packet was seen partly transferred");
    end
    repeat (next_random(test_state) % 8) @(posedge clk);
  endtask

  // Core reset (and with it, for BOTH, the AXI reset) while subtrees stream
  task automatic mid_traffic_reset(input int kind, input int first, input int count, input int variant);
    int closed_before = closed_packets;
    int abandoned_before = abandoned_packets;
    int resend;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;

    send(first, count);
    wait_mid_packet(closed_before);
    if (kind != CORE || variant == 1)
      @(posedge axil_clk);
    progress($sformatf("%s in mid-traffic, variant %0d, %0d packets closed of %0d", reset_name(kind), variant,
                       closed_packets - closed_before, count));

    // Reset, and restart from a root once the source has dropped its subtree
    fork
      if (kind == AXIL || kind == BOTH)
        axil_reset(AXIL_RESET_CYCLES);
      if (variant == 2)
        core_reset(200);
      else
        core_reset(CORE_RESET_CYCLES);
      begin
        repeat (4) @(posedge clk);
        resend = first + (closed_packets - closed_before);
        progress($sformatf("%0d packets abandoned; subtree %0d is sent again from its root",
                           abandoned_packets - abandoned_before, resend));
        if (variant == 1)
          new_subtree_forbidden = 1'b1;
        send(resend, first + count - resend);
      end
      if (variant == 2)
        accesses_in_core_reset();
    join

    // Access the registers in the first cycle after the reset
    if (kind == CORE && variant == 0) begin
      fork
        enable_after_reset("first cycle after the core reset");
        begin
          axil_read(STATUS_ADDRESS, data, response, aborted);
          if (response == OKAY && (data & ERRORS) != 0)
            report_error($sformatf("STATUS %h after the core reset has error bits", data));
        end
      join
    end else if (kind == CORE) begin
      fork
        read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL in the first cycle after the core reset");
        begin
          axil_read(NODE_BYTES_ADDRESS, data, response, aborted);
          if (data !== 32'h0)
            report_error($sformatf("NODE_BYTES in the first cycle after the core reset is %h", data));
        end
      join
      wait_status(RUNNING | IDLE | ERRORS, IDLE, 20, "STATUS after the core reset");
      read_check(CODE_BYTES_ADDRESS, 32'h0, '1, OKAY, "CODE_BYTES after the core reset");
      read_check(CODE_PACKETS_ADDRESS, 32'h0, '1, OKAY, "CODE_PACKETS after the core reset");
      read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL after the core reset");
      read_check(SHIFTS_ADDRESS, shifts_value, '1, OKAY, "SHIFTS after the core reset");
      repeat (100) @(posedge clk);
      new_subtree_forbidden = 1'b0;
      enable_after_reset("re-enable");
    end else begin
      @(posedge axil_clk);
      fork
        write_check(SHIFTS_ADDRESS, shifts_value, 4'hF, OKAY, "SHIFTS in the first cycle after both resets");
        read_check(ID_ADDRESS, ID_VALUE, '1, OKAY, "ID in the first cycle after both resets");
      join
      read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL after both resets");
      enable_after_reset("re-enable after both resets");
    end

    wait_drained(reset_name(kind));
    check_counters(case_clean(), 3'b000, $sformatf("after the %s", reset_name(kind)));
  endtask

  // Accesses that need the core while it is in a long reset
  task automatic accesses_in_core_reset();
    logic [15:0] table_word = WEIGHT_ADDRESS;
    repeat (6) @(posedge clk);
    @(posedge axil_clk);
    progress("accesses during the core reset");
    read_check(STATUS_ADDRESS, 32'h0, '1, SLVERR, "STATUS during the core reset");
    read_check(NODE_BYTES_ADDRESS, 32'h0, '1, SLVERR, "NODE_BYTES during the core reset");
    read_check(CODE_BYTES_ADDRESS, 32'h0, '1, SLVERR, "CODE_BYTES during the core reset");
    read_check(CODE_PACKETS_ADDRESS, 32'h0, '1, SLVERR, "CODE_PACKETS during the core reset");
    write_check(STATUS_ADDRESS, ERRORS, 4'hF, SLVERR, "STATUS write during the core reset");
    write_check(CTRL_ADDRESS, 32'h1, 4'hF, SLVERR, "CTRL write during the core reset");
    write_check(table_word, table_data(table_word), 4'hF, SLVERR, "table write during the core reset");
    read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL during the core reset");
    read_check(ID_ADDRESS, ID_VALUE, '1, OKAY, "ID during the core reset");
    write_check(SHIFTS_ADDRESS, shifts_value, 4'hF, OKAY, "SHIFTS write during the core reset");
    read_check(SHIFTS_ADDRESS, shifts_value, '1, OKAY, "SHIFTS during the core reset");
    if (rst_n !== 1'b0)
      report_error("the accesses outlasted the core reset, so their responses prove nothing");
  endtask

  // AXI reset alone while subtrees stream: the subtree in flight finishes, then the core stops
  task automatic axil_reset_in_traffic(input int first, input int count, input bit between);
    int held;
    send(first, count);
    if (between) begin
      subtree_gap = 6000;
      wait (node_subtree < 0 && node_gap > 500 && expected_packets.size() == 0 && subtrees_started > 0);
    end else begin
      wait_mid_subtree(next_random(test_state) % 200);
    end
    @(posedge axil_clk);
    if (between)
      progress("AXI reset between subtrees");
    else
      progress("AXI reset in mid-subtree");
    axil_reset(AXIL_RESET_CYCLES);
    new_subtree_forbidden = 1'b1;

    // Access the registers in the first cycle after the reset
    @(posedge axil_clk);
    fork
      write_check(SHIFTS_ADDRESS, shifts_value, 4'hF, OKAY, "SHIFTS in the first cycle after the AXI reset");
      read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL in the first cycle after the AXI reset");
    join
    read_check(SHIFTS_ADDRESS, shifts_value, '1, OKAY, "SHIFTS after the AXI reset");

    // Let the subtree in flight finish and check that nothing new starts
    wait_status(RUNNING | IDLE, IDLE, 2000, "stop after the AXI reset");
    if (expected_packets.size() != 0)
      report_error($sformatf("the core stopped with %0d packets open", expected_packets.size()));
    held = node_subtree >= 0 ? node_subtree : node_queue.size() > 0 ? node_queue[0] : -1;
    if (held < 0)
      report_error("no subtree was left waiting at the input, so the stop was not tested");
    repeat (400) @(posedge clk);
    progress($sformatf("stopped after the AXI reset, subtree %0d held at the input", held));
    check_counters(case_clean(), 3'b000, "after the AXI reset");
    subtree_gap = 0;
    new_subtree_forbidden = 1'b0;
    enable_encoder("re-enable after the AXI reset");
    wait_drained("after the AXI reset");
  endtask

  // ---------------------------------------------------------------------------
  // Resets in each cycle of a table commit

  // Each step rewrites its own weight row with the data it already holds, so any
  // row that a reset corrupts stays corrupted until the final encode shows it.
  task automatic sweep_step(input int kind, input int step, input int offset, input bit partial);
    int          sram = step % 4;
    int          row = 32 + step;
    logic [15:0] target = WEIGHT_ADDRESS + 16'(64 * row + 16 * sram);
    logic [15:0] partial_row = WEIGHT_ADDRESS + 16'(64 * (row + 64) + 16 * sram);
    logic [15:0] address;
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    int          accepts;

    // Fill the staging register up to the access that the reset meets
    if (partial) begin
      write_words(target, 4, "row before a partial one");
      write_words(partial_row, 2, "partial row");
      address = partial_row + 16'd8;
    end else begin
      write_words(target, 3, "row under a reset");
      address = target + 16'd12;
    end
    accepts = write_accepts;

    fork
      begin
        axil_write(address, table_data(address), 4'hF, response, aborted);
        if (kind == CORE && aborted)
          report_error("a core reset abandoned an AXI write");
        if (!aborted && kind == CORE && response != OKAY && response != SLVERR)
          report_error($sformatf("table write under a core reset answered %b", response));
      end
      begin
        wait (write_accepts != accepts);
        if (kind == CORE) begin
          repeat (offset) @(posedge clk);
          fork
            core_reset(CORE_RESET_CYCLES);
            begin
              repeat (offset % 3) @(posedge clk);
              axil_read(CODE_PACKETS_ADDRESS, data, response, aborted);
            end
          join
          first_cycle_read(step);
        end else begin
          repeat (offset) @(posedge axil_clk);
          if (kind == AXIL)
            axil_reset(AXIL_RESET_CYCLES);
          else
            fork
              core_reset(CORE_RESET_CYCLES);
              axil_reset(AXIL_RESET_CYCLES);
            join
          @(posedge axil_clk);
          fork
            write_check(SHIFTS_ADDRESS, shifts_value, 4'hF, OKAY, "SHIFTS in the first cycle after a reset");
            first_cycle_read(step);
          join
        end
      end
    join
    wait_status(RUNNING | IDLE, IDLE, 20, "STATUS after a reset in a commit");
  endtask

  task automatic first_cycle_read(input int step);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    case (step % 4)
      0: read_check(ID_ADDRESS, ID_VALUE, '1, OKAY, "ID in the first cycle after a reset");
      1: read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL in the first cycle after a reset");
      2: begin
        axil_read(STATUS_ADDRESS, data, response, aborted);
        if (response == OKAY && (data & (RUNNING | ERRORS)) != 0)
          report_error($sformatf("STATUS %h in the first cycle after a reset", data));
      end
      default: begin
        axil_read(SHIFTS_ADDRESS, data, response, aborted);
        if (response !== OKAY || (data !== shifts_value && data !== 32'h0))
          report_error($sformatf("SHIFTS %h in the first cycle after a reset", data));
      end
    endcase
  endtask

  task automatic reset_sweep(input int kind, input int offsets);
    int step = 0;
    progress($sformatf("%s in each cycle of a table commit, %0d offsets", reset_name(kind), offsets));
    for (int offset = 0; offset < offsets; offset++) begin
      sweep_step(kind, step, offset, 1'b0);
      step++;
      sweep_step(kind, step, offset, 1'b1);
      step++;
    end
    progress($sformatf("%0d resets in commits done", step));
  endtask

  task automatic run_reset(input int kind);
    int next = 0;
    int count;
    bring_up("workload", 1'b0);
    enable_encoder("enable");

    // Reset in mid-traffic, then start again from a root
    if (kind == CORE) begin
      for (int variant = 0; variant < 3; variant++) begin
        count = subtrees_within(next, 140);
        mid_traffic_reset(CORE, next, count, variant);
        next += count;
      end
    end else if (kind == AXIL) begin
      count = subtrees_within(next, 140);
      axil_reset_in_traffic(next, count, 1'b0);
      next += count;
      count = subtrees_within(next, 60);
      axil_reset_in_traffic(next, count < 2 ? 2 : count, 1'b1);
      next += count < 2 ? 2 : count;
    end else begin
      count = subtrees_within(next, 140);
      mid_traffic_reset(BOTH, next, count, 0);
      next += count;
    end

    // Reset in each cycle of a commit, with the encoder stopped
    disable_encoder("disable before the commits");
    reset_sweep(kind, kind == CORE ? 14 : 8);

    // Encode again: every table must be intact
    write_check(SHIFTS_ADDRESS, shifts_value, 4'hF, OKAY, "SHIFTS before the final encode");
    enable_encoder("enable for the final encode");
    count = subtrees_within(next, 90);
    encode(next, count, "final encode after the resets");
    check_counters(case_clean(), 3'b000, "final");
    disable_encoder("disable");
  endtask

  // ---------------------------------------------------------------------------
  // Error bits

  task automatic run_errors();
    logic [2:0] sticky;
    bring_up("errors", 1'b0);
    if (case_errors == 3'b000)
      report_error("the errors case expects no error bit");
    enable_encoder("enable");
    progress_every = (subtree_count + 3) / 4;
    encode(0, subtree_count, "errors case");
    check_counters(1'b1, case_errors, "errors case");

    // Check writes that must not clear anything
    progress("W1C checks");
    write_check(STATUS_ADDRESS, ERRORS, 4'b1101, OKAY, "STATUS write without byte 1");
    read_check(STATUS_ADDRESS, {21'h0, case_errors, 8'h0}, ERRORS, OKAY, "STATUS after a write without byte 1");
    write_check(STATUS_ADDRESS, 32'hFFFF_F8FF, 4'hF, OKAY, "STATUS write of zeros to the error bits");
    read_check(STATUS_ADDRESS, {21'h0, case_errors, 8'h0}, ERRORS, OKAY,
               "STATUS after a write of zeros to the error bits");

    // Check that an AXI reset alone keeps the error bits and counters
    @(posedge axil_clk);
    axil_reset(AXIL_RESET_CYCLES);
    @(posedge axil_clk);
    fork
      write_check(SHIFTS_ADDRESS, shifts_value, 4'hF, OKAY, "SHIFTS in the first cycle after the AXI reset");
      read_check(STATUS_ADDRESS, {21'h0, case_errors, 8'h0}, ERRORS, OKAY, "STATUS in the first cycle after the AXI reset");
    join
    check_counters(1'b1, case_errors, "after the AXI reset");

    // Clear the error bits one at a time
    sticky = case_errors;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (sticky[bit_index]) begin
        write_check(STATUS_ADDRESS, 32'h100 << bit_index, 4'hF, OKAY, "W1C of one error bit");
        sticky[bit_index] = 1'b0;
        read_check(STATUS_ADDRESS, {21'h0, sticky, 8'h0}, ERRORS, OKAY, $sformatf("STATUS after clearing bit %0d", 8 + bit_index));
      end
    end

    // Set them again, clear all at once, set again and clear with a core reset
    enable_encoder("enable again");
    encode(0, subtree_count, "errors case again");
    check_counters(1'b1, case_errors, "errors case again");
    write_check(STATUS_ADDRESS, ERRORS, 4'hF, OKAY, "W1C of all error bits");
    read_check(STATUS_ADDRESS, 32'h0, ERRORS, OKAY, "STATUS after clearing all error bits");
    encode(0, subtree_count, "errors case a third time");
    read_check(STATUS_ADDRESS, {21'h0, case_errors, 8'h0}, ERRORS, OKAY, "STATUS after the third pass");
    @(posedge clk);
    core_reset(CORE_RESET_CYCLES);
    wait_status(RUNNING | IDLE | ERRORS, IDLE, 20, "STATUS after the core reset");
    read_check(CTRL_ADDRESS, 32'h0, '1, OKAY, "CTRL after the core reset");
    check_counters(1'b1, 3'b000, "after the core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Writes while the encoder runs

  task automatic run_busy_writes();
    logic [15:0] staged = WEIGHT_ADDRESS;
    logic [15:0] refused [6] = '{16'h2000, 16'h201C, 16'h8000, 16'h9000, WEIGHT_ADDRESS + 16'd4, WEIGHT_ADDRESS + 16'd12};
    logic [31:0] other;
    int count;
    int next;
    int held;
    int held_start;
    int started;
    bring_up("workload", 1'b0);
    other = (shifts_value ^ 32'h0003_0302) & SHIFTS_MASK;

    // Stage three words of weight row 0 while stopped
    write_words(staged, 3, "staged words");

    // Hold a subtree open with a gap in the node stream: the core is not idle
    held = subtree_count - 1;
    while (held > 0 && node_length(held) < 12)
      held--;
    held_start = node_start(held);
    enable_encoder("enable");
    send(held, 1);
    wait (node_opened && node_next - held_start >= 8);
    source_hold = 1'b1;
    progress($sformatf("subtree %0d held open by a gap in the node stream", held));
    repeat (4000) @(posedge clk);
    read_check(STATUS_ADDRESS, RUNNING, RUNNING | IDLE, OKAY, "STATUS with a subtree held open");
    write_check(CTRL_ADDRESS, 32'h0, 4'hF, OKAY, "disable with a subtree held open");
    repeat (400) @(posedge clk);
    read_check(STATUS_ADDRESS, RUNNING, RUNNING | IDLE, OKAY, "STATUS while stopping with a subtree held open");
    write_check(staged + 16'd8, 32'hA5A5_A5A5, 4'hF, SLVERR, "table write with a subtree held open");
    source_hold = 1'b0;
    wait_drained("subtree held open");
    wait_status(RUNNING | IDLE, IDLE, 400, "stop after the held subtree");

    // Refuse table writes while running and keep SHIFTS until the next start
    enable_encoder("enable");
    count = subtrees_within(0, 120);
    started = subtrees_started;
    send(0, count);
    wait_mid_subtree(50);
    progress("table and SHIFTS writes while running");
    foreach (refused[index])
      write_check(refused[index], ~table_data(refused[index]), 4'hF, SLVERR, "table write while running");
    write_check(SHIFTS_ADDRESS, other, 4'hF, OKAY, "SHIFTS write while running");
    read_check(SHIFTS_ADDRESS, other, '1, OKAY, "SHIFTS after a write while running");

    // Write ENABLE 0 and then 1 with the last subtree in flight, and refuse a table write between
    wait (subtrees_started == started + count);
    write_check(CTRL_ADDRESS, 32'h0, 4'hF, OKAY, "disable in mid-subtree");
    read_check(STATUS_ADDRESS, RUNNING, RUNNING | IDLE, OKAY, "STATUS while stopping");
    write_check(WEIGHT_ADDRESS + 16'd4, 32'h5A5A_5A5A, 4'hF, SLVERR, "table write while stopping");
    write_check(CTRL_ADDRESS, 32'h1, 4'hF, OKAY, "enable while stopping");

    // The core must stop in full, then start with the new SHIFTS, so the next code changes
    next = count;
    expect_differs[next] = 1'b1;
    encode(next, 1, "subtree after the restart with new SHIFTS");
    if (first_accept_cycle[next] <= close_cycle[count - 1])
      report_error("a new subtree was accepted before the stopping core had sent its last packet");
    disable_encoder("disable");
    check_counters(case_clean(), 3'b000, "running with refused writes");

    // Commit the staged row: the refused writes must not have touched the staging register
    write_check(staged + 16'd12, table_data(staged + 16'd12), 4'hF, OKAY, "last word of the staged row");

    // Start with the case SHIFTS again: the code must match
    write_check(SHIFTS_ADDRESS, shifts_value, 4'hF, OKAY, "SHIFTS restored");
    enable_encoder("enable with the case SHIFTS");
    count = subtrees_within(next + 1, 120);
    encode(next + 1, count, "after the refused writes");
    check_counters(case_clean(), 3'b000, "busy writes");
    disable_encoder("disable");
  endtask

  // ---------------------------------------------------------------------------
  // Whole cases and the node stream

  task automatic run_case(input string name, input int mode);
    bring_up(name, 1'b0);
    tready_mode = mode;
    enable_encoder("enable");
    progress_every = (subtree_count + 3) / 4;
    encode(0, subtree_count, name);
    check_counters(1'b1, case_errors, name);
    if (tally_node_bytes != node_count || tally_code_bytes != code_count || tally_packets != subtree_count)
      report_error("the tallies disagree with expect.memh");
    disable_encoder("disable");
  endtask

  // Load each case over the last one's tables, clearing the error bits between
  task automatic run_corner_cases();
    string names [7] = '{"saturate", "bias", "flat", "carry", "early", "excess", "long_level"};
    foreach (names[index]) begin
      if (index == 0) begin
        bring_up(names[index], 1'b0);
        watchdog_cycles = 2_000_000;
      end else begin
        load_case(names[index]);
        load_tables(1'b0);
      end
      enable_encoder("enable");
      progress_every = (subtree_count + 3) / 4;
      encode(0, subtree_count, names[index]);
      check_counters(1'b1, case_errors, names[index]);
      disable_encoder("disable");
      write_check(STATUS_ADDRESS, ERRORS, 4'hF, OKAY, "W1C of all error bits");
    end
  endtask

  task automatic run_node_stream();
    int count;
    bring_up("workload", 1'b0);
    sparse_stream = 1'b1;
    enable_encoder("enable");
    count = subtrees_within(0, 300);
    progress_every = (count + 3) / 4;
    encode(0, count, "random TKEEP, null beats and gaps");
    check_counters(case_clean(), 3'b000, "node stream");
    disable_encoder("disable");
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 64;
    case (lanes)
      64: symbol_cycles = CYCLES_PER_SYMBOL_LIMIT;
      32: symbol_cycles = CYCLES_PER_SYMBOL_32_LANES;
      16: symbol_cycles = CYCLES_PER_SYMBOL_16_LANES;
      default: abort_run($sformatf("no figure for an array of %0d lanes", lanes));
    endcase
    stream_state = seeded(32'h0000_0001);
    sink_state = seeded(32'h0000_0002);
    ready_state = seeded(32'h0000_0003);
    axil_state = seeded(32'h0000_0004);
    test_state = seeded(32'h0000_0005);
    #0;
    progress($sformatf("test %s, seed %0d, clk period %0.3f ns, %0d lanes at %0d cycles a symbol", test, seed, period_ns,
                       lanes, symbol_cycles));

    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "axil_random": run_axil_random();
      "latency": run_latency();
      "core_reset": run_reset(CORE);
      "axil_reset": run_reset(AXIL);
      "both_resets": run_reset(BOTH);
      "errors": run_errors();
      "busy_writes": run_busy_writes();
      "allsyms": run_case("allsyms", TREADY_RANDOM);
      "node_stream": run_node_stream();
      "corner_cases": run_corner_cases();
      default: abort_run({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
