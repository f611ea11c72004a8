module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg open_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output reg  QN,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  input  wire CLK
);

  // an unknown clear or preset leaves the flop unknown
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (RESETN === 1'b0) begin
      QN <= 1'b1;
    end else if (SETN === 1'b0) begin
      QN <= 1'b0;
    end else if (RESETN !== 1'b1 || SETN !== 1'b1) begin
      QN <= 1'bx;
    end else begin
      QN <= ~D;
    end
  end

endmodule

module INVx1_ASAP7_75t_R (
  output wire Y,
  input  wire A
);

  assign Y = ~A;

endmodule

module AO22x1_ASAP7_75t_R (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
