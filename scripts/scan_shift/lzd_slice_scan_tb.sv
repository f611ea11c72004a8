`timescale 1ns/1ps

module lzd_slice_scan_tb;

  import lzd_pkg::*;

  logic                    shift_clk;
  logic [SLICE_CHAINS-1:0] scan_in;
  logic [SLICE_CHAINS-1:0] scan_out;

  lzd_scan_checker #(
    .LEVEL("lzd_slice"),
    .CHAINS(SLICE_CHAINS),
    .SCAN_FLOPS(lzd_scan_netlist_pkg::SCAN_FLOPS)
  ) u_checker (
    .shift_clk(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift mode, reset bypassed and released, every other input low
  lzd_slice u_slice (
    .core_clk(shift_clk),
    .core_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(1'b0),
    .cmd_ready(),
    .cmd_src_addr(40'd0),
    .cmd_src_len(17'd0),
    .cmd_dst_len(17'd0),
    .fetch_valid(),
    .fetch_ready(1'b0),
    .fetch_block(),
    .fetch_stream(),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(128'd0),
    .in_stream(3'd0),
    .in_error(1'b0),
    .out_valid(),
    .out_ready(1'b0),
    .out_data(),
    .done_valid(),
    .done_ready(1'b0),
    .done_status(),
    .done_bytes()
  );

endmodule
