module lzd_token_sequencer
  import lzd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear,
  input  logic        halt,
  input  logic        decode_start,
  input  logic        stored_start,
  input  logic [16:0] raw_size,
  input  logic [16:0] lit_total,
  input  logic [16:0] token_total,
  input  logic [16:0] match_total,

  input  logic        length_valid,
  output logic        length_ready,
  input  logic [7:0]  length_symbol,
  input  logic [31:0] length_value,

  input  logic        offset_valid,
  output logic        offset_ready,
  input  logic [7:0]  offset_symbol,
  input  logic [12:0] offset_value,

  output logic        tok_valid,
  input  logic        tok_ready,
  output logic [16:0] tok_literals,
  output logic [16:0] tok_match,
  output logic [14:0] tok_offset,
  output logic        tok_last,

  output logic        error,
  output logic [3:0]  error_status
);

  localparam int TOKEN_BITS = 17 + 17 + 15 + 1;
  localparam logic [1:0] KIND_NEW = 2'd3;

  logic        active;
  logic        advance;
  logic [16:0] tokens_left;
  logic [16:0] matches_left;
  logic [16:0] raw_total;

  // decode stage
  logic [3:0]  literal_class;
  logic [3:0]  match_class;
  logic [4:0]  literal_bits;
  logic [15:0] literal_value;
  logic [15:0] match_value;
  logic [16:0] decoded_literals;
  logic [16:0] decoded_match;
  logic        decoded_has_match;
  logic [3:0]  offset_class;
  logic [14:0] decoded_offset;
  logic [1:0]  decoded_kind;
  logic        offsets_exhausted;
  logic        take;

  // repeat stage
  logic        stage1_valid;
  logic [16:0] stage1_literals;
  logic [16:0] stage1_match;
  logic        stage1_has_match;
  logic [1:0]  stage1_kind;
  logic [14:0] stage1_new_offset;
  logic        stage1_last;
  logic        stage1_too_many;
  logic        stage1_clk;
  logic [14:0] repeat0;
  logic [14:0] repeat1;
  logic [14:0] repeat2;
  logic [14:0] offset;
  logic [17:0] position;
  logic [17:0] literals_left;
  logic [17:0] position_literals;
  logic [17:0] position_end;
  logic [17:0] literals_after;

  // check stage
  logic        stage2_valid;
  logic [16:0] stage2_literals;
  logic [16:0] stage2_match;
  logic [14:0] stage2_offset;
  logic        stage2_has_match;
  logic        stage2_last;
  logic [17:0] stage2_before_match;
  logic [17:0] stage2_end;
  logic        stage2_literal_error;
  logic        stage2_too_many;
  logic        stage2_literals_left;
  logic        stage2_clk;
  logic        offset_error;
  logic        size_error;
  logic        stage2_ok;

  // token queue
  logic [1:0]  queue_count;
  logic        queue_write_slot;
  logic        queue_read_slot;
  logic [TOKEN_BITS-1:0] push_data;
  logic [TOKEN_BITS-1:0] head;
  logic        push;
  logic        pop;
  logic [1:0]  slot_clk;

  // every stage moves together while the queue has room, so the stall comes from a register
  assign advance = queue_count != 2'd2;

  // token symbol to lengths
  assign literal_class = length_symbol[7:4];
  assign match_class = length_symbol[3:0];
  assign literal_bits = literal_extra(literal_class);
  assign literal_value = length_value[15:0] & ~(16'hffff << literal_bits);
  assign match_value = 16'(length_value >> literal_bits);
  assign decoded_literals = literal_base(literal_class) + {1'b0, literal_value};
  assign decoded_match = match_base(match_class) + {1'b0, match_value};
  assign decoded_has_match = match_class != 4'd0;

  // offset symbol
  assign offset_class = offset_symbol[3:0] - 4'd3;
  assign decoded_offset = offset_base(offset_class) + {2'd0, offset_value};
  assign decoded_kind = (offset_symbol < 8'd3) ? offset_symbol[1:0] : KIND_NEW;
  assign offsets_exhausted = matches_left == 17'd0;

  assign take = active & ~halt & advance & (tokens_left != 17'd0) & length_valid
              & (~decoded_has_match | offset_valid | offsets_exhausted);
  assign length_ready = take;
  assign offset_ready = take & decoded_has_match & ~offsets_exhausted;

  lzd_clock_gate u_stage1_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_literals <= decoded_literals;
    stage1_match <= decoded_match;
    stage1_has_match <= decoded_has_match;
    stage1_kind <= decoded_kind;
    stage1_new_offset <= decoded_offset;
    stage1_last <= tokens_left == 17'd1;
    stage1_too_many <= decoded_has_match & offsets_exhausted;
  end

  // repeat offsets and running counts
  always_comb begin
    case (stage1_kind)
      2'd0: offset = repeat0;
      2'd1: offset = repeat1;
      2'd2: offset = repeat2;
      default: offset = stage1_new_offset;
    endcase
  end

  assign position_literals = position + {1'b0, stage1_literals};

  // the running position is a loop, so its sum is split in halves with the upper
  // half formed for each carry of the lower one
  logic [10:0] end_low;
  logic [8:0]  end_high [4];

  assign end_low = {2'd0, position[8:0]} + {2'd0, stage1_literals[8:0]} + {2'd0, stage1_match[8:0]};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      end_high[c] = position[17:9] + {1'b0, stage1_literals[16:9]} + {1'b0, stage1_match[16:9]} + 9'(c);
    end
  end

  assign position_end = {end_high[end_low[10:9]], end_low[8:0]};
  assign literals_after = literals_left - {1'b0, stage1_literals};

  lzd_clock_gate u_stage2_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(advance & stage1_valid),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_literals <= stage1_literals;
    stage2_match <= stage1_match;
    stage2_offset <= stage1_has_match ? offset : 15'd1;
    stage2_has_match <= stage1_has_match;
    stage2_last <= stage1_last;
    stage2_before_match <= position_literals;
    stage2_end <= position_end;
    stage2_literal_error <= literals_after[17];
    stage2_too_many <= stage1_too_many;
    stage2_literals_left <= literals_after != 18'd0;
  end

  // checks
  assign offset_error = stage2_has_match & ({3'd0, stage2_offset} > stage2_before_match);
  assign size_error = stage2_literal_error | stage2_too_many | (stage2_end > {1'b0, raw_total})
                    | (stage2_last & ((stage2_end != {1'b0, raw_total}) | stage2_literals_left
                                      | (matches_left != 17'd0)));
  assign stage2_ok = ~offset_error & ~size_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      error <= 1'b0;
      error_status <= STATUS_OK;
      tokens_left <= 17'd0;
      matches_left <= 17'd0;
      raw_total <= 17'd0;
      position <= 18'd0;
      literals_left <= 18'd0;
      repeat0 <= 15'd1;
      repeat1 <= 15'd4;
      repeat2 <= 15'd8;
    end else if (clear) begin
      active <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      error <= 1'b0;
      error_status <= STATUS_OK;
    end else if (decode_start) begin
      active <= 1'b1;
      tokens_left <= token_total;
      matches_left <= match_total;
      raw_total <= raw_size;
      position <= 18'd0;
      literals_left <= {1'b0, lit_total};
      repeat0 <= 15'd1;
      repeat1 <= 15'd4;
      repeat2 <= 15'd8;
      // no token cannot make a chunk of at least one byte
      if (token_total == 17'd0) begin
        error <= 1'b1;
        error_status <= STATUS_SIZE_MISMATCH;
        active <= 1'b0;
      end
    end else if (halt) begin
      active <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= take;
      stage2_valid <= stage1_valid;
      if (take) begin
        tokens_left <= tokens_left - 17'd1;
        if (decoded_has_match && !offsets_exhausted) begin
          matches_left <= matches_left - 17'd1;
        end
      end
      if (stage1_valid) begin
        position <= position_end;
        literals_left <= literals_after;
        if (stage1_has_match) begin
          case (stage1_kind)
            2'd0: begin
            end
            2'd1: begin
              repeat0 <= repeat1;
              repeat1 <= repeat0;
            end
            2'd2: begin
              repeat0 <= repeat2;
              repeat1 <= repeat0;
              repeat2 <= repeat1;
            end
            default: begin
              repeat0 <= stage1_new_offset;
              repeat1 <= repeat0;
              repeat2 <= repeat1;
            end
          endcase
        end
      end
      if (stage2_valid && !stage2_ok && !error) begin
        error <= 1'b1;
        error_status <= offset_error ? STATUS_BAD_OFFSET : STATUS_SIZE_MISMATCH;
        active <= 1'b0;
        stage1_valid <= 1'b0;
        stage2_valid <= 1'b0;
      end
    end
  end

  // token queue towards the copy engine
  assign push = (advance & stage2_valid & stage2_ok & ~halt & ~clear) | stored_start;
  assign pop = tok_valid & tok_ready;

  always_comb begin
    if (stored_start) begin
      push_data = {raw_size, 17'd0, 15'd1, 1'b1};
    end else begin
      push_data = {stage2_literals, stage2_match, stage2_offset, stage2_last};
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    lzd_clock_gate u_slot_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(push && (queue_write_slot == 1'(s))),
      .scan_en(scan_en),
      .gated_clk(slot_clk[s])
    );

    logic [TOKEN_BITS-1:0] data;

    always_ff @(posedge slot_clk[s]) begin
      data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_write_slot <= 1'b0;
      queue_read_slot <= 1'b0;
    end else if (clear || halt) begin
      queue_count <= 2'd0;
      queue_write_slot <= 1'b0;
      queue_read_slot <= 1'b0;
    end else begin
      if (push) begin
        queue_write_slot <= ~queue_write_slot;
      end
      if (pop) begin
        queue_read_slot <= ~queue_read_slot;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  assign tok_valid = queue_count != 2'd0;
  assign head = queue_read_slot ? g_slot[1].data : g_slot[0].data;
  assign tok_literals = head[TOKEN_BITS-1 -: 17];
  assign tok_match = head[TOKEN_BITS-18 -: 17];
  assign tok_offset = head[15:1];
  assign tok_last = head[0];

endmodule
