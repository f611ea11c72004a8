module lzd_round_robin (
  input  logic [3:0] request,
  input  logic [1:0] last,
  output logic [3:0] grant,
  output logic [1:0] grant_index
);

  // first request after the last grant, wrapping around
  always_comb begin
    grant = 4'd0;
    grant_index = 2'd0;
    for (int step = 4; step >= 1; step--) begin
      if (request[2'(last + 2'(step))]) begin
        grant = 4'd0;
        grant[2'(last + 2'(step))] = 1'b1;
        grant_index = 2'(last + 2'(step));
      end
    end
  end

endmodule
