`timescale 1ns/1ps

module lzd_top_scan_tb;

  import lzd_pkg::*;

  logic                   shift_clk;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  lzd_scan_checker #(
    .LEVEL("lzd_top"),
    .CHAINS(SCAN_CHAINS),
    .SCAN_FLOPS(lzd_scan_netlist_pkg::SCAN_FLOPS)
  ) u_checker (
    .shift_clk(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both domains shift on the one clock, with the resets bypassed and released
  lzd_top u_top (
    .core_clk(shift_clk),
    .core_rst_n(1'b1),
    .cfg_clk(shift_clk),
    .cfg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'h0000),
    .reg_wdata(32'h0000_0000),
    .reg_ack(),
    .reg_rdata(),
    .irq(),
    .m_axi_arid(),
    .m_axi_araddr(),
    .m_axi_arlen(),
    .m_axi_arsize(),
    .m_axi_arburst(),
    .m_axi_arlock(),
    .m_axi_arcache(),
    .m_axi_arprot(),
    .m_axi_arqos(),
    .m_axi_arvalid(),
    .m_axi_arready(1'b0),
    .m_axi_rid(5'd0),
    .m_axi_rdata(256'd0),
    .m_axi_rresp(2'd0),
    .m_axi_rlast(1'b0),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(),
    .m_axi_awid(),
    .m_axi_awaddr(),
    .m_axi_awlen(),
    .m_axi_awsize(),
    .m_axi_awburst(),
    .m_axi_awlock(),
    .m_axi_awcache(),
    .m_axi_awprot(),
    .m_axi_awqos(),
    .m_axi_awvalid(),
    .m_axi_awready(1'b0),
    .m_axi_wdata(),
    .m_axi_wstrb(),
    .m_axi_wlast(),
    .m_axi_wvalid(),
    .m_axi_wready(1'b0),
    .m_axi_bid(2'd0),
    .m_axi_bresp(2'd0),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
