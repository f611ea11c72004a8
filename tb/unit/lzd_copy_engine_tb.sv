module lzd_copy_engine_tb;

  localparam int MAX_BYTES = 65536;
  localparam int WINDOW = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic chunk_start = 1'b0;
  logic abort = 1'b0;
  logic tok_valid = 1'b0;
  logic tok_ready;
  logic [16:0] tok_literals = '0;
  logic [16:0] tok_match = '0;
  logic [14:0] tok_offset = '0;
  logic tok_last = 1'b0;
  logic lit_valid = 1'b0;
  logic lit_ready;
  logic [3:0] lit_count = '0;
  logic [63:0] lit_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [127:0] out_data;
  logic finished;
  logic [16:0] bytes_out;

  always #1 clk = !clk;

  lzd_copy_engine u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .chunk_start(chunk_start),
    .abort(abort),
    .tok_valid(tok_valid),
    .tok_ready(tok_ready),
    .tok_literals(tok_literals),
    .tok_match(tok_match),
    .tok_offset(tok_offset),
    .tok_last(tok_last),
    .lit_valid(lit_valid),
    .lit_ready(lit_ready),
    .lit_count(lit_count),
    .lit_data(lit_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .finished(finished),
    .bytes_out(bytes_out)
  );

  // reference chunk
  int raw_size;
  int token_total;
  int token_literals [MAX_BYTES + 1];
  int token_match [MAX_BYTES + 1];
  int token_offset [MAX_BYTES + 1];
  logic [7:0] literal_stream [MAX_BYTES];
  int literal_total;
  logic [7:0] expected [MAX_BYTES + 16];

  // stimulus settings
  int token_gap_percent;
  int literal_gap_percent;
  int out_stall_percent;
  int offset_mode;

  // run state
  bit running;
  int token_sent;
  int literal_sent;
  int beats_seen;
  int errors;
  longint cycle;
  longint first_beat_cycle;
  longint last_beat_cycle;
  longint stall_cycles;
  longint buffered_writes;
  longint history_writes;
  longint active_cycles;

  function automatic int pick(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int pick_literals();
    int roll;
    roll = pick(0, 99);
    if (roll < 40) return pick(0, 3);
    if (roll < 70) return pick(4, 20);
    if (roll < 90) return pick(21, 100);
    return pick(101, 300);
  endfunction

  function automatic int pick_match();
    int roll;
    roll = pick(0, 99);
    if (roll < 15) return 0;
    if (roll < 65) return pick(3, 10);
    if (roll < 90) return pick(11, 100);
    return pick(101, 2000);
  endfunction

  function automatic int pick_offset(input int limit);
    int roll;
    int cap;
    cap = (limit < WINDOW) ? limit : WINDOW;
    roll = pick(0, 99);
    if (offset_mode == 1 && cap >= 33) begin
      return pick(33, (cap < 100) ? cap : 100);
    end
    if (offset_mode == 2 && cap >= 17) begin
      return (roll < 50) ? pick(17, (cap < 40) ? cap : 40) : pick(1, 16);
    end
    if (roll < 45) return pick(1, (cap < 40) ? cap : 40);
    if (roll < 55) return cap;
    if (roll < 70) return pick(1, (cap < 200) ? cap : 200);
    return pick(1, cap);
  endfunction

  // build tokens and the expected output for one chunk
  task automatic make_random_chunk(input int size);
    int position;
    int literals;
    int match;
    int offset;
    position = 0;
    token_total = 0;
    literal_total = 0;
    while (position < size) begin
      literals = pick_literals();
      if (position == 0 && literals == 0) begin
        literals = 1;
      end
      if (literals > size - position) begin
        literals = size - position;
      end
      match = pick_match();
      if (pick(0, 99) < 3) begin
        literals = 0;
        match = 0;
      end
      if (match > size - position - literals) begin
        match = size - position - literals;
      end
      if (match < 3 || position + literals == 0) begin
        match = 0;
      end
      offset = (match == 0) ? pick(1, 16384) : pick_offset(position + literals);
      add_token(position, literals, match, offset);
    end
    raw_size = position;
  endtask

  task automatic add_token(inout int position, input int literals, input int match, input int offset);
    token_literals[token_total] = literals;
    token_match[token_total] = match;
    token_offset[token_total] = offset;
    token_total++;
    for (int i = 0; i < literals; i++) begin
      logic [7:0] value;
      value = 8'($urandom);
      literal_stream[literal_total] = value;
      literal_total++;
      expected[position] = value;
      position++;
    end
    for (int i = 0; i < match; i++) begin
      expected[position] = expected[position - offset];
      position++;
    end
  endtask

  // directed chunk shapes
  task automatic make_long_match_chunk(input int literals, input int match, input int offset, input int repeats);
    int position;
    position = 0;
    token_total = 0;
    literal_total = 0;
    add_token(position, literals, match, offset);
    for (int r = 1; r < repeats; r++) begin
      add_token(position, 0, match, offset);
    end
    raw_size = position;
  endtask

  task automatic make_short_token_chunk(input int tokens, input int literals, input int match, input int max_offset);
    int position;
    position = 0;
    token_total = 0;
    literal_total = 0;
    add_token(position, 20, 0, 1);
    for (int t = 0; t < tokens; t++) begin
      add_token(position, literals, match, pick(1, max_offset));
    end
    raw_size = position;
  endtask

  // sixteen-byte tokens whose reads keep bank busy together with bank - 1, or with
  // bank + 1 on a share of wobble percent, so that buffered words pile up on it
  task automatic make_bank_pressure_chunk(input int size, input int bank, input int wobble);
    int position;
    int words;
    int low_bank;
    position = 0;
    token_total = 0;
    literal_total = 0;
    add_token(position, 2048, 0, 1);
    while (position + 16 <= size) begin
      low_bank = (pick(0, 99) < wobble) ? bank : bank + 3;
      words = 6 + 4 * pick(0, 12);
      words = words + ((position / 16 - low_bank - words) % 4 + 4) % 4;
      add_token(position, 0, 16, 16 * words - pick(1, 15));
    end
    raw_size = position;
  endtask

  // tokens that often end on a segment boundary, followed by empty tokens, then
  // matches that reach one and two segments back
  task automatic make_boundary_chunk(input int size);
    int position;
    int literals;
    int match;
    position = 0;
    token_total = 0;
    literal_total = 0;
    add_token(position, 64, 0, 1);
    while (position + 80 <= size) begin
      literals = pick(0, 3);
      match = pick(3, 40);
      if (pick(0, 1) == 1) begin
        match = match + (16 - (position + literals + match) % 16) % 16;
      end
      add_token(position, literals, match, pick(1, 40));
      if (position % 16 == 0 || pick(0, 3) == 0) begin
        repeat (pick(1, 2)) add_token(position, 0, 0, pick(1, 40));
      end
    end
    add_token(position, size - position, 0, 1);
    raw_size = position;
  endtask

  task automatic make_far_match_chunk(input int size);
    int position;
    int literals;
    int match;
    position = 0;
    token_total = 0;
    literal_total = 0;
    add_token(position, 300, 0, 1);
    while (position < size) begin
      literals = pick(0, 2);
      match = pick(40, 600);
      if (position + literals + match > size) begin
        literals = 0;
        match = size - position;
        if (match < 3) begin
          literals = match;
          match = 0;
        end
      end
      add_token(position, literals, match, pick(33, (position < 2000) ? position : 2000));
    end
    raw_size = position;
  endtask

  int seed;
  bit traffic_seeded;

  // clocked stimulus and checking
  always @(posedge clk) begin
    // the seed goes to this process too, because a simulator may give each process its own generator
    if (!traffic_seeded) begin
      void'($urandom(seed + 1));
      traffic_seeded = 1'b1;
    end
    cycle++;
    if (running) begin
      int sent;
      int count;
      int literals_left;
      logic [63:0] data;

      // tokens
      sent = token_sent;
      if (tok_valid && tok_ready) begin
        sent = token_sent + 1;
        token_sent = sent;
      end
      if (sent < token_total && pick(0, 99) >= token_gap_percent) begin
        tok_valid <= 1'b1;
        tok_literals <= 17'(token_literals[sent]);
        tok_match <= 17'(token_match[sent]);
        tok_offset <= 15'(token_offset[sent]);
        tok_last <= (sent == token_total - 1);
      end else begin
        tok_valid <= 1'b0;
      end

      // literals
      sent = literal_sent;
      if (lit_valid && lit_ready) begin
        sent = literal_sent + int'(lit_count);
        literal_sent = sent;
      end
      literals_left = literal_total - sent;
      if (literals_left > 0 && pick(0, 99) >= literal_gap_percent) begin
        count = (literal_gap_percent == 0) ? 8 : pick(1, 8);
        if (count > literals_left) begin
          count = literals_left;
        end
        data = '0;
        for (int i = 0; i < count; i++) begin
          data[8 * i +: 8] = literal_stream[sent + i];
        end
        lit_valid <= 1'b1;
        lit_count <= 4'(count);
        lit_data <= data;
      end else begin
        lit_valid <= 1'b0;
      end

      // output beats
      if (out_valid && out_ready) begin
        logic [127:0] want;
        for (int i = 0; i < 16; i++) begin
          int index;
          index = 16 * beats_seen + i;
          want[8 * i +: 8] = (index < raw_size) ? expected[index] : 8'h00;
        end
        if (16 * beats_seen >= raw_size) begin
          $display("ERROR: beat %0d beyond the chunk of %0d bytes", beats_seen, raw_size);
          errors++;
        end else if (out_data !== want) begin
          if (errors < 10) begin
            $display("ERROR: beat %0d: got %032h want %032h", beats_seen, out_data, want);
          end
          errors++;
        end
        if (beats_seen == 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        beats_seen++;
      end
      out_ready <= (pick(0, 99) >= out_stall_percent);

      // engine statistics
      if (u_dut.active) begin
        active_cycles++;
      end
      if (u_dut.history_stall && u_dut.cur_valid && u_dut.progress && !u_dut.done_issued) begin
        stall_cycles++;
      end
      if (u_dut.fresh_valid) begin
        history_writes++;
      end
      if (u_dut.fresh_buffered) begin
        buffered_writes++;
      end
    end else begin
      tok_valid <= 1'b0;
      lit_valid <= 1'b0;
      out_ready <= 1'b0;
    end
  end

  // handshake outputs stay low in reset
  always @(posedge clk) begin
    if (!rst_n && (tok_ready || lit_ready || out_valid)) begin
      $display("ERROR: handshake output high in reset");
      errors++;
    end
  end

  task automatic start_chunk();
    @(posedge clk);
    chunk_start <= 1'b1;
    @(posedge clk);
    chunk_start <= 1'b0;
    token_sent = 0;
    literal_sent = 0;
    beats_seen = 0;
    stall_cycles = 0;
    buffered_writes = 0;
    history_writes = 0;
    active_cycles = 0;
    running = 1'b1;
  endtask

  task automatic run_chunk(input string name);
    longint start;
    longint limit;
    int beats;
    start = cycle;
    limit = 64 * longint'(raw_size) + 2000;
    start_chunk();

    // finished is read after the falling edge, because at the rising edge that takes
    // chunk_start its update has not landed and it may still be high from the last chunk
    @(negedge clk);
    while (!finished && cycle - start < limit) begin
      @(negedge clk);
    end
    repeat (4) @(posedge clk);
    running = 1'b0;
    beats = (raw_size + 15) / 16;
    if (!finished) begin
      $display("ERROR: %s: not finished after %0d cycles (%0d of %0d beats)", name, cycle - start, beats_seen, beats);
      errors++;
    end
    if (beats_seen != beats) begin
      $display("ERROR: %s: %0d beats, expected %0d", name, beats_seen, beats);
      errors++;
    end
    if (int'(bytes_out) != raw_size) begin
      $display("ERROR: %s: bytes_out %0d, expected %0d", name, bytes_out, raw_size);
      errors++;
    end
    $display("%s: %0d bytes, %0d tokens, %0d cycles, errors so far %0d", name, raw_size, token_total,
             last_beat_cycle - first_beat_cycle + 1, errors);
  endtask

  task automatic run_abort(input string name, input int after_beats);
    longint start;
    int beats_at_abort;
    start = cycle;
    start_chunk();
    while (beats_seen < after_beats && cycle - start < 64 * longint'(raw_size) + 2000) begin
      @(posedge clk);
    end
    repeat (pick(0, 5)) @(posedge clk);
    abort <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
    beats_at_abort = beats_seen;
    tok_valid <= 1'b0;
    lit_valid <= 1'b0;
    running = 1'b0;
    out_ready <= 1'b1;
    repeat (200) begin
      @(posedge clk);
      if (out_valid) begin
        $display("ERROR: %s: out_valid after abort", name);
        errors++;
        break;
      end
    end
    out_ready <= 1'b0;
    if (finished) begin
      $display("ERROR: %s: finished after abort", name);
      errors++;
    end
    if (int'(bytes_out) != 16 * beats_at_abort) begin
      $display("ERROR: %s: bytes_out %0d after %0d beats", name, bytes_out, beats_at_abort);
      errors++;
    end
    $display("%s: aborted after %0d beats of %0d", name, beats_at_abort, (raw_size + 15) / 16);
  endtask

  task automatic set_traffic(input int token_gap, input int literal_gap, input int out_stall);
    token_gap_percent = token_gap;
    literal_gap_percent = literal_gap;
    out_stall_percent = out_stall;
  endtask

  real rate;
  real stall_rate;
  int chunks;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("chunks=%d", chunks)) begin
      chunks = 40;
    end
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    running = 1'b0;
    offset_mode = 0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // random chunks under random back-pressure and supply gaps
    for (int c = 0; c < chunks; c++) begin
      set_traffic(pick(0, 50), pick(0, 60), pick(0, 70));
      offset_mode = c % 3;
      make_random_chunk(pick(1, (c % 8 == 0) ? 65536 : 6000));
      run_chunk($sformatf("random %0d", c));
    end

    offset_mode = 0;

    // abort in mid-chunk, then a good chunk
    for (int c = 0; c < 4; c++) begin
      set_traffic(pick(0, 30), pick(0, 30), pick(0, 50));
      make_random_chunk(pick(2000, 20000));
      run_abort($sformatf("abort %0d", c), pick(1, 60));
      make_random_chunk(pick(100, 3000));
      run_chunk($sformatf("after abort %0d", c));
    end

    // full chunk with window-distance matches
    set_traffic(10, 10, 20);
    make_random_chunk(65536);
    run_chunk("full chunk");
    make_long_match_chunk(16384, 2000, 16384, 24);
    run_chunk("offset 16384");

    // far matches with heavy write traffic
    set_traffic(0, 0, 0);
    make_far_match_chunk(65536);
    run_chunk("far matches");
    stall_rate = 100.0 * real'(stall_cycles) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("RESULT far_match_history_stall_percent %0.3f (%0d stall cycles, %0d of %0d words buffered)",
             stall_rate, stall_cycles, buffered_writes, history_writes);

    // history write buffer stalls under adversarial bank use
    for (int bank = 0; bank < 4; bank++) begin
      set_traffic(0, 0, (bank == 3) ? 30 : 0);
      make_bank_pressure_chunk(30000, bank, 25 * bank);
      run_chunk($sformatf("bank pressure %0d", bank));
      stall_rate = 100.0 * real'(stall_cycles) / real'(last_beat_cycle - first_beat_cycle + 1);
      $display("RESULT bank_pressure_%0d_history_stall_percent %0.3f (%0d stall cycles, %0d of %0d words buffered)",
               bank, stall_rate, stall_cycles, buffered_writes, history_writes);
    end

    // empty tokens on segment boundaries
    for (int c = 0; c < 4; c++) begin
      set_traffic(pick(0, 30), pick(0, 30), pick(0, 30));
      make_boundary_chunk(pick(4000, 20000));
      run_chunk($sformatf("boundary %0d", c));
    end

    // near-window offsets at full rate
    set_traffic(0, 0, 0);
    for (int mode = 1; mode <= 2; mode++) begin
      offset_mode = mode;
      make_random_chunk(65536);
      run_chunk($sformatf("offset mode %0d full rate", mode));
    end
    offset_mode = 0;

    // rate a: long match at offset 64
    set_traffic(0, 0, 0);
    make_long_match_chunk(64, 4096, 64, 4);
    run_chunk("rate long match");
    rate = real'(raw_size) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("RESULT long_match_offset_64_bytes_per_cycle %0.2f", rate);
    for (int offset = 16; offset <= 160; offset += 16) begin
      make_long_match_chunk(offset + 1, 4096, offset + 1, 4);
      run_chunk($sformatf("long match offset %0d", offset + 1));
      rate = real'(raw_size) / real'(last_beat_cycle - first_beat_cycle + 1);
      $display("RESULT long_match_offset_%0d_bytes_per_cycle %0.2f stall_cycles %0d", offset + 1, rate, stall_cycles);
    end

    // rate b: one literal and a five-byte match per token, offsets 1 to 20
    make_short_token_chunk(4000, 1, 5, 20);
    run_chunk("rate short tokens");
    rate = real'(raw_size) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("RESULT short_token_bytes_per_cycle %0.2f", rate);

    // rate c: history write buffer stalls over random traffic at full supply
    set_traffic(0, 0, 0);
    make_random_chunk(65536);
    run_chunk("stall random");
    stall_rate = 100.0 * real'(stall_cycles) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("RESULT random_history_stall_percent %0.3f (%0d stall cycles, %0d of %0d words buffered)",
             stall_rate, stall_cycles, buffered_writes, history_writes);

    if (errors == 0) begin
      $display("PASS lzd_copy_engine_tb seed %0d", seed);
    end else begin
      $fatal(1, "FAIL lzd_copy_engine_tb seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
