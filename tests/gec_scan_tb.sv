// Scan shift test

`timescale 1ns/1ps

module gec_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 256;
  localparam real HALF_PERIOD = 5.0;

  // Both clocks at the shift rate of 100 MHz, rising together
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) axil_clk = ~axil_clk;

  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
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

  // Functional inputs rest; scan_en stays high throughout
  gec dut (
    .clk                (clk),
    .axil_clk           (axil_clk),
    .rst_n              (1'b1),
    .s_axis_node_tdata  (32'h0),
    .s_axis_node_tkeep  (4'h0),
    .s_axis_node_tlast  (1'b0),
    .s_axis_node_tvalid (1'b0),
    .s_axis_node_tready (s_axis_node_tready),
    .m_axis_code_tdata  (m_axis_code_tdata),
    .m_axis_code_tkeep  (m_axis_code_tkeep),
    .m_axis_code_tlast  (m_axis_code_tlast),
    .m_axis_code_tvalid (m_axis_code_tvalid),
    .m_axis_code_tready (1'b0),
    .s_axil_aresetn     (1'b1),
    .s_axil_awaddr      (16'h0),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (32'h0),
    .s_axil_wstrb       (4'h0),
    .s_axil_wvalid      (1'b0),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (1'b0),
    .s_axil_araddr      (16'h0),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (1'b0),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  int length [CHAINS];
  string clock_name [CHAINS];
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // Read the chain report: "chain INDEX CLOCK LENGTH FIRST LAST"
  task automatic read_chains(string path);
    int file;
    int index;
    int count;
    int flops;
    int seen [CHAINS];
    string line;
    string clock;
    string first;
    string last;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open the chain report %s", path);
    end
    while ($fgets(line, file)) begin
      if (line.len() <= 1) begin
        continue;
      end
      count = $sscanf(line, "chain %d %s %d %s %s", index, clock, flops, first, last);
      if (count != 5 || index < 0 || index >= CHAINS || flops < 1 || flops > MAX_LENGTH || seen[index]) begin
        $fatal(1, "scan: cannot read the chain report line: %s", line);
      end
      seen[index] = 1;
      length[index] = flops;
      clock_name[index] = clock;
    end
    $fclose(file);
    foreach (seen[chain]) begin
      if (!seen[chain]) begin
        $fatal(1, "scan: chain %0d is missing from %s", chain, path);
      end
    end
  endtask

  initial begin
    string report;
    int expected_flops;
    int total;
    int longest;
    int cycles;
    int passed;
    int failed;
    bit expected;

    if (!$value$plusargs("chains=%s", report)) begin
      $fatal(1, "scan: give +chains=REPORT");
    end
    read_chains(report);

    // Hold the report against the number of scan flops in the netlist
    total = 0;
    longest = 0;
    foreach (length[chain]) begin
      total += length[chain];
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (!$value$plusargs("flops=%d", expected_flops)) begin
      $fatal(1, "scan: give +flops=COUNT");
    end
    if (total != expected_flops) begin
      $fatal(1, "scan: the report chains %0d flops, the netlist has %0d", total, expected_flops);
    end
    $display("scan: %0d flops in %0d chains, longest %0d", total, CHAINS, longest);

    // Draw a pattern for each chain that fills it and then runs past its end
    cycles = longest + EXTRA_BITS;
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      for (int position = 0; position < cycles; position++) begin
        pattern[chain][position] = $urandom;
      end
    end

    // Shift: drive scan_in and sample scan_out midway between rising edges
    // Every SDFH stage inverts, so a bit leaves a chain of odd length inverted.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      foreach (length[chain]) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan: chain %0d bit %0d reads %b at scan_out, %b expected",
                       chain, cycle - length[chain], scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 256 == 255) begin
        $display("scan: %0d of %0d shift cycles", cycle + 1, cycles);
      end
    end

    // Report each chain
    passed = 0;
    failed = 0;
    foreach (length[chain]) begin
      if (mismatches[chain] == 0 && checked[chain] >= EXTRA_BITS) begin
        passed++;
        $display("scan: chain %0d on %s, %0d flops, %0d bits through, pass",
                 chain, clock_name[chain], length[chain], checked[chain]);
      end else begin
        failed++;
        $display("scan: chain %0d on %s, %0d flops, %0d bits through, %0d wrong, FAIL",
                 chain, clock_name[chain], length[chain], checked[chain], mismatches[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
