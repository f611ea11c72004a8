`timescale 1ns/1ps

module lzd_irq_monitor (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic irq
);

  int errors = 0;
  int checked = 0;
  bit known = 0;
  bit level = 0;
  realtime from = 0;
  bit reported = 0;
  int reset_cycles = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0t irq: %s", $realtime, message);
  endfunction

  // the test states what irq must be from a given time on
  function automatic void expect_level(input bit value, input realtime start);
    known = 1;
    level = value;
    from = start;
    reported = 0;
  endfunction

  function automatic void forget();
    known = 0;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      reset_cycles <= 0;
    end

    // the irq flop resets with the core domain
    if (!core_rst_n && reset_cycles >= 3 && irq) begin
      fail("irq high in core reset");
    end

    if (known && $realtime >= from) begin
      checked++;
      if (irq != level) begin
        if (!reported) begin
          fail($sformatf("irq is %0d, want %0d since %0t", irq, level, from));
        end
        reported = 1;
      end
    end
  end

endmodule
