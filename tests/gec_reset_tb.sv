// Reset from an unknown state

`timescale 1ns/1ps

module gec_reset_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 100;
  localparam real HALF_PERIOD = 0.3635;

  // axil_clk is clk divided by two, rising with every other clk edge
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  initial begin
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  logic        rst_n = 1'b0;
  logic        s_axil_aresetn = 1'b0;
  wire  [63:0] m_axis_code_tdata;
  wire  [7:0]  m_axis_code_tkeep;
  wire         m_axis_code_tlast;
  wire         m_axis_code_tvalid;
  wire         s_axis_node_tready;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire  [15:0] scan_out;

  // Inputs idle, sinks ready, scan off
  gec dut (
    .clk                (clk),
    .axil_clk           (axil_clk),
    .rst_n              (rst_n),
    .s_axis_node_tdata  (32'h0),
    .s_axis_node_tkeep  (4'h0),
    .s_axis_node_tlast  (1'b0),
    .s_axis_node_tvalid (1'b0),
    .s_axis_node_tready (s_axis_node_tready),
    .m_axis_code_tdata  (m_axis_code_tdata),
    .m_axis_code_tkeep  (m_axis_code_tkeep),
    .m_axis_code_tlast  (m_axis_code_tlast),
    .m_axis_code_tvalid (m_axis_code_tvalid),
    .m_axis_code_tready (1'b1),
    .s_axil_aresetn     (s_axil_aresetn),
    .s_axil_awaddr      (16'h0),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (32'h0),
    .s_axil_wstrb       (4'h0),
    .s_axil_wvalid      (1'b0),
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

  // Control outputs, data buses and scan_out aside
  // scan_out shows the last flop of each chain, which in functional mode is
  // often a datapath register with no reset, so it is left out.
  localparam int PORTS = 11;
  string port_name [PORTS] = '{
    "s_axis_node_tready", "m_axis_code_tkeep", "m_axis_code_tlast", "m_axis_code_tvalid",
    "s_axil_awready", "s_axil_wready", "s_axil_bresp", "s_axil_bvalid",
    "s_axil_arready", "s_axil_rresp", "s_axil_rvalid"
  };
  logic [7:0] port_value [PORTS];
  always_comb begin
    port_value[0] = {7'h0, s_axis_node_tready};
    port_value[1] = m_axis_code_tkeep;
    port_value[2] = {7'h0, m_axis_code_tlast};
    port_value[3] = {7'h0, m_axis_code_tvalid};
    port_value[4] = {7'h0, s_axil_awready};
    port_value[5] = {7'h0, s_axil_wready};
    port_value[6] = {6'h0, s_axil_bresp};
    port_value[7] = {7'h0, s_axil_bvalid};
    port_value[8] = {7'h0, s_axil_arready};
    port_value[9] = {6'h0, s_axil_rresp};
    port_value[10] = {7'h0, s_axil_rvalid};
  end

  int unknown_cycles [PORTS];
  int first_unknown [PORTS];

  initial begin
    int passed;
    int failed;
    int unknown_at_start;

    // Make sure that the run starts from X, or the check proves nothing
    #(HALF_PERIOD / 2);
    unknown_at_start = 0;
    for (int port = 0; port < PORTS; port++) begin
      unknown_at_start += $isunknown(port_value[port]);
    end
    $display("reset: %0d of %0d control outputs unknown at power-up", unknown_at_start, PORTS);
    if (unknown_at_start == 0) begin
      $fatal(1, "reset: the run did not start from an unknown state");
    end

    // Hold both resets for their minimum lengths from power-up
    $display("reset: rst_n low for %0d clk cycles, s_axil_aresetn low for %0d axil_clk cycles",
             CORE_RESET_CYCLES, AXIL_RESET_CYCLES);
    fork
      begin
        repeat (AXIL_RESET_CYCLES) @(posedge axil_clk);
        @(negedge clk);
        s_axil_aresetn = 1'b1;
        $display("reset: s_axil_aresetn released at %0.3f ns", $realtime);
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("reset: rst_n released at %0.3f ns", $realtime);
      end
    join

    // Sample the control outputs midway through each clk cycle
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      for (int port = 0; port < PORTS; port++) begin
        if ($isunknown(port_value[port])) begin
          if (unknown_cycles[port] == 0) begin
            first_unknown[port] = cycle;
          end
          unknown_cycles[port]++;
        end
      end
      @(negedge clk);
    end

    // Report each port
    passed = 0;
    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (unknown_cycles[port] == 0) begin
        passed++;
        $display("reset: %s known in all %0d cycles, pass", port_name[port], CHECK_CYCLES);
      end else begin
        failed++;
        $display("reset: %s unknown in %0d of %0d cycles, from cycle %0d after the reset, FAIL",
                 port_name[port], unknown_cycles[port], CHECK_CYCLES, first_unknown[port]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reset: %0d control outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
