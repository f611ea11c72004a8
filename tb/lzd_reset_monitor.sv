`timescale 1ns/1ps

module lzd_reset_monitor (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic arvalid,
  input  logic rready,
  input  logic awvalid,
  input  logic wvalid,
  input  logic bready,
  input  logic reg_ack
);

  int errors = 0;
  int checks = 0;
  bit core_armed = 0;
  bit cfg_armed = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL %0t reset: %s", $realtime, message);
    end
  endfunction

  function automatic void check_core();
    checks++;
    if (!core_rst_n && (arvalid || rready || awvalid || wvalid || bready)) begin
      fail($sformatf("AXI handshake output high in core reset: arvalid %0d rready %0d awvalid %0d wvalid %0d bready %0d",
                     arvalid, rready, awvalid, wvalid, bready));
    end
  endfunction

  function automatic void check_cfg();
    checks++;
    if (!cfg_rst_n && reg_ack) begin
      fail("reg_ack high in cfg reset");
    end
  endfunction

  // judged only once a reset edge has acted, so random start values are not flagged
  always @(negedge core_rst_n) begin
    core_armed = 1;
    #0.001;
    check_core();
  end

  always @(negedge cfg_rst_n) begin
    cfg_armed = 1;
    #0.001;
    check_cfg();
  end

  always @(core_clk) begin
    if (core_armed) begin
      check_core();
    end
  end

  always @(cfg_clk) begin
    if (cfg_armed) begin
      check_cfg();
    end
  end

  always @(arvalid or rready or awvalid or wvalid or bready) begin
    if (core_armed) begin
      #0.001;
      check_core();
    end
  end

  always @(reg_ack) begin
    if (cfg_armed) begin
      #0.001;
      check_cfg();
    end
  end

endmodule
