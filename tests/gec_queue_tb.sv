// Latency after idle gaps

`timescale 1ns/1ps

module gec_queue_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int GAPS = 24;
  localparam int PACKET_LIMIT = 2000;
  localparam int MAX_EDGES = 40000;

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
    .m_axis_code_tready (1'b1),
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

  // Edges of the last accepted beat and of each code beat
  int edge_number = 0;
  int accepted_edge = 0;
  int beats = 0;
  int beat_edge [8];
  int packets_done = 0;
  int errors = 0;

  always @(posedge clk) begin
    edge_number++;
    if (rst_n) begin
      if (node_valid && node_ready) begin
        accepted_edge = edge_number;
        beats = 0;
      end
      if (code_valid) begin
        if (beats < 8) begin
          beat_edge[beats] = edge_number - accepted_edge;
        end
        beats++;
        if (code_last) begin
          packets_done++;
        end
      end
    end
  end

  task automatic fail(string message);
    errors++;
    $display("queue: FAIL at edge %0d: %s", edge_number, message);
    $display("BENCH FAIL");
    $error("queue: %s", message);
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (edge_number >= MAX_EDGES);
    fail($sformatf("watchdog: no end after %0d edges", MAX_EDGES));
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
      end
    end
    if (response != 2'b00) begin
      fail($sformatf("%s: response %b", what, response));
    end
  endtask

  // Send a one-byte subtree and wait for its packet
  task automatic send_root(input int gap);
    int waited = 0;
    int packets = packets_done;

    repeat (gap) @(negedge clk);
    node_data = 32'h0;
    node_keep = 4'h1;
    node_last = 1'b1;
    node_valid = 1'b1;
    while (!node_ready) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("gap %0d: beat not accepted", gap));
      end
    end
    @(negedge clk);
    node_valid = 1'b0;
    while (packets_done == packets) begin
      @(negedge clk);
      waited++;
      if (waited > PACKET_LIMIT) begin
        fail($sformatf("gap %0d: no packet after %0d cycles", gap, PACKET_LIMIT));
      end
    end
  endtask

  initial begin
    int first_edge;
    int last_edge;
    int shape [8];
    int shape_beats;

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
    $display("queue: resets released at edge %0d", edge_number);
    axil_write(16'h0004, 32'h1, "ENABLE");

    // The first packet after the start sets the timing that every later one must repeat
    send_root(20);
    shape_beats = beats;
    shape = beat_edge;
    $display("queue: one-byte subtree from idle, %0d code beats, TLAST %0d edges after the beat", beats,
             beat_edge[beats - 1]);

    // An idle block holds no state that counts, so the gap must not move any beat
    for (int gap = 0; gap < GAPS; gap++) begin
      send_root(gap);
      if (beats != shape_beats) begin
        fail($sformatf("gap %0d: %0d code beats, expected %0d", gap, beats, shape_beats));
      end
      for (int beat = 0; beat < beats && beat < 8; beat++) begin
        if (beat_edge[beat] != shape[beat]) begin
          fail($sformatf("gap %0d: code beat %0d came %0d edges after the node beat, expected %0d", gap, beat,
                         beat_edge[beat], shape[beat]));
        end
      end
      $display("queue: gap %0d, TLAST %0d edges after the beat, pass", gap, beat_edge[beats - 1]);
    end

    $display("queue: %0d gaps checked", GAPS);
    $display("BENCH PASS");
    $finish;
  end

endmodule
