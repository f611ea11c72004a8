`timescale 1ns/1ps

module lzd_reset_xcheck_tb;

  import lzd_pkg::*;

  localparam real CFG_HALF_NS = 2.0;
  localparam real RESET_NS = 32.0;
  localparam int IDLE_CYCLES = 200;
  localparam int PORTS = 64;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // core_clk at the build's period, which the Makefile passes (+core_period_ps=833.3)
  real core_period_ps;
  initial begin
    if (!$value$plusargs("core_period_ps=%f", core_period_ps) || core_period_ps <= 0.0) begin
      $display("BENCH FAIL no core_clk period (+core_period_ps)");
      $fatal(1, "no core_clk period");
    end
    $display("core_clk period %0.1f ps", core_period_ps);
    forever #(core_period_ps / 2000.0) core_clk = ~core_clk;
  end

  // cfg edges kept off the reset release
  initial begin
    #(0.25);
    forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
  end

  // top ports
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   irq;
  logic [4:0]             arid;
  logic [39:0]            araddr;
  logic [7:0]             arlen;
  logic [2:0]             arsize;
  logic [1:0]             arburst;
  logic                   arlock;
  logic [3:0]             arcache;
  logic [2:0]             arprot;
  logic [3:0]             arqos;
  logic                   arvalid;
  logic                   rready;
  logic [1:0]             awid;
  logic [39:0]            awaddr;
  logic [7:0]             awlen;
  logic [2:0]             awsize;
  logic [1:0]             awburst;
  logic                   awlock;
  logic [3:0]             awcache;
  logic [2:0]             awprot;
  logic [3:0]             awqos;
  logic                   awvalid;
  logic [255:0]           wdata;
  logic [31:0]            wstrb;
  logic                   wlast;
  logic                   wvalid;
  logic                   bready;
  logic [SCAN_CHAINS-1:0] top_scan_out;

  lzd_top u_top (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'h0000),
    .reg_wdata(32'h0000_0000),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq(irq),
    .m_axi_arid(arid),
    .m_axi_araddr(araddr),
    .m_axi_arlen(arlen),
    .m_axi_arsize(arsize),
    .m_axi_arburst(arburst),
    .m_axi_arlock(arlock),
    .m_axi_arcache(arcache),
    .m_axi_arprot(arprot),
    .m_axi_arqos(arqos),
    .m_axi_arvalid(arvalid),
    .m_axi_arready(1'b1),
    .m_axi_rid(5'd0),
    .m_axi_rdata(256'd0),
    .m_axi_rresp(2'd0),
    .m_axi_rlast(1'b0),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(rready),
    .m_axi_awid(awid),
    .m_axi_awaddr(awaddr),
    .m_axi_awlen(awlen),
    .m_axi_awsize(awsize),
    .m_axi_awburst(awburst),
    .m_axi_awlock(awlock),
    .m_axi_awcache(awcache),
    .m_axi_awprot(awprot),
    .m_axi_awqos(awqos),
    .m_axi_awvalid(awvalid),
    .m_axi_awready(1'b1),
    .m_axi_wdata(wdata),
    .m_axi_wstrb(wstrb),
    .m_axi_wlast(wlast),
    .m_axi_wvalid(wvalid),
    .m_axi_wready(1'b1),
    .m_axi_bid(2'd0),
    .m_axi_bresp(2'd0),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(bready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(top_scan_out)
  );

  // slice ports, the slice on its own
  logic                    cmd_ready;
  logic                    fetch_valid;
  logic [33:0]             fetch_block;
  logic [2:0]              fetch_stream;
  logic                    in_ready;
  logic                    out_valid;
  logic [127:0]            out_data;
  logic                    done_valid;
  logic [3:0]              done_status;
  logic [16:0]             done_bytes;
  logic [SLICE_CHAINS-1:0] slice_scan_out;

  lzd_slice u_slice (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(slice_scan_out),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_src_addr(40'd0),
    .cmd_src_len(17'd0),
    .cmd_dst_len(17'd0),
    .fetch_valid(fetch_valid),
    .fetch_ready(1'b1),
    .fetch_block(fetch_block),
    .fetch_stream(fetch_stream),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(128'd0),
    .in_stream(3'd0),
    .in_error(1'b0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .done_valid(done_valid),
    .done_ready(1'b1),
    .done_status(done_status),
    .done_bytes(done_bytes)
  );

  // per port record
  string    port_name [PORTS];
  bit       port_control [PORTS];
  int       unknown_samples [PORTS];
  realtime  first_unknown [PORTS];
  int       port_count = 0;
  bit       checking = 1'b0;

  function automatic void sample(int index, string name, bit control, logic [255:0] value);
    if (index >= port_count) begin
      port_name[index] = name;
      port_control[index] = control;
      port_count = index + 1;
    end
    if (checking && $isunknown(value)) begin
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_samples[index]++;
    end
  endfunction

  // handshakes and their status fail, data words are listed
  function automatic void sample_all();
    sample(0, "lzd_top.m_axi_arvalid", 1, arvalid);
    sample(1, "lzd_top.m_axi_rready", 1, rready);
    sample(2, "lzd_top.m_axi_awvalid", 1, awvalid);
    sample(3, "lzd_top.m_axi_wvalid", 1, wvalid);
    sample(4, "lzd_top.m_axi_bready", 1, bready);
    sample(5, "lzd_top.reg_ack", 1, reg_ack);
    sample(6, "lzd_top.irq", 1, irq);
    sample(7, "lzd_slice.cmd_ready", 1, cmd_ready);
    sample(8, "lzd_slice.fetch_valid", 1, fetch_valid);
    sample(9, "lzd_slice.in_ready", 1, in_ready);
    sample(10, "lzd_slice.out_valid", 1, out_valid);
    sample(11, "lzd_slice.done_valid", 1, done_valid);
    sample(12, "lzd_slice.done_status", 1, done_status);
    sample(13, "lzd_slice.done_bytes", 1, done_bytes);
    sample(14, "lzd_top.reg_rdata", 0, reg_rdata);
    sample(15, "lzd_top.m_axi_arid", 0, arid);
    sample(16, "lzd_top.m_axi_araddr", 0, araddr);
    sample(17, "lzd_top.m_axi_arlen", 0, arlen);
    sample(18, "lzd_top.m_axi_arsize", 0, arsize);
    sample(19, "lzd_top.m_axi_arburst", 0, arburst);
    sample(20, "lzd_top.m_axi_arlock", 0, arlock);
    sample(21, "lzd_top.m_axi_arcache", 0, arcache);
    sample(22, "lzd_top.m_axi_arprot", 0, arprot);
    sample(23, "lzd_top.m_axi_arqos", 0, arqos);
    sample(24, "lzd_top.m_axi_awid", 0, awid);
    sample(25, "lzd_top.m_axi_awaddr", 0, awaddr);
    sample(26, "lzd_top.m_axi_awlen", 0, awlen);
    sample(27, "lzd_top.m_axi_awsize", 0, awsize);
    sample(28, "lzd_top.m_axi_awburst", 0, awburst);
    sample(29, "lzd_top.m_axi_awlock", 0, awlock);
    sample(30, "lzd_top.m_axi_awcache", 0, awcache);
    sample(31, "lzd_top.m_axi_awprot", 0, awprot);
    sample(32, "lzd_top.m_axi_awqos", 0, awqos);
    sample(33, "lzd_top.m_axi_wdata", 0, wdata);
    sample(34, "lzd_top.m_axi_wstrb", 0, wstrb);
    sample(35, "lzd_top.m_axi_wlast", 0, wlast);
    sample(36, "lzd_top.scan_out", 0, top_scan_out);
    sample(37, "lzd_slice.fetch_block", 0, fetch_block);
    sample(38, "lzd_slice.fetch_stream", 0, fetch_stream);
    sample(39, "lzd_slice.out_data", 0, out_data);
    sample(40, "lzd_slice.scan_out", 0, slice_scan_out);
  endfunction

  // both clock domains are sampled on their falling edges
  always @(negedge core_clk) begin
    sample_all();
  end

  always @(negedge cfg_clk) begin
    sample_all();
  end

  initial begin
    string failed;
    int failures;
    realtime release_time;

    // Both resets are low from time zero for exactly the minimum length. An
    // unknown reset pin would let the synchronizer model release on the clock
    // alone and run the design from X.
    #(RESET_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    $display("reset released at %0.3f ns, outputs sampled until %0.3f ns", release_time, $realtime);
    failures = 0;
    failed = "";
    for (int index = 0; index < port_count; index++) begin
      if (unknown_samples[index] == 0) begin
        continue;
      end
      if (port_control[index]) begin
        $error("%s is unknown after reset, first at %0.3f ns, in %0d samples", port_name[index],
               first_unknown[index], unknown_samples[index]);
        failed = failures == 0 ? port_name[index] : {failed, " ", port_name[index]};
        failures++;
      end else begin
        $display("INFO %s has unknown bits after reset, first at %0.3f ns, in %0d samples", port_name[index],
                 first_unknown[index], unknown_samples[index]);
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d control outputs unknown after reset: %s", failures, failed);
    end
    $finish;
  end

endmodule
