module lzd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  // stage 1 clears and stage 2 sets on the raw reset, so both stages use QN without an inverter between them
  logic stage1_qn;
  logic stage2_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .QN(stage1_qn),
    .D(1'b1),
    .RESETN(rst_in_n),
    .SETN(1'b1),
    .CLK(clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .QN(stage2_qn),
    .D(stage1_qn),
    .RESETN(1'b1),
    .SETN(rst_in_n),
    .CLK(clk)
  );

  // Scan takes the reset straight from the pin. The bypass is a cell of its own, so that
  // synthesis merges no consensus term of the pin into the logic behind it, where the
  // timer would find a path from the raw reset that test_mode does not cut.
  logic functional;

  INVx1_ASAP7_75t_R u_functional (
    .Y(functional),
    .A(test_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .Y(rst_n),
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(functional),
    .B2(stage2_qn)
  );

endmodule
