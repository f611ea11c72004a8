module lzd_bit_reader #(
  parameter int BASE = 0,
  parameter int WORDS = 8,
  parameter int CONSUME_BITS = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // stream control
  input  logic         clear,
  input  logic         init,
  input  logic [5:0]   init_start,
  input  logic [13:0]  init_halves,
  input  logic [14:0]  init_lanes,
  input  logic [2:0]   init_end_byte,
  input  logic         init_empty,

  // staging buffer reads
  input  logic         word_written,
  output logic         read_request,
  output logic [5:0]   read_address,
  output logic         read_half,
  input  logic         read_grant,
  input  logic         read_return,
  input  logic         read_return_half,
  input  logic [127:0] read_data,
  output logic         block_release,

  // consumer
  output logic [63:0]  window,
  output logic [6:0]   avail,
  output logic         final_bits,
  input  logic [6:0]   consume
);

  localparam logic [5:0] FIRST_WORD = 6'(BASE);
  localparam logic [5:0] LAST_WORD = 6'(BASE + WORDS - 1);

  // stream position
  logic        active;
  logic [13:0] half_next;
  logic [13:0] halves_left;
  logic [5:0]  word_address;
  logic [14:0] lanes_left;
  logic [1:0]  lane_next;
  logic [2:0]  end_byte;

  // prefetch slots, one half-word each, by half-word parity
  logic [1:0]   slot_full;
  logic [1:0]   slot_pending;
  logic [127:0] slot_even;
  logic [127:0] slot_odd;

  // three lanes of the stream, the window starting at offset in lane 0
  logic [63:0] lanes [3];
  logic [1:0]  lanes_valid;
  logic [7:0]  extent;
  logic [5:0]  offset;
  logic        placed_all;

  // consumer outputs
  logic [63:0] window_q;
  logic [6:0]  avail_q;
  logic        final_q;

  // read requests
  logic word_ready;
  logic slot_free;

  // staged words not yet requested, negative while the first half-word lies in the
  // block's second word; a counter rather than a comparison, as it leads the arbitration
  logic signed [7:0] words_waiting;

  assign word_ready = ~words_waiting[7] & (words_waiting != 8'sd0);
  assign slot_free = ~slot_full[half_next[0]] & ~slot_pending[half_next[0]];
  assign read_request = active & (halves_left != 14'd0) & slot_free & word_ready;
  assign read_address = word_address;
  assign read_half = half_next[0];
  assign block_release = read_grant & (half_next[1:0] == 2'd3);

  // next lane from the slots
  logic [63:0] lane_word;
  logic        lane_final;
  logic [7:0]  lane_bits;
  logic        lane_ready;

  assign lane_word = lane_next[1] ? slot_odd[64*lane_next[0] +: 64] : slot_even[64*lane_next[0] +: 64];
  assign lane_final = lanes_left == 15'd1;
  assign lane_bits = lane_final ? {2'b00, end_byte, 3'b000} + 8'd8 : 8'd64;
  assign lane_ready = active & (lanes_left != 15'd0) & slot_full[lane_next[1]];

  // the window moves by consume within the three lanes, and lane 0 is dropped
  // once the window has left it
  logic [5:0]   moved;
  logic [6:0]   drop_at;
  logic         drop;
  logic         load;
  logic [191:0] held;
  logic [127:0] held_ahead;
  logic [63:0]  window_next;
  logic [63:0]  lanes_next [3];
  logic [2:0]   fill_stay;
  logic [2:0]   fill_drop;
  logic [2:0]   fill;
  logic [2:0]   lane_enable;
  logic [5:0]   shift_offset [4];

  assign moved = offset + consume[5:0];
  assign drop_at = 7'd64 - {1'b0, offset};
  assign drop = consume >= drop_at;
  assign load = lane_ready & ((lanes_valid != 2'd3) | drop);
  assign held = {lanes[2], lanes[1], lanes[0]};

  // the offset shift comes from registers alone (copies of the offset, one for each
  // quarter, for fanout), so consume only drives the last shift
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign held_ahead[32*q +: 32] = 32'(held[191:32*q] >> shift_offset[q]);
  end
  assign window_next = 64'(held_ahead >> consume[CONSUME_BITS-1:0]);

  // the lane taking the next word, for both outcomes of the drop; a lane that is not
  // enabled holds, and one that is enabled and not filled takes the lane above
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      fill_stay[j] = lane_ready & (lanes_valid == 2'(j));
      fill_drop[j] = lane_ready & (lanes_valid == 2'(j + 1));
      fill[j] = drop ? fill_drop[j] : fill_stay[j];
      lane_enable[j] = fill[j] | (drop & (j < 2));
      lanes_next[j] = (fill[j] || j == 2) ? lane_word : lanes[(j < 2) ? j + 1 : j];
    end
  end

  // bits held from the window start, negative only before the first lane; the
  // limits come from registers, so consume meets only comparisons
  logic signed [9:0] ahead;
  logic signed [9:0] full_at;
  logic signed [9:0] taken;
  logic [6:0]        left_low;
  logic              left_negative;
  logic              left_full;
  logic              left_final;

  assign ahead = $signed({2'b00, extent}) - $signed({4'd0, offset});
  assign full_at = ahead - 10'sd64;
  assign taken = $signed({3'd0, consume});
  assign left_negative = taken > ahead;
  assign left_full = taken <= full_at;
  assign left_final = taken >= full_at;
  assign left_low = ahead[6:0] - consume;

  // lane count and extent for both outcomes of the drop
  logic       load_stay;
  logic [1:0] lanes_valid_stay;
  logic [1:0] lanes_valid_drop;
  logic [7:0] extent_stay;
  logic [7:0] extent_drop;

  assign load_stay = lane_ready & (lanes_valid != 2'd3);
  assign lanes_valid_stay = lanes_valid + {1'b0, load_stay};
  assign lanes_valid_drop = lanes_valid - 2'd1 + {1'b0, lane_ready};
  assign extent_stay = extent + (load_stay ? lane_bits : 8'd0);
  assign extent_drop = extent - 8'd64 + (lane_ready ? lane_bits : 8'd0);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      active <= 1'b0;
      half_next <= 14'd0;
      words_waiting <= 8'sd0;
      halves_left <= 14'd0;
      word_address <= FIRST_WORD;
      lanes_left <= 15'd0;
      lane_next <= 2'd0;
      end_byte <= 3'd0;
      slot_full <= 2'b00;
      slot_pending <= 2'b00;
      lanes_valid <= 2'd0;
      extent <= 8'd0;
      offset <= 6'd0;
      shift_offset <= '{default: 6'd0};
      placed_all <= 1'b0;
      avail_q <= 7'd0;
      final_q <= 1'b0;
    end else if (init) begin
      active <= 1'b1;
      half_next <= {12'd0, init_start[5:4]};
      words_waiting <= -$signed({7'd0, init_start[5]});
      halves_left <= init_empty ? 14'd0 : init_halves;
      word_address <= FIRST_WORD + {5'd0, init_start[5]};
      lanes_left <= init_empty ? 15'd0 : init_lanes;
      lane_next <= init_start[4:3];
      end_byte <= init_end_byte;
      slot_full <= 2'b00;
      slot_pending <= 2'b00;
      lanes_valid <= 2'd0;
      extent <= 8'd0;
      offset <= {init_start[2:0], 3'b000};
      shift_offset <= '{default: {init_start[2:0], 3'b000}};
      placed_all <= init_empty;
      avail_q <= 7'd0;
      final_q <= init_empty;
    end else begin
      words_waiting <= words_waiting + $signed({7'd0, word_written}) - $signed({7'd0, read_grant & half_next[0]});

      if (read_grant) begin
        slot_pending[half_next[0]] <= 1'b1;
        half_next <= half_next + 14'd1;
        halves_left <= halves_left - 14'd1;
        if (half_next[0]) begin
          word_address <= (word_address == LAST_WORD) ? FIRST_WORD : word_address + 6'd1;
        end
      end

      if (read_return) begin
        slot_pending[read_return_half] <= 1'b0;
        slot_full[read_return_half] <= 1'b1;
      end

      if (load) begin
        lanes_left <= lanes_left - 15'd1;
        lane_next <= lane_next + 2'd1;
        if (lane_next[0] || lane_final) begin
          slot_full[lane_next[1]] <= 1'b0;
        end
      end

      lanes_valid <= drop ? lanes_valid_drop : lanes_valid_stay;
      extent <= drop ? extent_drop : extent_stay;
      offset <= moved;
      shift_offset <= '{default: moved};
      placed_all <= placed_all | (load & lane_final);

      // a lane loaded now reaches the window one cycle later
      if (left_negative) begin
        avail_q <= 7'd0;
      end else if (left_full) begin
        avail_q <= 7'd64;
      end else begin
        avail_q <= left_low;
      end
      final_q <= placed_all & left_final;
    end
  end

  // data registers
  logic window_clk;
  logic even_clk;
  logic odd_clk;

  lzd_clock_gate u_window_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(active),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_q <= window_next;
  end

  for (genvar j = 0; j < 3; j++) begin : g_lane
    logic        lane_clk;
    logic [63:0] value;

    lzd_clock_gate u_lane_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(lane_enable[j]),
      .scan_en(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      value <= lanes_next[j];
    end

    assign lanes[j] = value;
  end

  lzd_clock_gate u_even_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(read_return & ~read_return_half),
    .scan_en(scan_en),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk) begin
    slot_even <= read_data;
  end

  lzd_clock_gate u_odd_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(read_return & read_return_half),
    .scan_en(scan_en),
    .gated_clk(odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    slot_odd <= read_data;
  end

  // consumer
  assign window = window_q;
  assign avail = avail_q;
  assign final_bits = final_q;

  always_ff @(posedge clk) begin
    if (rst_n && !clear && !init) begin
      assert (consume <= avail_q);
      assert (int'(consume) < (1 << CONSUME_BITS));
    end
  end

endmodule
