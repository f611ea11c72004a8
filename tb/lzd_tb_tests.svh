  function automatic realtime watchdog_for(input string name);
    int limit_us;
    if ($value$plusargs("watchdog_us=%d", limit_us)) begin
      return realtime'(limit_us) * 1000.0;
    end
    case (name)
      "workload": return 200_000;
      "reset_min": return 400_000;
      "random": return 400_000;
      default: return 200_000;
    endcase
  endfunction

  function automatic logic [39:0] block_of(input logic [39:0] addr);
    return {addr[39:6], 6'd0};
  endfunction

  function automatic int raw_of(input int chunk);
    return scoreboard.chunk_raw[chunk];
  endfunction

  task automatic wait_status(input int bit_low, input int width, input int value, input realtime limit,
                             output logic [31:0] status);
    realtime start;
    start = $realtime;
    forever begin
      read_status(status);
      if (transfer_done && ((status >> bit_low) & ((1 << width) - 1)) == value) begin
        break;
      end
      if ($realtime - start > limit) begin
        fail($sformatf("STATUS %h: field at bit %0d never reached %0d", status, bit_low, value));
        break;
      end
      cfg_cycles(4);
    end
  endtask

  // rate of one chunk over its W beats, against the bound of one token, two literals and 16 bytes a cycle
  function automatic void report_rate(input int chunk);
    longint cycles;
    real rate;
    real bound;
    real tokens;
    real literals;
    real raw;
    cycles = memory.chunk_w_last_cycle[chunk] - memory.chunk_w_first_cycle[chunk];
    if (cycles <= 0) begin
      fail($sformatf("%s: no write window to measure", scoreboard.chunk_name[chunk]));
      return;
    end
    raw = real'(raw_of(chunk));
    tokens = real'(scoreboard.chunk_tokens[chunk]);
    literals = real'(scoreboard.chunk_literals[chunk]);
    rate = real'(memory.chunk_w_bytes[chunk] - memory.chunk_w_first_bytes[chunk]) / real'(cycles);
    bound = tokens;
    if (literals / 2.0 > bound) begin
      bound = literals / 2.0;
    end
    if (raw / 16.0 > bound) begin
      bound = raw / 16.0;
    end
    $display("note: %s on slice %0d: %0.2f bytes per cycle over its writes, %0.3f tokens per cycle, bound %0.2f bytes per cycle",
             scoreboard.chunk_name[chunk], scoreboard.chunk_slice[chunk], rate, rate * tokens / raw, raw / bound);
  endfunction

  // sustained throughput of the texture workload
  task automatic test_workload();
    int chunks [$];
    int rounds;
    int next;
    int free;
    int slices;
    longint total;
    longint cycles;
    logic [31:0] status;
    bit got;

    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 2;
    end
    memory_plain();
    power_on(40);
    reg_write(REG_CTRL, 1);
    total = 0;
    for (int r = 0; r < rounds; r++) begin
      for (int i = 0; i < scoreboard.CASE_COUNT; i++) begin
        if (scoreboard.CASE_WORKLOAD[i] != 0) begin
          load_index(i, random_place(), random_dst(), new_chunk);
          chunks.push_back(new_chunk);
          total += longint'(scoreboard.CASE_RAW_SIZE[i]);
        end
      end
    end
    if (chunks.size() < 8) begin
      fail($sformatf("only %0d workload chunks", chunks.size()));
    end

    // window: from the acknowledge of the first PUSH to the register read that returns the last completion
    first_push_cycle = -1;
    next = 0;
    while (pending(chunks) != 0) begin
      read_status(status);
      free = int'(status[3:0]);
      while (next < chunks.size() && free > 0) begin
        push(chunks[next]);
        next++;
        free--;
      end
      for (int i = 0; i < int'(status[7:4]); i++) begin
        pop(got);
      end
      for (int wait_cycles = 0; wait_cycles < 256 && !irq && next == chunks.size(); wait_cycles++) begin
        @(posedge cfg_clk);
      end
    end
    cycles = last_head_cycle - first_push_cycle;

    slices = 0;
    foreach (chunks[i]) begin
      if (scoreboard.chunk_slice[chunks[i]] >= 0) begin
        slices |= 1 << scoreboard.chunk_slice[chunks[i]];
      end
      $display("note: %s on slice %0d, %0d cycles from PUSH to completion", scoreboard.chunk_name[chunks[i]],
               scoreboard.chunk_slice[chunks[i]],
               longint'((scoreboard.chunk_done_time[chunks[i]] - scoreboard.chunk_push_time[chunks[i]]) / core_period));
    end
    if (slices != 4'hF) begin
      fail($sformatf("workload ran on slices %b only", 4'(slices)));
    end
    $display("note: %0d output bytes in %0d core cycles", total, cycles);
    $display("FIGURE output_bytes_per_cycle %0.2f", real'(total) / real'(cycles));
    finish_checks();
  endtask

  // one chunk alone, then four copies on all slices
  task automatic test_directed(input string name);
    int chunks [$];
    int chunk;
    memory_plain();
    power_on(40);
    load_case(name, chunk);
    ar_log_start();
    run_one(chunk, 100_000);
    check_stream_order(chunk);
    report_rate(chunk);
    for (int i = 0; i < 4; i++) begin
      load_case(name, new_chunk);
      chunks.push_back(new_chunk);
    end
    ar_log_start();
    run(chunks, 100_000);
    ar_log_stop();
    foreach (chunks[i]) begin
      check_stream_order(chunks[i]);
      report_rate(chunks[i]);
    end
    finish_checks();
  endtask

  // sources next to 4 KB boundaries, empty streams, tight destinations
  task automatic test_boundaries();
    int chunks [$];
    int chunk;
    memory_rough();
    power_on(40);

    // the first slot sits at 0x10_0000_0000, so this source starts at 0x10_0000_0FD0
    load_named("stored", 'h0FD0, 'h0FC0, new_chunk);
    chunks.push_back(new_chunk);
    load_named("small", 'h1FF1, 'h1FC0, new_chunk);
    chunks.push_back(new_chunk);
    load_named("match_only", 'h0FFF, 'h0040, new_chunk);
    chunks.push_back(new_chunk);
    load_named("no_matches", 'h0FC1, 'h0FC0, new_chunk);
    chunks.push_back(new_chunk);
    load_named("few_literals", 'h2FFF, 'h0000, new_chunk);
    chunks.push_back(new_chunk);
    load_named("odd_size", 'h003F, 'h0FC0, new_chunk);
    chunks.push_back(new_chunk);
    load_named("overlap", 'h0FE0, 'h1F80, new_chunk);
    chunks.push_back(new_chunk);
    load_stored(100, 64, 'h0FC0, 'h0FC0, 100, 0, new_chunk);
    chunks.push_back(new_chunk);
    load_stored(200, 77, 'h0F90, 'h0FC0, 201, 0, new_chunk);
    chunks.push_back(new_chunk);
    load_stored(4129, 64, 'h0FFF, 'h1FC0, 4129, 0, new_chunk);
    chunks.push_back(new_chunk);
    load_stored(1, 64, 'h0FBF, 'h0FC0, 1, 0, new_chunk);
    chunks.push_back(new_chunk);
    load_stored(300, 64, 'h0F00, 'h0000, 300, 700, new_chunk);
    chunks.push_back(new_chunk);
    load_stored(65536, 64, 'h0FD0, 'h0FC0, 65536, 0, new_chunk);
    chunks.push_back(new_chunk);
    load_stored(4096, 4032, 'h0FC0, 'h0FC0, 4096, 0, new_chunk);
    chunks.push_back(new_chunk);

    foreach (chunks[i]) begin
      for (int stream = 1; stream <= 6; stream++) begin
        if (scoreboard.chunk_case[chunks[i]] >= 0 && memory.chunk_stream_low[chunks[i]][stream]
            == memory.chunk_stream_high[chunks[i]][stream] && (stream <= 2 + scoreboard.CASE_LIT_STATES / 2)
            && memory.read_byte(scoreboard.chunk_src[chunks[i]]) == 8'd1) begin
          $display("note: %s has an empty stream %0d", scoreboard.chunk_name[chunks[i]], stream);
        end
      end
    end
    run(chunks, 150_000);
    finish_checks();
  endtask

  // error cases, each followed by a good chunk on the same slice
  localparam int ERROR_SCENARIOS = 16;

  task automatic error_scenario(input int kind, input int slice);
    int chunk;
    int good;
    logic [39:0] src;
    logic [39:0] dst;
    string names [9];
    names = '{"error_bad_type", "error_bad_lit_states", "error_bad_header", "error_dst_too_small",
              "error_bad_tans_counts", "error_bad_code_lengths", "error_stream_overrun", "error_bad_offset",
              "error_size_mismatch"};

    if (kind < 9) begin
      // slow header blocks, so beats are still owed when the header is rejected
      load_case(names[kind], chunk);
      memory.r_latency_min = 24;
      memory.r_latency_max = 300;
    end else begin
      case (kind)
        9: load_case("small", chunk);
        10: load_case("odd_size", chunk);
        11: load_case("short_tokens", chunk);
        12: load_case("odd_size", chunk);
        default: load_case("small", chunk);
      endcase
      src = scoreboard.chunk_src[chunk];
      dst = scoreboard.chunk_dst[chunk];
      case (kind)
        9: begin
          // the very first header beat fails and the rest are slow
          set_status(chunk, scoreboard.READ_ERROR);
          memory.add_fault(chunk, 0, block_of(src), block_of(src) + 64, SLVERR, 0, 1, 2);
          memory.r_latency_min = 200;
          memory.r_latency_max = 300;
        end
        10: begin
          // a header block fails fast while the other header blocks are still owed
          set_status(chunk, scoreboard.READ_ERROR);
          memory.add_fault(chunk, 0, block_of(src) + 64, block_of(src) + 128, SLVERR, -1, 1, 2);
          memory.r_latency_min = 200;
          memory.r_latency_max = 300;
        end
        11: begin
          // a literal block fails with many bursts outstanding
          set_status(chunk, scoreboard.READ_ERROR);
          memory.add_fault(chunk, 0, block_of(src + 4000), block_of(src + 4000) + 64, DECERR, 1, 1, 2);
          memory.r_latency_min = 100;
          memory.r_latency_max = 200;
        end
        12: begin
          set_status(chunk, scoreboard.WRITE_ERROR);
          memory.add_fault(chunk, 1, dst + 1024, dst + 4096, DECERR, -1, 1, -1);
        end
        13: set_descriptor(chunk, 63, 0, scoreboard.chunk_dst_len[chunk]);
        14: set_descriptor(chunk, scoreboard.chunk_src_len[chunk], 32, scoreboard.chunk_dst_len[chunk]);
        default: set_descriptor(chunk, scoreboard.chunk_src_len[chunk], 0, 0);
      endcase
    end

    run_one(chunk, 50_000);
    memory.r_latency_min = 24;
    memory.r_latency_max = 64;
    memory.clear_faults();
    if (scoreboard.chunk_status[chunk] != scoreboard.BAD_DESCRIPTOR && scoreboard.chunk_slice[chunk] != slice) begin
      fail($sformatf("%s ran on slice %0d, want the lowest idle slice %0d", scoreboard.chunk_name[chunk],
                     scoreboard.chunk_slice[chunk], slice));
    end

    if (kind % 2 == 0) begin
      load_case("small", good);
    end else begin
      load_stored(1000, 64, random_place(), random_dst(), 1000, 0, good);
    end
    run_one(good, 50_000);
    if (scoreboard.chunk_slice[good] != slice) begin
      fail($sformatf("good chunk after %s ran on slice %0d, want %0d", scoreboard.chunk_name[chunk],
                     scoreboard.chunk_slice[good], slice));
    end
  endtask

  // header faults made here from valid chunks, one rule of the header checks each
  localparam int HEADER_FAULTS = 29;

  function automatic void put_word32(input logic [39:0] addr, input longint value);
    for (int i = 0; i < 4; i++) begin
      memory.write_byte(addr + 40'(i), 8'(value >> (8 * i)));
    end
  endfunction

  function automatic int code_length(input logic [39:0] table_addr, input int symbol);
    logic [7:0] value;
    value = memory.read_byte(table_addr + 40'(symbol / 2));
    return (symbol % 2 == 0) ? int'(value[3:0]) : int'(value[7:4]);
  endfunction

  function automatic void put_code_length(input logic [39:0] table_addr, input int symbol, input int length);
    logic [7:0] value;
    value = memory.read_byte(table_addr + 40'(symbol / 2));
    if (symbol % 2 == 0) begin
      value[3:0] = 4'(length);
    end else begin
      value[7:4] = 4'(length);
    end
    memory.write_byte(table_addr + 40'(symbol / 2), value);
  endfunction

  // first symbol whose code length lies in [low, high], or -1
  function automatic int find_length(input logic [39:0] table_addr, input int symbols, input int low,
                                     input int high);
    for (int symbol = 0; symbol < symbols; symbol++) begin
      if (code_length(table_addr, symbol) >= low && code_length(table_addr, symbol) <= high) begin
        return symbol;
      end
    end
    return -1;
  endfunction

  task automatic header_fault(input int variant);
    int chunk;
    int good;
    int status;
    int symbol;
    int literal_streams;
    logic [39:0] src;
    longint raw;

    if (variant < 21 || variant > 24) begin
      load_case("small", chunk);
    end else begin
      load_stored(200, 64, random_place(), random_dst(), 4096, 0, chunk);
    end
    src = scoreboard.chunk_src[chunk];
    raw = longint'(raw_of(chunk));
    literal_streams = scoreboard.CASE_LIT_STATES / 2;
    status = 3;
    symbol = 0;
    case (variant)
      0: begin
        memory.write_byte(src, 8'd2);
        status = 1;
      end
      1: begin
        memory.write_byte(src, 8'd255);
        status = 1;
      end
      2: begin
        memory.write_byte(src + 1, 8'(scoreboard.CASE_LIT_STATES - 2));
        status = 2;
      end
      3: begin
        memory.write_byte(src + 1, 8'd0);
        status = 2;
      end
      4: put_word32(src + 4, 0);
      5: put_word32(src + 4, 65537);
      6: put_word32(src + 8, raw + 1);
      7: put_word32(src + 12, raw + 1);
      8: put_word32(src + 16, scoreboard.chunk_tokens[chunk] + 1);
      9: put_word32(src + 32, 511);
      10: put_word32(src + 36 + 8 * (1 + literal_streams), 40'(scoreboard.chunk_src_len[chunk]));
      11: scoreboard.chunk_src_len[chunk] = 511;
      12: begin
        scoreboard.chunk_dst_len[chunk] = int'(raw) - 1;
        status = 4;
      end
      13, 14: begin
        status = 5;
        symbol = 0;
        while (symbol < 255 && (memory.read_byte(src + 40'(96 + symbol)) == 0
                                || memory.read_byte(src + 40'(96 + symbol)) == 8'hFF)) begin
          symbol++;
        end
        memory.write_byte(src + 40'(96 + symbol),
                          memory.read_byte(src + 40'(96 + symbol)) + ((variant == 13) ? 8'd1 : 8'hFF));
      end
      15: begin
        status = 6;
        symbol = find_length(src + 40'h160, 256, 1, 11);
        put_code_length(src + 40'h160, symbol, code_length(src + 40'h160, symbol) + 1);
      end
      16: begin
        status = 6;
        symbol = find_length(src + 40'h160, 256, 0, 0);
        put_code_length(src + 40'h160, symbol, 12);
      end
      17: begin
        status = 6;
        symbol = find_length(src + 40'h160, 256, 1, 12);
        put_code_length(src + 40'h160, symbol, 13);
      end
      18: begin
        status = 6;
        symbol = 18;
        put_code_length(src + 40'h1E0, 18, 1);
      end
      19: begin
        status = 6;
        symbol = 31;
        put_code_length(src + 40'h1E0, 31, 12);
      end
      20: begin
        status = 6;
        symbol = find_length(src + 40'h1E0, 18, 1, 11);
        put_code_length(src + 40'h1E0, symbol, code_length(src + 40'h1E0, symbol) + 1);
      end
      21: put_word32(src + 52, raw - 1);
      22: put_word32(src + 48, 63);
      23: begin
        // stored payload past a src_len of exactly 64, which the dispatcher must pass on
        scoreboard.chunk_src_len[chunk] = 64;
        put_word32(src + 4, 1);
        put_word32(src + 52, 1);
      end
      24: put_word32(src + 4, 65537);
      25: begin
        // too short for the start values of the first literal decoder
        put_word32(src + 36 + 8 * 2, 1);
        status = 7;
      end
      26: begin
        put_word32(src + 12, 0);
        put_word32(src + 16, 0);
        status = 9;
      end
      27: begin
        put_word32(src + 36, 1);
        status = 7;
      end
      default: begin
        put_word32(src + 44, 1);
        status = 7;
      end
    endcase
    if (symbol < 0) begin
      fail($sformatf("header fault %0d found no symbol to change", variant));
    end
    set_status(chunk, status);
    run_one(chunk, 20_000);
    if (scoreboard.chunk_slice[chunk] != 0) begin
      fail($sformatf("header fault %0d ran on slice %0d", variant, scoreboard.chunk_slice[chunk]));
    end
    load_stored(100 + variant, 64, random_place(), random_dst(), 200, 0, good);
    run_one(good, 20_000);
  endtask

  // one SLVERR beat per chunk, stepped over the beat positions of every slice since the reset
  localparam int SWEEP_SLOTS = 32;

  task automatic error_sweep();
    int chunks [$];
    int blocks;
    int first;
    int next;
    int score;
    int best;
    int left;
    int step;
    logic [SWEEP_SLOTS-1:0] covered [4];

    for (int s = 0; s < 4; s++) begin
      covered[s] = '0;
    end
    left = 4 * SWEEP_SLOTS;
    for (step = 0; step < 2 * SWEEP_SLOTS && left > 0; step++) begin
      // held R beats keep every chunk on its slice until all four have started
      memory.r_hold_slices = 4'hF;
      chunks.delete();
      for (int s = 0; s < 4; s++) begin
        // a header of two or three blocks moves the next chunk's first beat by four or six
        blocks = 2;
        best = -1;
        for (int b = 2; b <= 3; b++) begin
          score = 0;
          for (int o = 0; o < 2; o++) begin
            if (!covered[s][(memory.r_sent[s] + 2 * b + o) % SWEEP_SLOTS]) begin
              score++;
            end
          end
          if (score > best) begin
            best = score;
            blocks = b;
          end
        end
        load_stored(64 * blocks - 64, 64, 64 * int'($urandom_range(63, 0)), random_dst(), 256, 0, new_chunk);
        set_status(new_chunk, scoreboard.READ_ERROR);
        chunks.push_back(new_chunk);
      end
      foreach (chunks[i]) begin
        push(chunks[i]);
      end
      foreach (chunks[i]) begin
        wait_fetching(chunks[i], 5_000);
      end
      core_cycles(8);

      // the error sits on one of the two beats of the first header block, so the header never completes
      for (int s = 0; s < 4; s++) begin
        first = memory.r_sent[s] % SWEEP_SLOTS;
        next = (first + 1) % SWEEP_SLOTS;
        if (!covered[s][first] || covered[s][next]) begin
          memory.r_fault_beat[s] = memory.r_sent[s];
          left -= covered[s][first] ? 0 : 1;
          covered[s][first] = 1;
        end else begin
          memory.r_fault_beat[s] = memory.r_sent[s] + 1;
          left--;
          covered[s][next] = 1;
        end
      end
      memory.r_hold_slices = 0;
      run(chunks, 20_000);
      foreach (chunks[i]) begin
        if (scoreboard.chunk_slice[chunks[i]] != i) begin
          fail($sformatf("sweep chunk %0d ran on slice %0d", i, scoreboard.chunk_slice[chunks[i]]));
        end
      end
    end
    $display("note: read error sweep took %0d steps, %0d beat positions left", step, left);
  endtask

  task automatic test_errors();
    int fillers [$];
    memory_plain();
    power_on(40);
    reg_write(REG_CTRL, 1);
    for (int slice = 0; slice < 4; slice++) begin
      // stalled chunks hold the lower slices, so the dispatcher picks this one
      fillers.delete();
      memory.r_hold_slices = 4'((1 << slice) - 1);
      for (int i = 0; i < slice; i++) begin
        load_stored(2000, 64, random_place(), random_dst(), 2000, 0, new_chunk);
        fillers.push_back(new_chunk);
        push(fillers[i]);
        wait_fetching(fillers[i], 20_000);
      end
      for (int kind = slice; kind < ERROR_SCENARIOS; kind += 4) begin
        error_scenario(kind, slice);
      end
      memory.r_hold_slices = 0;
      run(fillers, 50_000);
      foreach (fillers[i]) begin
        if (scoreboard.chunk_slice[fillers[i]] != i) begin
          fail($sformatf("filler %0d ran on slice %0d", i, scoreboard.chunk_slice[fillers[i]]));
        end
      end
    end
    for (int variant = 0; variant < HEADER_FAULTS; variant++) begin
      header_fault(variant);
    end
    error_sweep();
    finish_checks();
  endtask

  // every used stream of a compressed chunk runs on to the end of a longer source, past the bits it decodes
  function automatic void extend_streams(input int chunk, input int extra);
    logic [39:0] src;
    longint offset;
    int length;
    src = scoreboard.chunk_src[chunk];
    length = scoreboard.chunk_src_len[chunk] + extra;
    for (int i = scoreboard.chunk_src_len[chunk]; i < length; i++) begin
      memory.write_byte(src + 40'(i), 8'($urandom));
    end
    for (int stream = 1; stream <= 2 + scoreboard.CASE_LIT_STATES / 2; stream++) begin
      offset = longint'(memory.read_word32(src + 40'(32 + 8 * (stream - 1))));
      put_word32(src + 40'(36 + 8 * (stream - 1)), longint'(length) - offset);
    end
    scoreboard.chunk_src_len[chunk] = length;
    scoreboard.set_status(chunk, scoreboard.chunk_status[chunk]);
  endfunction

  // one chunk with long streams, run alone
  task automatic late_fetch(input string name);
    int chunk;
    int streams;
    longint data_end [7];
    logic [39:0] src;
    realtime start;
    bit reached;

    load_case(name, chunk);
    src = scoreboard.chunk_src[chunk];
    streams = 2 + scoreboard.CASE_LIT_STATES / 2;
    for (int stream = 1; stream <= streams; stream++) begin
      data_end[stream] = longint'(memory.read_word32(src + 40'(32 + 8 * (stream - 1))))
                       + longint'(memory.read_word32(src + 40'(36 + 8 * (stream - 1))));
    end
    extend_streams(chunk, 4096);
    push(chunk);

    // hold AR once every stream has a block past its data, so the decode never waits on a held block
    start = $realtime;
    do begin
      core_cycles(1);
      reached = 1;
      for (int stream = 1; stream <= streams; stream++) begin
        if (memory.chunk_stream_reach[chunk][stream] < data_end[stream] + 64) begin
          reached = 0;
        end
      end
    end while (!reached && $realtime - start < 50_000);
    memory.ar_hold = 1;
    start = $realtime;
    while (!memory.chunk_final_aw[chunk] && $realtime - start < 20_000) begin
      core_cycles(1);
    end
    if (!reached) begin
      fail($sformatf("%s with long streams: the blocks past the data were never requested", name));
    end else if (!memory.chunk_final_aw[chunk]) begin
      fail($sformatf("%s with long streams: no last burst with AR held", name));
    end
    core_cycles(16);
    memory.ar_hold = 0;
    run_one(chunk, 50_000);
    $display("note: %s with long streams: %0d AR bursts, %0d after the AW burst of its last byte", name,
             memory.chunk_ar_count[chunk], memory.chunk_late_ar[chunk]);
  endtask

  // literal-only stretch under high memory latency
  task automatic test_latency();
    int chunks [$];
    memory_plain();
    memory.ar_ready_pct = 60;
    memory.r_latency_min = 150;
    memory.r_latency_max = 400;
    memory.r_gap_pct = 30;
    power_on(40);
    load_case("no_matches", new_chunk);
    chunks.push_back(new_chunk);
    load_case("offset_16384", new_chunk);
    chunks.push_back(new_chunk);
    load_stored(8000, 64, random_place(), random_dst(), 8000, 0, new_chunk);
    chunks.push_back(new_chunk);
    run(chunks, 150_000);

    // streams longer than their data: with the AR channel held near the end, the slice finishes with room for
    // more blocks and must request none of them
    memory_plain();
    late_fetch("short_tokens");
    late_fetch("no_matches");
    long_streams();
    finish_checks();
  endtask

  // cfg reset alone with chunks running and queued
  task automatic test_reset_cfg();
    int old [$];
    int fresh [$];
    int writing;
    logic [31:0] status;
    realtime start;

    memory_plain();
    power_on(40);
    reg_write(REG_CTRL, 1);
    load_case("offset_16384", new_chunk);
    old.push_back(new_chunk);
    load_case("no_matches", new_chunk);
    old.push_back(new_chunk);
    load_case("few_literals", new_chunk);
    old.push_back(new_chunk);
    load_case("odd_size", new_chunk);
    old.push_back(new_chunk);
    load_case("short_tokens", new_chunk);
    old.push_back(new_chunk);
    load_case("stored", new_chunk);
    old.push_back(new_chunk);
    foreach (old[i]) begin
      push(old[i]);
    end

    // wait until two running chunks are writing
    start = $realtime;
    do begin
      core_cycles(16);
      writing = 0;
      for (int i = 0; i < 4; i++) begin
        if (memory.chunk_w_bytes[old[i]] != 0) begin
          writing++;
        end
      end
    end while (writing < 2 && $realtime - start < 50_000);
    reg_write(REG_SRC_LO, 32'hDEAD_BEEF);
    reg_write(REG_TAG, 32'h0000_BEEF);
    reg_write(REG_DST_LEN, 32'h0001_2345);
    #(real'($urandom_range(3999, 0)) / 1000.0);
    reset_pulse(RESET_CFG, 40.0 + real'($urandom_range(9999, 0)) / 1000.0);

    // access in the first cycle after the reset
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    read_status(status);
    if (status[7:4] != 0 || status[9:8] != 0) begin
      fail($sformatf("STATUS %h after a cfg reset, want no completion and no sticky bit", status));
    end
    expect_read(REG_SRC_LO, 32'hFFFF_FFFF, 0);
    expect_read(REG_TAG, 32'hFFFF_FFFF, 0);
    expect_read(REG_DST_LEN, 32'hFFFF_FFFF, 0);
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 0);
    wait_status(11, 1, 1, 2000, status);
    if (status[3:0] != 8) begin
      fail($sformatf("STATUS %h after a cfg reset, want 8 free entries", status));
    end
    if (scoreboard.orphans() != 0 && !status[10]) begin
      $display("note: orphans finished before the first STATUS read");
    end
    reg_write(REG_CTRL, 1);

    // new chunks run beside the orphans
    load_case("small", new_chunk);
    fresh.push_back(new_chunk);
    load_stored(3000, 64, random_place(), random_dst(), 3000, 0, new_chunk);
    fresh.push_back(new_chunk);
    load_case("match_only", new_chunk);
    fresh.push_back(new_chunk);
    run(fresh, 100_000);
    settle(100_000);
    foreach (old[i]) begin
      if (memory.chunk_ar_count[old[i]] != 0 && memory.chunk_b_bytes[old[i]] != longint'(raw_of(old[i]))) begin
        fail($sformatf("orphaned %s stopped after %0d of %0d bytes", scoreboard.chunk_name[old[i]],
                       memory.chunk_b_bytes[old[i]], raw_of(old[i])));
      end
    end

    // completions waiting in the queue are lost
    fresh.delete();
    load_case("small", new_chunk);
    fresh.push_back(new_chunk);
    load_stored(500, 64, random_place(), random_dst(), 500, 0, new_chunk);
    fresh.push_back(new_chunk);
    foreach (fresh[i]) begin
      push(fresh[i]);
    end
    wait_status(4, 4, 2, 50_000, status);
    @(posedge cfg_clk);
    #(real'($urandom_range(3999, 0)) / 1000.0);
    reset_pulse(RESET_CFG, 32.0);
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_read(REG_COMP_HEAD, 32'hFFFF_FFFF, 0);
    settle(5000);
    read_status(status);
    if (status[7:4] != 0) begin
      fail($sformatf("STATUS %h: completions survived a cfg reset", status));
    end

    // the next chunk runs normally
    load_case("odd_size", new_chunk);
    run_one(new_chunk, 50_000);
    finish_checks();
  endtask

  // core reset alone: in mid-burst, with a PUSH in the first cycle after it, while pushing, with queued work, at a
  // slice's done
  task automatic test_reset_core();
    int old [$];
    int again [$];
    int staged;
    int extra;
    logic [31:0] status;
    logic [39:0] src;
    logic [39:0] dst;
    realtime start;
    realtime ack_time;
    int first_even;
    int first_odd;
    bit tied;

    memory_plain();
    power_on(40);
    reg_write(REG_CTRL, 1);

    // reset with a write burst half sent
    memory.w_ready_pct = 25;
    load_case("offset_16384", new_chunk);
    old.push_back(new_chunk);
    load_case("no_matches", new_chunk);
    old.push_back(new_chunk);
    load_case("few_literals", new_chunk);
    old.push_back(new_chunk);
    load_case("odd_size", new_chunk);
    old.push_back(new_chunk);
    foreach (old[i]) begin
      push(old[i]);
    end
    load_stored(2048, 64, random_place(), random_dst(), 2048, 0, staged);
    src = scoreboard.chunk_src[staged];
    dst = scoreboard.chunk_dst[staged];
    reg_write(REG_SRC_LO, src[31:0]);
    reg_write(REG_SRC_HI, {24'd0, src[39:32]});
    reg_write(REG_SRC_LEN, 32'(scoreboard.chunk_src_len[staged]));
    reg_write(REG_DST_LO, dst[31:0]);
    reg_write(REG_DST_HI, {24'd0, dst[39:32]});
    reg_write(REG_DST_LEN, 32'(scoreboard.chunk_dst_len[staged]));
    reg_write(REG_TAG, {16'd0, scoreboard.chunk_tag[staged]});
    start = $realtime;
    while (!memory.write_midburst() && $realtime - start < 50_000) begin
      @(posedge core_clk);
    end
    if (!memory.write_midburst()) begin
      fail("no write burst in progress to reset");
    end
    #0.2;
    reset_pulse(RESET_CORE, 40.0);
    memory.w_ready_pct = 100;

    // PUSH of the staged descriptor in the first cycle after the reset: taken or dropped, never both
    expect_drop = 1;
    reg_write(REG_PUSH, 0);
    scoreboard.pushed(staged);
    read_status(status);
    if (!status[8]) begin
      fail($sformatf("STATUS %h after a core reset, want CORE_RESET", status));
    end
    if (status[9]) begin
      $display("note: the PUSH right after the core reset was dropped");
      scoreboard.dropped(staged);
      reg_write(REG_STATUS, 32'h0000_0200);
    end
    expect_drop = 0;
    expect_read(REG_SRC_LO, 32'hFFFF_FFFF, src[31:0]);
    expect_read(REG_SRC_HI, 32'hFFFF_FFFF, {24'd0, src[39:32]});
    expect_read(REG_DST_LO, 32'hFFFF_FFFF, dst[31:0]);
    expect_read(REG_TAG, 32'hFFFF_FFFF, {16'd0, scoreboard.chunk_tag[staged]});
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 1);
    reg_write(REG_STATUS, 32'h0000_0100);
    settle(5000);
    read_status(status);
    if (status[9:8] != 0) begin
      fail($sformatf("STATUS %h: sticky bits survived their clear", status));
    end

    // software queues again every chunk without a completion
    foreach (old[i]) begin
      load_index(scoreboard.chunk_case[old[i]], random_place(), random_dst(), new_chunk);
      again.push_back(new_chunk);
    end
    if (scoreboard.chunk_state[staged] == scoreboard.PUSHED) begin
      again.push_back(staged);
    end
    run(again, 150_000);

    // PUSH while the core domain is held in reset
    reset_assert(RESET_CORE);
    cfg_cycles(6);
    read_status(status);
    if (status[11] || !status[8]) begin
      fail($sformatf("STATUS %h in a core reset, want CORE_READY 0 and CORE_RESET 1", status));
    end
    load_stored(512, 64, random_place(), random_dst(), 512, 0, extra);
    expect_drop = 1;
    push(extra);
    read_status(status);
    if (!status[9]) begin
      fail($sformatf("STATUS %h: a PUSH in core reset was not reported as dropped", status));
    end
    scoreboard.dropped(extra);
    reg_write(REG_STATUS, 32'h0000_0200);
    read_status(status);
    if (status[9]) begin
      fail($sformatf("STATUS %h: PUSH_DROPPED survived its clear", status));
    end
    expect_drop = 0;
    cfg_cycles(4);
    reset_release(RESET_CORE);
    settle(5000);
    read_status(status);
    if (status[3:0] != 8 || status[7:4] != 0) begin
      fail($sformatf("STATUS %h after a core reset, want an empty command and completion queue", status));
    end
    reg_write(REG_STATUS, 32'h0000_0100);

    // queued commands and unread completions are lost
    again.delete();
    load_case("small", new_chunk);
    again.push_back(new_chunk);
    load_stored(700, 64, random_place(), random_dst(), 700, 0, new_chunk);
    again.push_back(new_chunk);
    foreach (again[i]) begin
      push(again[i]);
    end
    wait_status(4, 4, 2, 50_000, status);
    old.delete();
    load_case("offset_16384", new_chunk);
    old.push_back(new_chunk);
    load_case("long_literals", new_chunk);
    old.push_back(new_chunk);
    load_case("no_matches", new_chunk);
    old.push_back(new_chunk);
    load_case("odd_size", new_chunk);
    old.push_back(new_chunk);
    load_case("short_tokens", new_chunk);
    old.push_back(new_chunk);
    load_case("match_only", new_chunk);
    old.push_back(new_chunk);
    load_case("stored", new_chunk);
    old.push_back(new_chunk);
    foreach (old[i]) begin
      push(old[i]);
    end
    wait_fetching(old[3], 20_000);
    core_cycles(200);

    // a CORE_RESET clear that lands before the cfg side can see the reset leaves the bit set
    reset_assert(RESET_CORE);
    reg_write(REG_STATUS, 32'h0000_0100);
    ack_time = regs.last_ack_time;
    #(40.0 - ($realtime - reset_time));
    reset_release(RESET_CORE);
    read_status(status);
    if (ack_time - reset_time <= 2.0 * cfg_period && !status[8]) begin
      fail($sformatf("STATUS %h: CORE_RESET cleared by a write %0t into the core reset", status,
                     ack_time - reset_time));
    end
    settle(5000);
    read_status(status);
    if (status[3:0] != 8 || status[7:4] != 0 || !status[8]) begin
      fail($sformatf("STATUS %h after a core reset, want empty queues and CORE_RESET", status));
    end
    expect_read(REG_COMP_HEAD, 32'hFFFF_FFFF, 0);
    reg_write(REG_STATUS, 32'h0000_0100);
    foreach (again[i]) begin
      old.push_back(again[i]);
    end
    again.delete();
    foreach (old[i]) begin
      load_index(scoreboard.chunk_case[old[i]] >= 0 ? scoreboard.chunk_case[old[i]]
                                      : scoreboard.find_case("stored"), random_place(), random_dst(), new_chunk);
      again.push_back(new_chunk);
    end
    run(again, 200_000);

    // Mirrored trials swap the slices' parities and sizes. They name the same first slice only when both slices
    // had a burst ready in the same cycle, and the round robin then starts from slice 0.
    tied = 0;
    for (int shorter = 0; shorter <= 32 && !tied; shorter += 4) begin
      first_burst_trial(160, 0, 160 - shorter, first_even);
      first_burst_trial(160 - shorter, 1, 160, first_odd);
      if (first_even == first_odd) begin
        tied = 1;
        if (first_even != 0) begin
          fail($sformatf("first AW burst after a core reset from slice %0d with slices 0 and 2 ready together",
                         first_even));
        end
      end
    end
    if (!tied) begin
      fail("no trial had bursts of slices 0 and 2 ready in the same cycle");
    end
    reset_at_done();
    finish_checks();
  endtask

  // After a core reset, stored chunks run on slices 0 and 2 while a filler holds slice 1. Their R beats go out on
  // cycles of opposite parity from one even cycle on, so the slice on odd cycles runs a cycle behind.
  task automatic first_burst_trial(input int size0, input int parity0, input int size2, output int first);
    int chunks [$];
    realtime start;

    reset_pulse(RESET_CORE, 40.0);
    recover(RESET_CORE);
    memory_plain();
    memory.r_latency_min = 16;
    memory.r_latency_max = 16;
    memory.r_ordered = 1;
    memory.r_hold_slices = 4'hF;
    load_stored(size0, 64, 'h100, 0, size0, 0, new_chunk);
    chunks.push_back(new_chunk);
    load_stored(100, 64, 'h100, 0, 100, 0, new_chunk);
    chunks.push_back(new_chunk);
    load_stored(size2, 64, 'h100, 0, size2, 0, new_chunk);
    chunks.push_back(new_chunk);
    foreach (chunks[i]) begin
      push(chunks[i]);
    end
    foreach (chunks[i]) begin
      wait_fetching(chunks[i], 5_000);
    end
    core_cycles(64);
    while (memory.cycle % 2 != 0) begin
      core_cycles(1);
    end
    memory.r_slot_parity[0] = parity0;
    memory.r_slot_parity[2] = 1 - parity0;
    memory.r_hold_slices = 4'h2;

    start = $realtime;
    while (memory.aw_since_reset == 0 && $realtime - start < 5_000) begin
      core_cycles(1);
    end
    first = int'(memory.aw_first_id);
    if (memory.aw_since_reset == 0) begin
      fail("first burst trial: no AW burst");
    end
    memory.r_hold_slices = 0;
    run(chunks, 20_000);
    foreach (chunks[i]) begin
      if (scoreboard.chunk_slice[chunks[i]] != i) begin
        fail($sformatf("first burst trial: chunk %0d ran on slice %0d", i, scoreboard.chunk_slice[chunks[i]]));
      end
    end
    memory_plain();
  endtask

  // one reset of minimum length, then the first access and the next chunk
  task automatic recover(input int kind);
    logic [31:0] status;
    if (kind == RESET_CORE) begin
      read_status(status);
      if (!status[8]) begin
        fail($sformatf("STATUS %h right after a core reset, want CORE_RESET", status));
      end
    end else begin
      expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    end
    settle(5000);
    read_status(status);
    if (status[3:0] != 8 || status[7:4] != 0 || status[9]) begin
      fail($sformatf("STATUS %h after reset kind %0d, want empty queues", status, kind));
    end
    if (kind == RESET_CFG && status[8]) begin
      fail($sformatf("STATUS %h: CORE_RESET after a cfg reset alone", status));
    end
    if (kind == RESET_CORE && !status[8]) begin
      fail($sformatf("STATUS %h: CORE_RESET missing after a core reset", status));
    end
    expect_read(REG_COMP_HEAD, 32'hFFFF_FFFF, 0);
    reg_write(REG_STATUS, 32'h0000_0300);
    if (!irq_enable) begin
      reg_write(REG_CTRL, 1);
    end
  endtask

  task automatic small_chunk_check();
    load_stored(64 + int'($urandom_range(192, 0)), 64, random_place(), random_dst(), 512, 0, new_chunk);
    run_one(new_chunk,
            20_000);
  endtask

  task automatic test_reset_min();
    int chunk;
    int steps;
    int kind;
    int chunks [$];
    realtime start;

    memory_plain();
    memory.r_latency_min = 4;
    memory.r_latency_max = 12;
    memory.b_latency_min = 2;
    memory.b_latency_max = 6;
    if (!$value$plusargs("steps=%d", steps)) begin
      steps = 25;
    end

    // power-on reset of minimum length from whatever state the flops start in
    power_on(32);
    reg_write(REG_CTRL, 1);
    small_chunk_check();

    // each cycle of a command crossing from cfg to core
    for (kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 16; k++) begin
        load_stored(256, 64, random_place(), random_dst(), 256, 0, chunk);
        push(chunk);
        core_cycles(k);
        #0.1;
        reset_pulse(kind, 32.0);
        recover(kind);
        small_chunk_check();
      end
    end

    // each cycle of a completion crossing from core to cfg, counted from its last B response
    for (kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < steps; k++) begin
        load_stored(128, 64, random_place(), random_dst(), 128, 0, chunk);
        memory.b_hold = 1;
        push(chunk);
        start = $realtime;
        while (memory.chunk_w_bytes[chunk] < 128 && $realtime - start < 10_000) begin
          @(posedge core_clk);
        end
        core_cycles(4);
        memory.b_hold = 0;
        while (memory.chunk_aw_pending[chunk] != 0 && $realtime - start < 10_000) begin
          @(posedge core_clk);
        end
        core_cycles(k);
        #0.1;
        reset_pulse(kind, 32.0);
        recover(kind);
        small_chunk_check();
      end
    end

    // from random points of mixed traffic
    for (int trial = 0; trial < 6; trial++) begin
      chunks.delete();
      for (int i = 0; i < 6; i++) begin
        load_stored(64 + int'($urandom_range(3000, 0)), 64, random_place(), random_dst(),
                                                4096, 0, new_chunk);
        chunks.push_back(new_chunk);
      end
      load_case("small", new_chunk);
      chunks.push_back(new_chunk);
      load_case("odd_size", new_chunk);
      chunks.push_back(new_chunk);
      foreach (chunks[i]) begin
        push(chunks[i]);
      end
      core_cycles(int'($urandom_range(3000, 50)));
      #(real'($urandom_range(999, 0)) / 1000.0);
      kind = int'($urandom_range(2, 0));
      reset_pulse(kind, 32.0);
      recover(kind);
      small_chunk_check();
    end
    finish_checks();
  endtask

  // completion after the last B, full queues, empty reads, register writes while chunks run
  task automatic test_completion_order();
    int chunk;
    int chunks [$];
    int extra;
    int pushed_count;
    logic [31:0] status;
    logic [31:0] value;
    realtime start;
    bit got;

    memory_plain();
    power_on(40);
    reg_write(REG_CTRL, 1);

    // empty completion queue
    expect_read(REG_COMP_HEAD, 32'hFFFF_FFFF, 0);
    expect_read(REG_COMP_BYTES, 32'hFFFF_FFFF, 0);
    reg_write(REG_COMP_POP, 0);
    reg_write(REG_COMP_POP, 0);
    read_status(status);
    if (status[7:4] != 0 || status[3:0] != 8) begin
      fail($sformatf("STATUS %h after popping an empty queue", status));
    end

    // a 300-byte chunk whose AW is held back, then its B
    memory.aw_hold = 1;
    load_case("small", chunk);
    push(chunk);
    for (int i = 0; i < 200; i++) begin
      pop(got);
    end
    memory.aw_hold = 0;
    memory.b_hold = 1;
    start = $realtime;
    while (memory.chunk_w_bytes[chunk] < longint'(raw_of(chunk)) && $realtime - start < 20_000) begin
      core_cycles(8);
    end
    for (int i = 0; i < 100; i++) begin
      pop(got);
    end
    memory.b_hold = 0;
    run_one(chunk, 20_000);

    // a small chunk behind a write port kept busy by three other slices
    memory.w_ready_pct = 35;
    load_case("offset_16384", new_chunk);
    chunks.push_back(new_chunk);
    load_case("match_only", new_chunk);
    chunks.push_back(new_chunk);
    load_case("no_matches", new_chunk);
    chunks.push_back(new_chunk);
    load_stored(480, 64, random_place(), random_dst(), 480, 0, new_chunk);
    chunks.push_back(new_chunk);
    load_case("small", new_chunk);
    chunks.push_back(new_chunk);
    run(chunks, 200_000);
    memory_plain();

    // full command queue: four chunks stalled on slices and eight queued
    memory.r_hold_slices = 4'hF;
    chunks.delete();
    for (int i = 0; i < 14; i++) begin
      load_stored(256 + 32 * i, 64, random_place(), random_dst(), 1024, 0, new_chunk);
      chunks.push_back(new_chunk);
    end
    pushed_count = 0;
    start = $realtime;
    forever begin
      read_status(status);
      if (status[3:0] == 0 || pushed_count == chunks.size() || $realtime - start > 20_000) begin
        break;
      end
      push(chunks[pushed_count]);
      pushed_count++;
      cfg_cycles(20);
    end
    if (pushed_count < 12 || pushed_count > 13) begin
      fail($sformatf("the command queue filled after %0d pushes, want 12 behind four busy slices",
                     pushed_count));
    end
    for (int i = chunks.size() - 1; i >= pushed_count; i--) begin
      scoreboard.dropped(chunks[i]);
      chunks.delete(i);
    end
    cfg_cycles(50);
    read_status(status);
    if (status[3:0] != 0 || status[15:12] != 4'hF) begin
      fail($sformatf("STATUS %h with the queue full and chunks stalled, want no free entry and four busy slices",
                     status));
    end
    load_stored(100, 64, random_place(), random_dst(), 100, 0, extra);
    expect_drop = 1;
    push(extra);
    read_status(status);
    if (!status[9]) begin
      fail($sformatf("STATUS %h: a PUSH into a full queue was not dropped", status));
    end
    scoreboard.dropped(extra);
    reg_write(REG_STATUS, 32'h0000_0200);
    read_status(status);
    if (status[9]) begin
      fail($sformatf("STATUS %h: PUSH_DROPPED survived its clear", status));
    end
    expect_drop = 0;

    // offsets next to PUSH or above the map queue nothing
    reg_write(16'h002D, 0);
    reg_write(16'h002E, 0);
    reg_write(16'h102C, 0);
    reg_write(16'h802C, 0);
    read_status(status);
    if (status[3:0] != 0) begin
      fail($sformatf("STATUS %h after writes to offsets that are not PUSH", status));
    end

    // full completion queue: the last four slices wait busy
    memory.r_hold_slices = 0;
    wait_status(4, 4, 8, 50_000, status);
    core_cycles(1000);
    read_status(status);
    if (status[7:4] != 8 || status[15:12] != 4'hF) begin
      fail($sformatf("STATUS %h with the completion queue full, want 8 entries and four busy slices", status));
    end
    reg_write(16'h0039, 0);
    reg_write(16'h003A, 0);
    reg_write(16'h1038, 0);
    reg_write(16'h4038, 0);
    read_status(status);
    if (status[7:4] != 8) begin
      fail($sformatf("STATUS %h after writes to offsets that are not COMP_POP", status));
    end

    // a rejected descriptor waits for room in the full completion queue like a finished slice
    load_case("small", extra);
    set_descriptor(extra, scoreboard.chunk_src_len[extra], 0, 0);
    push(extra);
    chunks.push_back(extra);
    core_cycles(200);
    read_status(status);
    if (status[7:4] != 8) begin
      fail($sformatf("STATUS %h with a rejected descriptor behind a full completion queue, want 8 entries", status));
    end

    // IRQ_EN follows within 4 core cycles both ways
    reg_write(REG_CTRL, 0);
    core_cycles(20);
    reg_write(REG_CTRL, 1);
    irq_monitor.expect_level(1, irq_enable_time + 4.0 * core_period + 0.01);
    core_cycles(20);
    run(chunks, 50_000);

    // register writes while chunks run
    chunks.delete();
    load_case("short_tokens", new_chunk);
    chunks.push_back(new_chunk);
    load_case("odd_size", new_chunk);
    chunks.push_back(new_chunk);
    load_case("few_literals", new_chunk);
    chunks.push_back(new_chunk);
    load_case("stored", new_chunk);
    chunks.push_back(new_chunk);
    load_case("overlap", new_chunk);
    chunks.push_back(new_chunk);
    foreach (chunks[i]) begin
      push(chunks[i]);
    end
    for (int round = 0; round < 3; round++) begin
      value = $urandom;
      reg_write(REG_SRC_LO, value);
      expect_read(REG_SRC_LO, 32'hFFFF_FFFF, value);
      reg_write(REG_SRC_HI, ~value);
      expect_read(REG_SRC_HI, 32'hFFFF_FFFF, {24'd0, ~value[7:0]});
      reg_write(REG_SRC_LEN, value);
      expect_read(REG_SRC_LEN, 32'hFFFF_FFFF, {15'd0, value[16:0]});
      reg_write(REG_DST_LO, ~value);
      expect_read(REG_DST_LO, 32'hFFFF_FFFF, ~value);
      reg_write(REG_DST_HI, value);
      expect_read(REG_DST_HI, 32'hFFFF_FFFF, {24'd0, value[7:0]});
      reg_write(REG_DST_LEN, ~value);
      expect_read(REG_DST_LEN, 32'hFFFF_FFFF, {15'd0, ~value[16:0]});
      reg_write(REG_TAG, value);
      expect_read(REG_TAG, 32'hFFFF_FFFF, {16'd0, value[15:0]});
      reg_write(REG_CTRL, {value[31:1], 1'b1});
      expect_read(REG_CTRL, 32'hFFFF_FFFF, 1);
      reg_write(REG_ID, value);
      expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
      reg_write(REG_CONFIG, value);
      expect_read(REG_CONFIG, 32'hFFFF_FFFF, config_value);
      reg_write(REG_STATUS, value & 32'hFFFF_FCFF);
      reg_write(16'h003C, value);
      expect_read(16'h003C, 32'hFFFF_FFFF, 0);
      reg_write(16'h0100, value);
      expect_read(16'h0100, 32'hFFFF_FFFF, 0);
      reg_write(16'hFFFC, value);
      expect_read(16'hFFFC, 32'hFFFF_FFFF, 0);
      expect_read(16'h8030, 32'hFFFF_FFFF, 0);
    end

    // byte offsets inside a register and aliases above the map read 0 and ignore writes
    for (int offset = 1; offset < 4; offset++) begin
      for (int register = 0; register <= 16'h38; register += 4) begin
        expect_read(16'(register + offset), 32'hFFFF_FFFF, 0);
      end
    end
    for (int high = 6; high < 16; high++) begin
      expect_read(16'(1 << high), 32'hFFFF_FFFF, 0);
      expect_read(16'((1 << high) | 16'h0004), 32'hFFFF_FFFF, 0);
      expect_read(16'((1 << high) | 16'h000C), 32'hFFFF_FFFF, 0);
    end
    reg_write(16'h0009, 0);
    reg_write(16'h1008, 0);
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 1);
    reg_write(16'h0011, 32'hFFFF_FFFF);
    reg_write(16'h2010, 32'hFFFF_FFFF);
    expect_read(REG_SRC_LO, 32'hFFFF_FFFF, value);
    run(chunks, 100_000);

    // with every slice idle the dispatcher takes slice 0
    core_cycles(100);
    load_case("small", chunk);
    run_one(chunk, 20_000);
    if (scoreboard.chunk_slice[chunk] != 0) begin
      fail($sformatf("a chunk with every slice idle ran on slice %0d", scoreboard.chunk_slice[chunk]));
    end
    finish_checks();
  endtask

  task automatic test_stored_and_small();
    int chunks [$];
    int sizes [17];
    int raw;
    sizes = '{1, 15, 16, 17, 31, 32, 33, 63, 64, 65, 511, 512, 513, 4095, 4096, 4097, 65536};
    memory_rough();
    power_on(40);
    reg_write(REG_CTRL, 32'($urandom_range(1, 0)));

    load_case("stored", new_chunk);
    chunks.push_back(new_chunk);
    load_case("small", new_chunk);
    chunks.push_back(new_chunk);
    load_case("odd_size", new_chunk);
    chunks.push_back(new_chunk);
    load_case("overlap", new_chunk);
    chunks.push_back(new_chunk);
    load_case("offset_16384", new_chunk);
    chunks.push_back(new_chunk);
    load_case("few_literals", new_chunk);
    chunks.push_back(new_chunk);
    run(chunks, 150_000);

    chunks.delete();
    foreach (sizes[i]) begin
      raw = sizes[i];
      load_stored(raw, 64 + int'($urandom_range(40, 0)) * (i % 2), random_place(),
                                              random_dst(), (i % 2 == 0) ? raw : raw + int'($urandom_range(100, 1)),
                                              0, new_chunk);
      chunks.push_back(new_chunk);
    end
    run(chunks, 150_000);

    // many tiny chunks back to back
    chunks.delete();
    for (int i = 0; i < 24; i++) begin
      load_stored(int'($urandom_range(100, 1)), 64, random_place(), random_dst(),
                                              128, 0, new_chunk);
      chunks.push_back(new_chunk);
    end
    run(chunks, 100_000);
    finish_checks();
  endtask

  // random cases, placements, memory behaviour, bus errors and register traffic
  task automatic test_random();
    int chunks [$];
    int chunk;
    int count;
    int pick;
    int next;
    int free;
    int stream;
    longint low;
    longint high;
    logic [31:0] status;
    bit got;
    string good [10];
    good = '{"short_tokens", "match_only", "overlap", "offset_16384", "no_matches", "few_literals", "stored",
             "small", "odd_size", "long_literals"};

    memory_rough();
    memory.r_interleave = $urandom_range(1, 0);
    power_on(40);
    reg_write(REG_CTRL, 32'($urandom_range(1, 0)));
    if (!$value$plusargs("chunks=%d", count)) begin
      count = 28;
    end

    for (int i = 0; i < count; i++) begin
      pick = int'($urandom_range(99, 0));
      if (pick < 45) begin
        load_case(good[$urandom_range(9, 0)], chunk);
      end else if (pick < 65) begin
        load_stored(int'($urandom_range(6000, 1)), 64 + int'($urandom_range(100, 0)),
                                       random_place(), random_dst(), 6000 + int'($urandom_range(100, 0)), 0, chunk);
      end else if (pick < 80) begin
        do begin
          pick = int'($urandom_range(scoreboard.CASE_COUNT - 1, 0));
        end while (scoreboard.CASE_STATUS[pick] == 0);
        load_index(pick, random_place(), random_dst(), chunk);
      end else if (pick < 90) begin
        // a read error inside the first half of a used stream
        load_case(good[$urandom_range(8, 0)], chunk);
        do begin
          stream = int'($urandom_range(6, 0));
          low = memory.chunk_stream_low[chunk][stream];
          high = memory.chunk_stream_high[chunk][stream];
        end while (high <= low);
        low = low + longint'($urandom_range(int'((high - low) / 2), 0));
        memory.add_fault(chunk, 0, block_of(scoreboard.chunk_src[chunk] + 40'(low)),
                         block_of(scoreboard.chunk_src[chunk] + 40'(low)) + 64,
                         ($urandom_range(1, 0) != 0) ? SLVERR : DECERR, int'($urandom_range(2, 0)) - 1, 1, -1);
        set_status(chunk, scoreboard.READ_ERROR);
      end else if (pick < 95) begin
        load_case(good[$urandom_range(8, 0)], chunk);
        memory.add_fault(chunk, 1, scoreboard.chunk_dst[chunk], scoreboard.chunk_dst[chunk] + 40'(raw_of(chunk)),
                         ($urandom_range(1, 0) != 0) ? SLVERR : DECERR, -1, 1, -1);
        set_status(chunk, scoreboard.WRITE_ERROR);
      end else begin
        load_case("small", chunk);
        case ($urandom_range(2, 0))
          0: set_descriptor(chunk, int'($urandom_range(63, 0)), 0, scoreboard.chunk_dst_len[chunk]);
          1: set_descriptor(chunk, scoreboard.chunk_src_len[chunk], int'($urandom_range(63, 1)),
                                       scoreboard.chunk_dst_len[chunk]);
          default: set_descriptor(chunk, scoreboard.chunk_src_len[chunk], 0, 0);
        endcase
      end
      chunks.push_back(chunk);
    end

    // software with random pacing
    next = 0;
    while (pending(chunks) != 0) begin
      read_status(status);
      free = int'(status[3:0]);
      while (next < chunks.size() && free > 0 && $urandom_range(3, 0) != 0) begin
        push(chunks[next]);
        next++;
        free--;
      end
      if ($urandom_range(3, 0) != 0) begin
        for (int i = 0; i < int'(status[7:4]); i++) begin
          pop(got);
        end
      end
      case ($urandom_range(9, 0))
        0: reg_write(REG_CTRL, 32'($urandom_range(1, 0)));
        1: reg_write(REG_TAG, $urandom);
        2: memory_rough();
        3: memory_plain();
        default: ;
      endcase
      memory.r_interleave = $urandom_range(1, 0);
      cfg_cycles(int'($urandom_range(40, 1)));
    end
    finish_checks();
  endtask
