module lzd_data_reg #(
  parameter int WIDTH = 16,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  lzd_clock_gate u_clock_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  if (RESET) begin : g_reset
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        q <= '0;
      end else begin
        q <= d;
      end
    end
  end else begin : g_plain
    always_ff @(posedge gated_clk) begin
      q <= d;
    end
  end

endmodule
