module lzd_irq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       irq_enable,
  input  logic [3:0] completion_level,
  output logic       irq
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable && completion_level != 4'd0;
    end
  end

endmodule
