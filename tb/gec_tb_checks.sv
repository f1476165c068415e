// gec port protocol checks

module gec_tb_checks (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        s_axil_aresetn,
  input  logic        s_axis_node_tvalid,
  input  logic        s_axis_node_tready,
  input  logic [63:0] m_axis_code_tdata,
  input  logic [7:0]  m_axis_code_tkeep,
  input  logic        m_axis_code_tlast,
  input  logic        m_axis_code_tvalid,
  input  logic        m_axis_code_tready,
  input  logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  input  logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  input  logic [1:0]  s_axil_bresp,
  input  logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  input  logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output int          violations
);

  // The reset pipeline is two registers deep and the port registers add one,
  // so a port must be quiet from the fourth edge that samples its reset low.
  localparam int QUIET_AFTER = 4;
  localparam int REPORT_LIMIT = 20;

  int core_low_edges = 0;
  int core_high_edges = 0;
  int axil_low_edges = 0;
  int axil_high_edges = 0;
  bit core_armed = 1'b0;
  bit axil_armed = 1'b0;

  initial violations = 0;

  function automatic void violation(input string message);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("ERROR %0t ps: port check: %s", $time, message);
    if (violations == REPORT_LIMIT)
      $display("ERROR port check: further violations are counted but not printed");
  endfunction

  function automatic bit keep_contiguous(input logic [7:0] keep);
    return keep != 8'h00 && ((keep & (keep + 8'h01)) == 8'h00);
  endfunction

  // Track the core reset
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      core_low_edges = 0;
      if (core_high_edges < 1000)
        core_high_edges++;
    end else begin
      core_high_edges = 0;
      if (core_low_edges < 1000)
        core_low_edges++;
    end
    if (core_low_edges >= QUIET_AFTER)
      core_armed = 1'b1;
  end

  // Track the AXI reset
  always @(posedge axil_clk) begin
    if (s_axil_aresetn === 1'b1) begin
      axil_low_edges = 0;
      if (axil_high_edges < 1000)
        axil_high_edges++;
    end else begin
      axil_high_edges = 0;
      if (axil_low_edges < 1000)
        axil_low_edges++;
    end
    if (axil_low_edges >= QUIET_AFTER)
      axil_armed = 1'b1;
  end

  // Code stream
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic        held_last;
  bit          code_held = 1'b0;

  always @(posedge clk) begin
    if (core_armed && core_high_edges > QUIET_AFTER) begin

      // Check control outputs for unknown values
      if ($isunknown(m_axis_code_tvalid) || $isunknown(s_axis_node_tready))
        violation("m_axis_code_tvalid or s_axis_node_tready is unknown after reset");
      if (m_axis_code_tvalid === 1'b1 && ($isunknown(m_axis_code_tkeep) || $isunknown(m_axis_code_tlast)))
        violation("m_axis_code_tkeep or tlast is unknown on a valid beat");

      // Check that a stalled beat is held
      if (code_held) begin
        if (m_axis_code_tvalid !== 1'b1)
          violation("m_axis_code_tvalid fell before the beat was accepted");
        else if (m_axis_code_tdata !== held_data || m_axis_code_tkeep !== held_keep || m_axis_code_tlast !== held_last)
          violation($sformatf("m_axis_code beat changed while stalled: %h/%h/%b became %h/%h/%b",
                              held_data, held_keep, held_last, m_axis_code_tdata, m_axis_code_tkeep, m_axis_code_tlast));
      end

      // Check the keep pattern
      if (m_axis_code_tvalid === 1'b1) begin
        if (!keep_contiguous(m_axis_code_tkeep))
          violation($sformatf("m_axis_code_tkeep %b is not contiguous from byte 0", m_axis_code_tkeep));
        else if (m_axis_code_tlast !== 1'b1 && m_axis_code_tkeep !== 8'hFF)
          violation($sformatf("m_axis_code_tkeep %b on a beat without TLAST", m_axis_code_tkeep));
      end
    end

    // Check that the ports are quiet in reset
    if (core_low_edges >= QUIET_AFTER) begin
      if (m_axis_code_tvalid !== 1'b0)
        violation("m_axis_code_tvalid is not low during the core reset");
      if (s_axis_node_tready !== 1'b0)
        violation("s_axis_node_tready is not low during the core reset");
    end

    code_held = m_axis_code_tvalid === 1'b1 && m_axis_code_tready !== 1'b1 && rst_n === 1'b1;
    held_data = m_axis_code_tdata;
    held_keep = m_axis_code_tkeep;
    held_last = m_axis_code_tlast;
  end

  // AXI4-Lite handshakes
  int aw_open = 0;
  int w_open = 0;
  int ar_open = 0;
  logic [1:0]  held_bresp;
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;
  bit          b_held = 1'b0;
  bit          r_held = 1'b0;
  logic [2:0]  offered_at_reset_end = 3'b000;

  always @(posedge axil_clk) begin
    if (s_axil_aresetn !== 1'b1) begin
      aw_open = 0;
      w_open = 0;
      ar_open = 0;
    end else begin

      // Check that a ready stays low until the response of its request
      if (aw_open > 0 && s_axil_awready !== 1'b0)
        violation("AWREADY rose before the B handshake of the accepted write");
      if (w_open > 0 && s_axil_wready !== 1'b0)
        violation("WREADY rose before the B handshake of the accepted write");
      if (ar_open > 0 && s_axil_arready !== 1'b0)
        violation("ARREADY rose before the R handshake of the accepted read");

      // Check the first handshakes after an AXI reset (f1 is the first edge sampled high)
      if (axil_high_edges <= 3 && ((s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
          || (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) || (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1)))
        violation("a handshake completed before the fourth edge after the AXI reset");
      if (axil_high_edges == 2)
        offered_at_reset_end = {s_axil_awvalid === 1'b1, s_axil_wvalid === 1'b1, s_axil_arvalid === 1'b1};
      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
        offered_at_reset_end[2] = 1'b0;
      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)
        offered_at_reset_end[1] = 1'b0;
      if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1)
        offered_at_reset_end[0] = 1'b0;
      if (axil_high_edges == 5 && offered_at_reset_end != 3'b000) begin
        violation($sformatf("an access offered at the end of the AXI reset was not accepted by the fifth edge (AW, W, AR %b)",
                            offered_at_reset_end));
        offered_at_reset_end = 3'b000;
      end

      // Check that a response follows its request
      if (s_axil_bvalid === 1'b1 && (aw_open == 0 || w_open == 0))
        violation("BVALID without an accepted address and data");
      if (s_axil_rvalid === 1'b1 && ar_open == 0)
        violation("RVALID without an accepted read address");
      if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) begin
        aw_open--;
        w_open--;
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1)
        ar_open--;
      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
        aw_open++;
      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)
        w_open++;
      if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1)
        ar_open++;
      if (aw_open > 1 || w_open > 1 || ar_open > 1)
        violation("the slave accepted a second request before answering the first");
    end

    if (s_axil_aresetn === 1'b1 && axil_armed && axil_high_edges > QUIET_AFTER) begin

      // Check control outputs for unknown values
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
        violation("an AXI4-Lite ready or valid output is unknown after reset");
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
        violation("s_axil_bresp is unknown while BVALID is high");
      if (s_axil_rvalid === 1'b1 && ($isunknown(s_axil_rresp) || $isunknown(s_axil_rdata)))
        violation("s_axil_rresp or rdata is unknown while RVALID is high");

      // Check that responses are held
      if (b_held && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_bresp))
        violation("the B response changed or fell before BREADY");
      if (r_held && (s_axil_rvalid !== 1'b1 || s_axil_rresp !== held_rresp || s_axil_rdata !== held_rdata))
        violation("the R response changed or fell before RREADY");

      // Check response codes
      if (s_axil_bvalid === 1'b1 && s_axil_bresp !== 2'b00 && s_axil_bresp !== 2'b10)
        violation($sformatf("s_axil_bresp %b is neither OKAY nor SLVERR", s_axil_bresp));
      if (s_axil_rvalid === 1'b1 && s_axil_rresp !== 2'b00 && s_axil_rresp !== 2'b10)
        violation($sformatf("s_axil_rresp %b is neither OKAY nor SLVERR", s_axil_rresp));
    end

    // Check that the ports are quiet in reset
    if (axil_low_edges >= QUIET_AFTER) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b00000)
        violation("an AXI4-Lite ready or valid output is not low during the AXI reset");
    end

    b_held = s_axil_bvalid === 1'b1 && s_axil_bready !== 1'b1 && s_axil_aresetn === 1'b1;
    r_held = s_axil_rvalid === 1'b1 && s_axil_rready !== 1'b1 && s_axil_aresetn === 1'b1;
    held_bresp = s_axil_bresp;
    held_rdata = s_axil_rdata;
    held_rresp = s_axil_rresp;
  end

endmodule
