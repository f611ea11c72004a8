module lzd_copy_engine
  import lzd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         chunk_start,
  input  logic         abort,
  input  logic         tok_valid,
  output logic         tok_ready,
  input  logic [16:0]  tok_literals,
  input  logic [16:0]  tok_match,
  input  logic [14:0]  tok_offset,
  input  logic         tok_last,
  input  logic         lit_valid,
  output logic         lit_ready,
  input  logic [3:0]   lit_count,
  input  logic [63:0]  lit_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         finished,
  output logic [16:0]  bytes_out
);

  localparam int OUT_DEPTH = 4;

  // match byte u of a step with offset c up to 16 copies the byte c * ceil((u + 1) / c)
  // before it, the newest copy that the step does not write itself; each entry holds
  // 16 minus that distance, modulo 32
  function automatic logic [79:0] repeat_pattern(input logic [4:0] distance);
    logic [79:0] pattern;
    pattern = '0;
    for (int c = 1; c <= 16; c++) begin
      if (distance == 5'(c)) begin
        for (int u = 0; u < 16; u++) begin
          pattern[5 * u +: 5] = 5'(16 - c * ((u + c) / c));
        end
      end
    end
    return pattern;
  endfunction

  logic flush;
  logic active;
  logic step;

  assign flush = chunk_start | abort;

  // chunk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (chunk_start) begin
      active <= 1'b1;
    end else if (abort) begin
      active <= 1'b0;
    end
  end

  // token queue
  logic [1:0] token_count;
  logic token_head;
  logic token_tail;
  logic token_push;
  logic token_pop;
  logic [16:0] queue_literals [2];
  logic [16:0] queue_match [2];
  logic [14:0] queue_offset [2];
  logic queue_last [2];
  logic [1:0] token_clock;

  assign tok_ready = rst_n & !flush & (!active | (token_count != 2'd2));
  assign token_push = tok_valid & tok_ready & active;
  assign token_tail = token_head ^ token_count[0];

  for (genvar e = 0; e < 2; e++) begin : token_entry
    logic [49:0] stored;

    lzd_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(token_push & (token_tail == 1'(e))),
      .scan_en(scan_en),
      .gated_clk(token_clock[e])
    );

    always_ff @(posedge token_clock[e]) begin
      stored <= {tok_last, tok_offset, tok_match, tok_literals};
    end

    assign queue_literals[e] = stored[16:0];
    assign queue_match[e] = stored[33:17];
    assign queue_offset[e] = stored[48:34];
    assign queue_last[e] = stored[49];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      token_count <= '0;
      token_head <= 1'b0;
    end else begin
      token_count <= token_count + 2'(token_push) - 2'(token_pop);
      if (token_pop) begin
        token_head <= !token_head;
      end
    end
  end

  // current token, with its offset split into the three source cases
  logic cur_valid;
  logic [16:0] cur_literals;
  logic [16:0] cur_match;
  logic cur_last;
  logic [4:0] cur_distance;
  logic [10:0] cur_words;
  logic [10:0] cur_words_less;
  logic [3:0] cur_rotation;
  logic cur_small;
  logic cur_near;
  logic cur_far;
  logic cur_words_4;
  logic cur_words_5;
  logic cur_words_6;
  logic cur_clock;
  logic offset_clock;
  logic [16:0] next_literals;
  logic [16:0] next_match;
  logic [14:0] next_offset;
  logic [10:0] next_words;

  logic [16:0] position;
  logic [3:0] position_low;
  logic [12:0] segment_index;
  logic [5:0] fifo_count;
  logic [4:0] fifo_read_pointer;
  logic [4:0] room;
  logic [4:0] literal_avail;
  logic literal_done;
  logic [4:0] literal_take;
  logic [4:0] match_take;
  logic token_done;
  logic [4:0] end_position;
  logic [4:0] avail_end;
  logic [12:0] segment_after;
  logic [4:0] match_start;
  logic segment_end;
  logic last_done;
  logic beat;
  logic progress;
  // beats reserved and not yet sent, as a level: bit k set for more than k
  logic [4:0] reserved;
  logic history_stall;
  logic buffer_block;
  logic fresh_valid;
  logic done_issued;

  assign next_literals = queue_literals[token_head];
  assign next_match = queue_match[token_head];
  assign next_offset = queue_offset[token_head];
  assign next_words = next_offset[14:4] + 11'(next_offset[3:0] != 4'd0);

  assign token_pop = active & !flush & (token_count != 2'd0) & (!cur_valid | (step & token_done));

  lzd_clock_gate u_cur_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(token_pop | step),
    .scan_en(scan_en),
    .gated_clk(cur_clock)
  );

  lzd_clock_gate u_offset_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(token_pop),
    .scan_en(scan_en),
    .gated_clk(offset_clock)
  );

  always_ff @(posedge cur_clock) begin
    if (token_pop) begin
      cur_literals <= next_literals;
      cur_match <= next_match;
    end else begin
      cur_literals <= cur_literals - 17'(literal_take);
      cur_match <= cur_match - 17'(match_take);
    end
  end

  always_ff @(posedge offset_clock) begin
    cur_last <= queue_last[token_head];
    cur_distance <= next_offset[4:0];
    cur_words <= next_words;
    cur_words_less <= 11'((next_offset - 15'd1) >> 4);
    cur_rotation <= 4'(-next_offset[3:0]);
    cur_small <= next_offset <= 15'd16;
    cur_near <= next_offset > 15'd16 && next_offset <= 15'd32;
    cur_far <= next_offset > 15'd32;
    cur_words_4 <= next_offset > 15'd48;
    cur_words_5 <= next_offset > 15'd64;
    cur_words_6 <= next_offset > 15'd80;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cur_valid <= 1'b0;
    end else if (token_pop) begin
      cur_valid <= 1'b1;
    end else if (step && token_done) begin
      cur_valid <= 1'b0;
    end
  end

  // step planning: one segment fragment per cycle, literals first, then the match head
  assign position_low = position[3:0];
  assign segment_index = position[16:4];
  assign room = 5'd16 - 5'(position_low);

  // a match is read only in a step that takes every literal of its token, so its
  // start and end come from registers and the reads wait on no take
  logic [4:0] ready_match_start;
  logic [4:0] ready_room;
  logic       ready_fits;
  logic [4:0] ready_end;

  assign ready_match_start = 5'(position_low) + cur_literals[4:0];
  assign ready_room = 5'd16 - ready_match_start;
  assign ready_fits = (cur_match[16:5] == '0)
                    && ((6'(position_low) + 6'(cur_literals[4:0]) + 6'(cur_match[4:0])) <= 6'd16);
  assign ready_end = ready_fits ? ready_match_start + cur_match[4:0] : 5'd16;

  assign literal_avail = (fifo_count >= 6'(room)) ? room : fifo_count[4:0];
  assign literal_done = (cur_literals[16:5] == '0) && (6'(cur_literals[4:0]) <= fifo_count)
                      && (cur_literals[4:0] <= room);
  assign literal_take = literal_done ? cur_literals[4:0] : literal_avail;
  assign match_take = !literal_done ? 5'd0 : (ready_fits ? cur_match[4:0] : ready_room);
  assign token_done = literal_done & ready_fits;
  assign match_start = 5'(position_low) + literal_take;

  // the step ends where its token's match does, or where the fifo's literals run out
  assign avail_end = (fifo_count >= 6'(room)) ? 5'd16 : 5'(position_low) + fifo_count[4:0];
  assign end_position = literal_done ? ready_end : avail_end;
  assign segment_after = segment_index + 13'd1;
  assign segment_end = end_position[4];
  assign last_done = token_done & cur_last;
  assign beat = segment_end | (last_done & (end_position != 5'd0));
  assign progress = literal_done | (fifo_count != 6'd0);

  // a step is held when the reads it may make would leave a third word with no place
  assign history_stall = buffer_block;
  assign step = active & !flush & cur_valid & progress & !reserved[4] & !history_stall & !done_issued;

  always_ff @(posedge clk) begin
    if (!rst_n || chunk_start) begin
      position <= '0;
    end else if (step) begin
      position <= {end_position[4] ? segment_after : segment_index, end_position[3:0]};
    end
  end

  // segment of the newest nonzero step, and its value one cycle earlier
  logic [1:0] recent_segment;
  logic [1:0] recent_segment_1;

  always_ff @(posedge clk) begin
    if (!rst_n || chunk_start) begin
      recent_segment <= '0;
      recent_segment_1 <= '0;
    end else begin
      if (step && end_position != 5'(position_low)) begin
        recent_segment <= segment_index[1:0];
      end
      recent_segment_1 <= recent_segment;
    end
  end

  // history read plan for offsets over 32: a word up to two behind the builder's
  // newest word is taken from its registers when the read data is picked, because it
  // may not be written yet; older words are in the banks or the write buffer
  logic [12:0] low_word;
  logic [9:0] high_word;
  logic [1:0] lag;
  logic low_in_memory;
  logic high_in_memory;
  logic [2:0] low_depth;
  logic [2:0] high_depth;
  logic low_needed;
  logic high_needed;
  logic plan_low;
  logic plan_high;
  logic match_ready;
  logic reserve_low;
  logic reserve_high;
  logic [1:0] buffer_valid;
  logic [9:0] buffer_word [2];
  logic [127:0] buffer_data [2];
  logic [1:0] low_hit;
  logic [1:0] high_hit;
  logic [8:0] low_select;
  logic [8:0] high_select;

  assign low_word = segment_index - 13'(cur_words);
  assign high_word = segment_index[9:0] - cur_words_less[9:0];
  assign lag = segment_index[1:0] - recent_segment_1;

  always_comb begin
    case (lag)
      2'd0: begin
        low_in_memory = 1'b1;
        high_in_memory = cur_words_4;
      end
      2'd1: begin
        low_in_memory = cur_words_4;
        high_in_memory = cur_words_5;
      end
      default: begin
        low_in_memory = cur_words_5;
        high_in_memory = cur_words_6;
      end
    endcase
  end

  // depth behind the builder's newest word: 0 segment, 1 previous, 2 previous_2
  assign low_depth = 3'(cur_words[2:0] - 3'(lag));
  assign high_depth = 3'(cur_words[2:0] - 3'(lag) - 3'd1);

  // each test is one sum of the registers, not a chain of the sums above
  assign low_needed = (6'(cur_rotation) + 6'(position_low) + 6'(cur_literals[4:0])) < 6'd16;
  assign high_needed = ready_fits ? (7'(cur_rotation) + 7'(position_low) + 7'(cur_literals[4:0])
                                     + 7'(cur_match[4:0])) > 7'd16
                                  : (cur_rotation != 4'd0);

  // the plan bounds the reads from registers alone and decides the stall; the
  // reservation fixes bank addresses and writes without waiting for the step
  assign plan_low = cur_valid & cur_far & low_in_memory;
  assign plan_high = cur_valid & cur_far & high_in_memory & (cur_rotation != 4'd0);
  assign match_ready = literal_done & (cur_match != 17'd0) & !buffer_block;
  assign reserve_low = plan_low & match_ready & low_needed;
  assign reserve_high = plan_high & match_ready & !ready_match_start[4] & high_needed;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      low_hit[e] = buffer_valid[e] & (buffer_word[e] == low_word[9:0]);
      high_hit[e] = buffer_valid[e] & (buffer_word[e] == high_word);
    end
  end

  // select order: bank 0 to 3, buffer 0 and 1, segment, previous, previous_2
  always_comb begin
    low_select = '0;
    high_select = '0;
    if (low_in_memory) begin
      if (low_hit[0]) begin
        low_select[4] = 1'b1;
      end else if (low_hit[1]) begin
        low_select[5] = 1'b1;
      end else begin
        low_select[{2'b00, low_word[1:0]}] = 1'b1;
      end
    end else begin
      low_select[6 + 2'(low_depth)] = 1'b1;
    end
    if (high_in_memory) begin
      if (high_hit[0]) begin
        high_select[4] = 1'b1;
      end else if (high_hit[1]) begin
        high_select[5] = 1'b1;
      end else begin
        high_select[{2'b00, high_word[1:0]}] = 1'b1;
      end
    end else begin
      high_select[6 + 2'(high_depth)] = 1'b1;
    end
  end

  // literal fifo
  logic fifo_write;

  assign lit_ready = rst_n & !flush & (!active | (fifo_count <= 6'd24));
  assign fifo_write = lit_valid & lit_ready & active;

  // last token issued
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      done_issued <= 1'b0;
    end else if (step && last_done) begin
      done_issued <= 1'b1;
    end
  end

  // stage 1 registers
  logic s1_valid;
  logic [3:0] s1_start;
  logic [4:0] s1_match_start;
  logic [4:0] s1_end;
  logic s1_beat;
  logic [9:0] s1_segment;
  logic s1_small;
  logic s1_near;
  logic s1_far;
  logic [3:0] s1_rotation;
  logic [79:0] s1_pattern;
  logic [4:0] s1_literal_base;
  logic [8:0] s1_low_select;
  logic [8:0] s1_high_select;
  logic s1_clock;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= step;
    end
  end

  lzd_clock_gate u_s1_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(step),
    .scan_en(scan_en),
    .gated_clk(s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_start <= position_low;
    s1_match_start <= match_start;
    s1_end <= end_position;
    s1_beat <= beat;
    s1_segment <= segment_index[9:0];
    s1_small <= cur_small;
    s1_near <= cur_near;
    s1_far <= cur_far;
    s1_rotation <= cur_rotation;
    s1_pattern <= repeat_pattern(cur_distance);
    s1_literal_base <= fifo_read_pointer - 5'(position_low);
    s1_low_select <= low_select;
    s1_high_select <= high_select;
  end

  // stage 1: literal alignment, history word pick, byte source indexes, masks
  logic [127:0] literal_aligned;
  logic [127:0] bank_data [4];
  logic [127:0] segment;
  logic [127:0] previous;
  logic [127:0] previous_2;
  logic [127:0] segment_next;
  logic [127:0] pick_low;
  logic [127:0] pick_high;
  logic [79:0] shifted_pattern;
  logic [79:0] source_index;
  logic [15:0] keep_mask;
  logic [15:0] literal_mask;
  logic [15:0] match_mask;
  logic [63:0] high_source;
  logic [63:0] low_source;
  logic s1_same;

  assign s1_same = s1_start != 4'd0;

  // offsets up to 16 replicate from this segment and the one before, offsets 17 to 32
  // read the two finished segments, longer ones the history words
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic keep;
      keep = 5'(j) < 5'(s1_start);
      high_source[4 * j] = (s1_small & keep) | (s1_near & !s1_same);
      high_source[4 * j + 1] = s1_small & !keep;
      high_source[4 * j + 2] = s1_near & s1_same;
      high_source[4 * j + 3] = s1_far;
      low_source[4 * j] = s1_small & !s1_same;
      low_source[4 * j + 1] = (s1_small & s1_same) | (s1_near & !s1_same);
      low_source[4 * j + 2] = s1_near & s1_same;
      low_source[4 * j + 3] = s1_far;
    end
  end

  // history word pick
  always_comb begin
    logic [127:0] candidates [9];
    candidates[0] = bank_data[0];
    candidates[1] = bank_data[1];
    candidates[2] = bank_data[2];
    candidates[3] = bank_data[3];
    candidates[4] = buffer_data[0];
    candidates[5] = buffer_data[1];
    candidates[6] = segment;
    candidates[7] = previous;
    candidates[8] = previous_2;
    pick_low = '0;
    pick_high = '0;
    for (int c = 0; c < 9; c++) begin
      pick_low = pick_low | ({128{s1_low_select[c]}} & candidates[c]);
      pick_high = pick_high | ({128{s1_high_select[c]}} & candidates[c]);
    end
  end

  assign shifted_pattern = s1_pattern << (5 * s1_match_start[3:0]);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      source_index[5 * j +: 5] = 5'(j) + (s1_small ? shifted_pattern[5 * j +: 5] : 5'(s1_rotation));
      keep_mask[j] = 5'(j) < 5'(s1_start);
      literal_mask[j] = (5'(j) >= 5'(s1_start)) && (5'(j) < s1_match_start);
      match_mask[j] = (5'(j) >= s1_match_start) && (5'(j) < s1_end);
    end
  end

  // stage 2 registers
  logic s2_valid;
  logic s2_nonzero;
  logic s2_same;
  logic [63:0] s2_high_source;
  logic [63:0] s2_low_source;
  logic s2_beat;
  logic s2_segment_end;
  logic [4:0] s2_count;
  logic [9:0] s2_segment;
  logic [15:0] s2_keep_mask;
  logic [15:0] s2_literal_mask;
  logic [15:0] s2_match_mask;
  logic [79:0] s2_source_index;
  logic [127:0] s2_literal;
  logic [127:0] s2_history_low;
  logic [127:0] s2_history_high;
  logic s2_clock;
  logic s2_history_clock;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  lzd_clock_gate u_s2_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gated_clk(s2_clock)
  );

  lzd_clock_gate u_s2_history_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(s1_valid & s1_far),
    .scan_en(scan_en),
    .gated_clk(s2_history_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_nonzero <= s1_end != 5'(s1_start);
    s2_same <= s1_same;
    s2_high_source <= high_source;
    s2_low_source <= low_source;
    s2_beat <= s1_beat;
    s2_segment_end <= s1_end[4];
    s2_count <= s1_end;
    s2_segment <= s1_segment;
    s2_keep_mask <= keep_mask;
    s2_literal_mask <= literal_mask;
    s2_match_mask <= match_mask;
    s2_source_index <= source_index;
    s2_literal <= literal_aligned;
  end

  always_ff @(posedge s2_history_clock) begin
    s2_history_low <= pick_low;
    s2_history_high <= pick_high;
  end

  // stage 2: segment assembly
  lzd_segment_builder u_builder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step_valid(s2_valid),
    .step_nonzero(s2_nonzero),
    .same_segment(s2_same),
    .high_select(s2_high_source),
    .low_select(s2_low_source),
    .keep_mask(s2_keep_mask),
    .literal_mask(s2_literal_mask),
    .match_mask(s2_match_mask),
    .source_index(s2_source_index),
    .literal_data(s2_literal),
    .history_low(s2_history_low),
    .history_high(s2_history_high),
    .segment(segment),
    .previous(previous),
    .previous_2(previous_2),
    .segment_next(segment_next)
  );

  // a finished segment is written to the history from the segment register next cycle
  logic [9:0] fresh_word;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fresh_valid <= 1'b0;
    end else begin
      fresh_valid <= s2_valid & s2_segment_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_segment_end) begin
      fresh_word <= s2_segment;
    end
  end

  logic fresh_buffered;

  lzd_history u_history (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .read_low_word(low_word[9:0]),
    .read_high_word(high_word),
    .plan_low(plan_low),
    .plan_high(plan_high),
    .reserve_low(reserve_low),
    .reserve_high(reserve_high),
    .fresh_valid(fresh_valid),
    .fresh_word(fresh_word),
    .fresh_data(segment),
    .bank_data(bank_data),
    .buffer_valid(buffer_valid),
    .buffer_word(buffer_word),
    .buffer_data(buffer_data),
    .buffer_block(buffer_block),
    .fresh_buffered(fresh_buffered)
  );

  lzd_literal_fifo u_literals (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .write_enable(fifo_write),
    .write_count(lit_count),
    .write_data(lit_data),
    .pop_count(step ? literal_take : 5'd0),
    .count(fifo_count),
    .read_pointer(fifo_read_pointer),
    .align_base(s1_literal_base),
    .aligned_data(literal_aligned)
  );

  // output queue
  logic [127:0] queue_data [OUT_DEPTH];
  logic [4:0] queue_count [OUT_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [OUT_DEPTH-1:0] queue_fill;
  logic [OUT_DEPTH-1:0] queue_clock;
  logic enqueue;
  logic out_accept;

  // head register at the port; a beat goes straight to it when the queue is empty
  logic         head_valid;
  logic [127:0] head_data;
  logic [4:0]   head_count;
  logic         head_load;
  logic         bypass;
  logic         queue_push;
  logic         queue_pop;
  logic         head_clock;

  // both outcomes of the port are formed from registers, and out_ready only selects
  logic [1:0] free_if;
  logic [1:0] push_if;
  logic [1:0] pop_if;
  logic [1:0] load_if;
  logic [OUT_DEPTH-1:0] fill_if [2];

  // an accepted beat leaves the credit and the byte count one cycle later, so
  // out_ready reaches neither; the fifth credit covers that cycle
  logic       sent;
  logic       sent_credit;
  logic [4:0] sent_count;

  function automatic logic [4:0] level_step(input logic [4:0] level, input logic up, input logic down);
    if (up && !down) begin
      return {level[3:0], 1'b1};
    end else if (down && !up) begin
      return {1'b0, level[4:1]};
    end
    return level;
  endfunction

  assign enqueue = s2_valid & s2_beat;
  assign out_accept = out_valid & out_ready;
  assign bypass = enqueue & ~queue_fill[0];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      free_if[a] = ~head_valid | (a == 1);
      pop_if[a] = free_if[a] & queue_fill[0];
      push_if[a] = enqueue & ~(bypass & free_if[a]);
      load_if[a] = pop_if[a] | (bypass & free_if[a]);
      fill_if[a] = 4'(level_step(5'(queue_fill), push_if[a], pop_if[a]));
    end
  end

  assign queue_pop = out_ready ? pop_if[1] : pop_if[0];
  assign queue_push = out_ready ? push_if[1] : push_if[0];
  assign head_load = out_ready ? load_if[1] : load_if[0];

  for (genvar e = 0; e < OUT_DEPTH; e++) begin : out_entry
    logic [127:0] stored_data;
    logic [4:0] stored_count;

    lzd_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(out_ready ? push_if[1] & (queue_write == 2'(e)) : push_if[0] & (queue_write == 2'(e))),
      .scan_en(scan_en),
      .gated_clk(queue_clock[e])
    );

    always_ff @(posedge queue_clock[e]) begin
      stored_data <= segment_next;
      stored_count <= s2_count;
    end

    assign queue_data[e] = stored_data;
    assign queue_count[e] = stored_count;
  end

  lzd_clock_gate u_head_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (queue_fill[0]) begin
      head_data <= queue_data[queue_read];
      head_count <= queue_count[queue_read];
    end else begin
      head_data <= segment_next;
      head_count <= s2_count;
    end
  end

  // an abort flushes the queue at its edge; the slice gates valid with the reset
  assign out_valid = head_valid & ~abort;
  assign out_data = head_data;

  // output credit: every beat is reserved when its step issues
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_fill <= '0;
      head_valid <= 1'b0;
      reserved <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      head_valid <= out_ready ? load_if[1] : load_if[0] | head_valid;
      queue_fill <= out_ready ? fill_if[1] : fill_if[0];
      reserved <= level_step(reserved, step & beat, sent_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
      sent_credit <= 1'b0;
    end else begin
      sent <= out_accept;
      sent_credit <= out_accept & ~flush;
    end
    sent_count <= head_count;
  end

  // completion and byte count
  always_ff @(posedge clk) begin
    if (!rst_n || chunk_start) begin
      bytes_out <= '0;
      finished <= 1'b0;
    end else begin
      if (sent) begin
        bytes_out <= bytes_out + 17'(sent_count);
      end
      if (active && !abort && done_issued && (!reserved[0] || (!reserved[1] && sent_credit))) begin
        finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!(queue_push && queue_fill[OUT_DEPTH-1]))
        else $error("output queue overflow");
      assert (!(step && cur_far && lag == 2'd3))
        else $error("history read lag out of range");
    end
  end

endmodule
