`timescale 1ns/1ps

module lzd_scan_checker #(
  parameter string LEVEL = "lzd_slice",
  parameter int CHAINS = 16,
  parameter int MAX_LENGTH = 600,
  parameter int SCAN_FLOPS = 0
) (
  output logic              shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // 100 MHz shift clock
  localparam real HALF_NS = 5.0;

  // chains up to four times the limit are still measured, so that an overlong one is named as such
  localparam int SEARCH = 4 * MAX_LENGTH;
  localparam int WINDOW = 160;
  localparam int CYCLES = SEARCH + WINDOW;

  logic pattern [CHAINS][CYCLES];
  logic response [CHAINS][CYCLES];

  initial shift_clk = 1'b0;
  always #(HALF_NS) shift_clk = ~shift_clk;

  // alternating, walking one, walking zero, then a pseudo-random tail of each chain's own
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h2545_F491 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < 32) begin
          pattern[chain][cycle] = cycle[0] ^ chain[0];
        end else if (cycle < 96) begin
          pattern[chain][cycle] = (cycle - 32) % 32 == chain % 32;
        end else if (cycle < 128) begin
          pattern[chain][cycle] = (cycle - 96) % 32 != (chain * 7) % 32;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[chain][cycle] = state[0];
        end
      end
    end
  endfunction

  // smallest delay at which the output repeats the input, true or inverted, with no unknown bit
  function automatic int chain_length(int chain, output logic inverted);
    for (int length = 0; length <= SEARCH; length++) begin
      logic flip;
      bit fits;
      flip = response[chain][length] ^ pattern[chain][0];
      if ($isunknown(flip)) begin
        continue;
      end
      fits = 1'b1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (response[chain][cycle] !== (pattern[chain][cycle - length] ^ flip)) begin
          fits = 1'b0;
          break;
        end
      end
      if (fits) begin
        inverted = flip;
        return length;
      end
    end
    return -1;
  endfunction

  initial begin
    int failures;
    int measured;
    int longest;
    int total;
    int unknown_from [CHAINS];
    bit toggled [CHAINS];

    make_patterns();
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown_from[chain] = -1;
      toggled[chain] = 1'b0;
    end

    // drive after the falling edge, sample once the output has settled
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        if ($isunknown(scan_out[chain])) begin
          unknown_from[chain] = unknown_from[chain] < 0 ? cycle : unknown_from[chain];
        end else begin
          unknown_from[chain] = -1;
        end
        if (cycle > 0 && !$isunknown(scan_out[chain]) && !$isunknown(response[chain][cycle - 1])
            && response[chain][cycle] != response[chain][cycle - 1]) begin
          toggled[chain] = 1'b1;
        end
      end
    end

    failures = 0;
    measured = 0;
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic inverted;
      length = chain_length(chain, inverted);
      if (length < 0) begin
        if (unknown_from[chain] == 0) begin
          $error("%s chain %0d: scan_out[%0d] stays unknown for all %0d cycles, no path from scan_in[%0d]", LEVEL,
                 chain, chain, CYCLES, chain);
        end else if (unknown_from[chain] > 0) begin
          $error("%s chain %0d: scan_out[%0d] is unknown from shift cycle %0d to the end", LEVEL, chain, chain,
                 unknown_from[chain]);
        end else if (!toggled[chain]) begin
          $error("%s chain %0d: scan_out[%0d] never changes, no path from scan_in[%0d]", LEVEL, chain, chain,
                 chain);
        end else begin
          $error("%s chain %0d: scan_out[%0d] does not return the pattern of scan_in[%0d] within %0d cycles", LEVEL,
                 chain, chain, chain, SEARCH);
        end
        failures++;
        continue;
      end
      if (length == 0) begin
        $error("%s chain %0d: scan_out[%0d] follows scan_in[%0d] with no flop between", LEVEL, chain, chain, chain);
        failures++;
        continue;
      end
      if (length > MAX_LENGTH) begin
        $error("%s chain %0d: %0d flops, over the limit of %0d", LEVEL, chain, length, MAX_LENGTH);
        failures++;
      end
      measured++;
      longest = length > longest ? length : longest;
      total += length;
      $display("%s chain %0d: %0d flops, %s", LEVEL, chain, length, inverted ? "inverted" : "true");
    end

    // every scan flop of the netlist on some chain
    if (measured == CHAINS && total != SCAN_FLOPS) begin
      $error("%s: the chains hold %0d flops, the netlist has %0d scan flops", LEVEL, total, SCAN_FLOPS);
      failures++;
    end

    if (failures == 0) begin
      $display("%s: %0d chains shifted %0d cycles, %0d flops, longest %0d", LEVEL, CHAINS, CYCLES, total, longest);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d of the shift checks failed, over %0d chains", LEVEL, failures, CHAINS);
    end
    $finish;
  end

endmodule
