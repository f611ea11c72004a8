module lzd_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // open while the domain is in reset, so gated flops take their reset too
  logic open;

  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gated_clk),
    .ENA(open),
    .SE(scan_en),
    .CLK(clk)
  );

endmodule
