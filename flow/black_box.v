// gec as a black box

module gec_black_box (
    clk, axil_clk, rst_n,
    s_axis_node_tdata, s_axis_node_tkeep, s_axis_node_tlast, s_axis_node_tvalid, s_axis_node_tready,
    m_axis_code_tdata, m_axis_code_tkeep, m_axis_code_tlast, m_axis_code_tvalid, m_axis_code_tready,
    s_axil_aresetn, s_axil_awaddr, s_axil_awvalid, s_axil_awready, s_axil_wdata, s_axil_wstrb,
    s_axil_wvalid, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_bready, s_axil_araddr,
    s_axil_arvalid, s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid, s_axil_rready,
    scan_en, scan_in, scan_out
);

input clk;
input axil_clk;
input rst_n;

input [31:0] s_axis_node_tdata;
input [3:0] s_axis_node_tkeep;
input s_axis_node_tlast;
input s_axis_node_tvalid;
output s_axis_node_tready;

output [63:0] m_axis_code_tdata;
output [7:0] m_axis_code_tkeep;
output m_axis_code_tlast;
output m_axis_code_tvalid;
input m_axis_code_tready;

input s_axil_aresetn;
input [15:0] s_axil_awaddr;
input s_axil_awvalid;
output s_axil_awready;
input [31:0] s_axil_wdata;
input [3:0] s_axil_wstrb;
input s_axil_wvalid;
output s_axil_wready;
output [1:0] s_axil_bresp;
output s_axil_bvalid;
input s_axil_bready;
input [15:0] s_axil_araddr;
input s_axil_arvalid;
output s_axil_arready;
output [31:0] s_axil_rdata;
output [1:0] s_axil_rresp;
output s_axil_rvalid;
input s_axil_rready;

input scan_en;
input [15:0] scan_in;
output [15:0] scan_out;

gec u_gec (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(rst_n),
    .s_axis_node_tdata(s_axis_node_tdata),
    .s_axis_node_tkeep(s_axis_node_tkeep),
    .s_axis_node_tlast(s_axis_node_tlast),
    .s_axis_node_tvalid(s_axis_node_tvalid),
    .s_axis_node_tready(s_axis_node_tready),
    .m_axis_code_tdata(m_axis_code_tdata),
    .m_axis_code_tkeep(m_axis_code_tkeep),
    .m_axis_code_tlast(m_axis_code_tlast),
    .m_axis_code_tvalid(m_axis_code_tvalid),
    .m_axis_code_tready(m_axis_code_tready),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
);

endmodule
