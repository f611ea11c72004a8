module lzd_stream_fetch_tb;
  import lzd_pkg::*;

  localparam int STREAMS = (LIT_DECODERS + 3 > 7) ? 7 : LIT_DECODERS + 3;
  localparam int TIMEOUT = 400000;

  logic clk;
  logic rst_n;
  logic scan_en;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // device under test
  logic         fetch_valid;
  logic         fetch_ready;
  logic [33:0]  fetch_block;
  logic [2:0]   fetch_stream;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [2:0]   in_stream;
  logic         in_error;
  logic         chunk_start;
  logic [39:0]  chunk_base;
  logic [16:0]  chunk_length;
  logic         stream_start;
  logic [2:0]   stream_id;
  logic [16:0]  stream_offset;
  logic [16:0]  stream_length;
  logic         chunk_stop;
  logic         owed_idle;
  logic         read_error;
  logic [63:0]  window [7];
  logic [6:0]   avail [7];
  logic         final_bits [7];
  logic [6:0]   consume [7];

  lzd_stream_fetch u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_block(fetch_block),
    .fetch_stream(fetch_stream),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_stream(in_stream),
    .in_error(in_error),
    .chunk_start(chunk_start),
    .chunk_base(chunk_base),
    .chunk_length(chunk_length),
    .stream_start(stream_start),
    .stream_id(stream_id),
    .stream_offset(stream_offset),
    .stream_length(stream_length),
    .chunk_stop(chunk_stop),
    .owed_idle(owed_idle),
    .read_error(read_error),
    .window(window),
    .avail(avail),
    .final_bits(final_bits),
    .consume(consume)
  );

  // memory contents: a function of the byte address
  function automatic logic [7:0] data_byte(input logic [39:0] address);
    logic [31:0] x;
    x = address[31:0] ^ {address[39:32], 24'h5bd1e9};
    x = x * 32'h9e3779b1;
    x = x ^ (x >> 16);
    x = x * 32'h85ebca6b;
    x = x ^ (x >> 13);
    return x[7:0];
  endfunction

  function automatic logic [127:0] beat_bytes(input logic [39:0] address);
    logic [127:0] data;
    for (int i = 0; i < 16; i++) begin
      data[8*i +: 8] = data_byte(address + 40'(i));
    end
    return data;
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(32'(high - low), 0));
  endfunction

  int unsigned cycle;
  bit          trace;
  int errors;
  int passes;
  int failures;
  int scenario_errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // chunk as the testbench sees it
  logic [39:0] tb_base;
  int          tb_chunk_length;
  bit          tb_stopped;
  int          tb_chunk_cycle;

  // current start of each stream
  bit          tb_live [7];
  bit          tb_cleared [7];
  bit          restarted [7];
  bit          tb_done [7];
  logic [39:0] tb_start [7];
  int          tb_length [7];
  int          tb_position [7];
  logic [33:0] tb_next_block [7];
  int          tb_blocks [7];
  int          tb_requested [7];
  int          tb_started [7];
  int          tb_limit [7];
  bit          tb_greedy [7];

  // a request presented before a restart or a stop may still be taken once
  bit          tb_old_valid [7];
  logic [33:0] tb_old_block [7];

  // responder
  int          latency_low;
  int          latency_high;
  int          ready_percent;
  int          beat_percent;
  int          error_percent;
  logic [33:0] queue_block [7][64];
  int          queue_time [7][64];
  int          queue_head [7];
  int          queue_count [7];
  int          word_index [7];
  bit          upper_due;
  int          upper_stream;
  logic [39:0] upper_address;
  int          owed_beats;
  bit          error_sent;
  int          error_cycle;
  int          idle_cycles;

  // handshake history
  bit          request_waiting;
  logic [33:0] request_block;
  logic [2:0]  request_stream;

  // coverage counts
  int          count_old_taken;
  int          count_restart_owed;
  int          count_stop_owed;
  int          count_empty;
  int          count_short;
  int          count_clipped;
  int          count_block_cross;

  // commands from the sequencer, applied at the next falling edge
  typedef enum int {COMMAND_NONE, COMMAND_CHUNK, COMMAND_STREAM, COMMAND_STOP} command_t;
  command_t    command;
  logic [39:0] command_base;
  int          command_chunk_length;
  int          command_id;
  int          command_offset;
  int          command_length;

  // rate measurement
  int          measure_stream;
  int          measure_threshold;
  bit          measure_running;
  bit          measure_over;
  int          measure_cycles;
  longint      measure_bits;
  int          measure_starved;
  int          measure_min_avail;

  task automatic apply_command();
    for (int s = 0; s < 7; s++) begin
      restarted[s] = 1'b0;
    end
    case (command)
      COMMAND_CHUNK: begin
        chunk_start = 1'b1;
        chunk_base = command_base;
        chunk_length = 17'(command_chunk_length);
        tb_base = command_base;
        tb_chunk_length = command_chunk_length;
        tb_stopped = 1'b0;
        tb_chunk_cycle = int'(cycle);
        error_sent = 1'b0;
        for (int s = 0; s < 7; s++) begin
          restarted[s] = 1'b1;
          tb_live[s] = 1'b0;
          tb_done[s] = 1'b0;
          tb_cleared[s] = 1'b1;
        end
        if (fetch_valid) begin
          tb_old_valid[fetch_stream] = 1'b1;
          tb_old_block[fetch_stream] = fetch_block;
        end
      end
      COMMAND_STREAM: begin
        int s;
        int clipped;
        logic [39:0] first;
        s = command_id;
        stream_start = 1'b1;
        stream_id = 3'(s);
        stream_offset = 17'(command_offset);
        stream_length = 17'(command_length);
        restarted[s] = 1'b1;
        if (s < STREAMS && tb_live[s] && queue_count[s] != 0) begin
          count_restart_owed++;
        end
        if (fetch_valid && int'(fetch_stream) == s) begin
          tb_old_valid[s] = 1'b1;
          tb_old_block[s] = fetch_block;
        end
        if (command_offset >= tb_chunk_length) begin
          clipped = 0;
        end else if (command_length > tb_chunk_length - command_offset) begin
          clipped = tb_chunk_length - command_offset;
        end else begin
          clipped = command_length;
        end
        first = tb_base + 40'(command_offset);
        tb_live[s] = s < STREAMS;
        tb_done[s] = 1'b0;
        tb_cleared[s] = 1'b0;
        tb_start[s] = first;
        tb_length[s] = clipped;
        tb_position[s] = 0;
        tb_next_block[s] = first[39:6];
        tb_blocks[s] = (clipped == 0) ? 0 : int'(((first + 40'(clipped) - 40'd1) >> 6) - (first >> 6)) + 1;
        tb_requested[s] = 0;
        tb_started[s] = int'(cycle);
        if (s < STREAMS) begin
          if (clipped == 0) begin
            count_empty++;
          end else if (clipped < 16) begin
            count_short++;
          end
          if (clipped != command_length) begin
            count_clipped++;
          end
          if (clipped < 64 && int'(first[5:0]) + clipped > 64) begin
            count_block_cross++;
          end
        end
      end
      COMMAND_STOP: begin
        chunk_stop = 1'b1;
        tb_stopped = 1'b1;
        if (owed_beats != 0) begin
          count_stop_owed++;
        end
        if (fetch_valid) begin
          tb_old_valid[fetch_stream] = 1'b1;
          tb_old_block[fetch_stream] = fetch_block;
        end
      end
      default: begin
      end
    endcase
    command = COMMAND_NONE;
  endtask

  task automatic check_outputs();
    if ($isunknown({fetch_valid, in_ready, owed_idle, read_error})) begin
      fail("control output unknown");
    end
    if (fetch_valid === 1'b1 && $isunknown({fetch_block, fetch_stream})) begin
      fail("fetch request unknown");
    end
    for (int s = 0; s < 7; s++) begin
      if ($isunknown({avail[s], final_bits[s]})) begin
        fail($sformatf("stream %0d avail or final_bits unknown", s));
      end
    end
    if (in_ready !== 1'b1) begin
      fail("in_ready low out of reset");
    end
    if (owed_idle === 1'b1 && owed_beats != 0) begin
      fail($sformatf("owed_idle high with %0d beats owed", owed_beats));
    end
    if (owed_idle !== 1'b1 && owed_beats == 0 && fetch_valid !== 1'b1) begin
      idle_cycles++;
      if (idle_cycles > 3) begin
        fail("owed_idle stays low with nothing owed");
      end
    end else begin
      idle_cycles = 0;
    end
    if (request_waiting) begin
      if (fetch_valid !== 1'b1 || fetch_block !== request_block || fetch_stream !== request_stream) begin
        fail("fetch request changed before it was taken");
      end
    end
    if (error_sent && int'(cycle) >= error_cycle + 2 && read_error !== 1'b1) begin
      fail("read_error not set after an error beat");
    end
    if (!error_sent && int'(cycle) >= tb_chunk_cycle + 2 && read_error !== 1'b0) begin
      fail("read_error set without an error beat");
    end
  endtask

  task automatic respond_fetch();
    bit ready;
    ready = pick(0, 99) < ready_percent;
    fetch_ready = ready;
    request_waiting = fetch_valid === 1'b1 && !ready;
    request_block = fetch_block;
    request_stream = fetch_stream;
    if (fetch_valid === 1'b1 && ready) begin
      int s;
      logic [33:0] block;
      s = int'(fetch_stream);
      block = fetch_block;
      if (tb_old_valid[s] && block == tb_old_block[s]) begin
        tb_old_valid[s] = 1'b0;
        count_old_taken++;
      end else if (tb_stopped) begin
        fail($sformatf("request for stream %0d after chunk_stop", s));
      end else if (s >= STREAMS || !tb_live[s]) begin
        fail($sformatf("request for stream %0d, which was not started", s));
      end else if (tb_requested[s] >= tb_blocks[s]) begin
        fail($sformatf("stream %0d requests block %h past its last block", s, block));
      end else if (block != tb_next_block[s]) begin
        fail($sformatf("stream %0d requests block %h, expected %h", s, block, tb_next_block[s]));
      end else begin
        tb_next_block[s] = tb_next_block[s] + 34'd1;
        tb_requested[s]++;
        if ({block, 6'd0} + 40'd63 < tb_base || {block, 6'd0} >= tb_base + 40'(tb_chunk_length)) begin
          fail($sformatf("block %h lies outside the chunk", block));
        end
      end
      if (trace) begin
        $display("cycle %0d: request stream %0d block %h", cycle, s, block);
      end
      if (queue_count[s] == 64) begin
        fail($sformatf("stream %0d has 64 blocks owed", s));
      end else begin
        queue_block[s][(queue_head[s] + queue_count[s]) % 64] = block;
        queue_time[s][(queue_head[s] + queue_count[s]) % 64] = int'(cycle) + pick(latency_low, latency_high);
        queue_count[s]++;
      end
      owed_beats += 4;
    end
  endtask

  task automatic drive_beat();
    in_valid = 1'b0;
    in_error = 1'b0;
    in_stream = 3'd0;
    in_data = '0;
    if (upper_due) begin
      in_valid = 1'b1;
      in_stream = 3'(upper_stream);
      in_data = beat_bytes(upper_address);
      upper_due = 1'b0;
      owed_beats--;
    end else if (pick(0, 99) < beat_percent) begin
      int candidates [$];
      for (int s = 0; s < 7; s++) begin
        if (queue_count[s] != 0 && queue_time[s][queue_head[s]] <= int'(cycle)) begin
          candidates.push_back(s);
        end
      end
      if (candidates.size() != 0) begin
        int s;
        logic [39:0] address;
        s = candidates[pick(0, candidates.size() - 1)];
        address = {queue_block[s][queue_head[s]], 6'd0} + 40'(32 * word_index[s]);
        if (trace) begin
          $display("cycle %0d: word stream %0d address %h", cycle, s, address);
        end
        in_valid = 1'b1;
        in_stream = 3'(s);
        in_data = beat_bytes(address);
        upper_due = 1'b1;
        upper_stream = s;
        upper_address = address + 40'd16;
        if (word_index[s] == 1) begin
          word_index[s] = 0;
          queue_head[s] = (queue_head[s] + 1) % 64;
          queue_count[s]--;
        end else begin
          word_index[s] = 1;
        end
        owed_beats--;
      end
    end
    if (in_valid && error_percent != 0 && pick(0, 999) < error_percent) begin
      in_error = 1'b1;
      if (!error_sent) begin
        error_sent = 1'b1;
        error_cycle = int'(cycle);
      end
    end
  endtask

  task automatic run_consumers();
    for (int s = 0; s < 7; s++) begin
      int taken;
      taken = 0;
      if (s >= STREAMS) begin
        if (avail[s] !== 7'd0 || final_bits[s] !== 1'b1) begin
          fail($sformatf("unused stream %0d shows data", s));
        end
      end else if (restarted[s]) begin
        taken = 0;
      end else if (!tb_live[s]) begin
        if (tb_cleared[s] && avail[s] !== 7'd0) begin
          fail($sformatf("stream %0d shows %0d bits before it started", s, avail[s]));
        end
      end else begin
        int total;
        int remaining;
        int bits;
        int limit;
        total = 8 * tb_length[s];
        remaining = total - tb_position[s];
        bits = int'(avail[s]);
        if (bits > 64 || bits > remaining) begin
          fail($sformatf("stream %0d shows %0d bits with %0d left", s, bits, remaining));
          bits = 0;
        end
        for (int i = 0; i < bits; i++) begin
          int position;
          logic [7:0] value;
          position = tb_position[s] + i;
          value = data_byte(tb_start[s] + 40'(position >> 3));
          if (window[s][i] !== value[position & 7]) begin
            logic [63:0] expected;
            for (int k = 0; k < 64; k++) begin
              logic [7:0] other;
              int index;
              index = (tb_position[s] + k) >> 3;
              other = data_byte(tb_start[s] + 40'(index));
              expected[k] = other[(tb_position[s] + k) & 7];
            end
            fail($sformatf("stream %0d bit %0d of %0d: window bit %0d wrong, avail %0d, window %h, expected %h",
                           s, position, total, i, bits, window[s], expected));
            break;
          end
        end
        if (final_bits[s] === 1'b1 && bits != remaining) begin
          fail($sformatf("stream %0d final with %0d of %0d bits shown", s, bits, remaining));
        end
        if (final_bits[s] !== 1'b1 && bits > 0 && bits == remaining && remaining <= 64) begin
          fail($sformatf("stream %0d holds its end but final is low", s));
        end
        if (final_bits[s] !== 1'b1 && remaining == 0 && int'(cycle) > tb_started[s] + 6) begin
          fail($sformatf("stream %0d is empty but final stays low", s));
        end

        limit = (bits < tb_limit[s]) ? bits : tb_limit[s];
        if (tb_greedy[s]) begin
          taken = limit;
        end else begin
          case (pick(0, 3))
            0: taken = pick(0, limit);
            1: taken = limit;
            2: taken = pick(0, (limit < 16) ? limit : 16);
            default: taken = pick(limit / 2, limit);
          endcase
        end

        if (s == measure_stream && !measure_over) begin
          if (!measure_running && bits >= measure_threshold) begin
            measure_running = 1'b1;
          end
          if (measure_running) begin
            if (final_bits[s] === 1'b1) begin
              measure_over = 1'b1;
            end else begin
              measure_cycles++;
              measure_bits += longint'(taken);
              if (bits < measure_threshold) begin
                measure_starved++;
              end
              if (bits < measure_min_avail) begin
                measure_min_avail = bits;
              end
            end
          end
        end

        tb_position[s] += taken;
        if (final_bits[s] === 1'b1 && taken == bits) begin
          tb_done[s] = 1'b1;
        end
      end
      consume[s] = 7'(taken);
    end
  endtask

  // every falling edge
  always @(negedge clk) begin
    if (rst_n) begin
      chunk_start = 1'b0;
      stream_start = 1'b0;
      chunk_stop = 1'b0;
      check_outputs();
      apply_command();
      respond_fetch();
      drive_beat();
      run_consumers();
      cycle++;
    end
  end

  // sequencer
  task automatic send_command(input command_t kind);
    command = kind;
    while (command != COMMAND_NONE) begin
      @(posedge clk);
    end
  endtask

  task automatic begin_chunk(input logic [39:0] base, input int length);
    command_base = base;
    command_chunk_length = length;
    send_command(COMMAND_CHUNK);
  endtask

  task automatic begin_stream(input int id, input int offset, input int length, input int limit, input bit greedy);
    command_id = id;
    command_offset = offset;
    command_length = length;
    send_command(COMMAND_STREAM);
    if (id < 7) begin
      tb_limit[id] = limit;
      tb_greedy[id] = greedy;
    end
  endtask

  task automatic stop_chunk();
    send_command(COMMAND_STOP);
  endtask

  function automatic bit streams_done();
    for (int s = 0; s < STREAMS; s++) begin
      if (tb_live[s] && !tb_done[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(input string name);
    int start;
    start = int'(cycle);
    while (!(owed_beats == 0 && owed_idle === 1'b1 && !upper_due)) begin
      @(posedge clk);
      if (int'(cycle) - start > TIMEOUT) begin
        fail($sformatf("%s: beats still owed after %0d cycles", name, TIMEOUT));
        return;
      end
    end
  endtask

  task automatic wait_chunk(input string name);
    int start;
    start = int'(cycle);
    while (!streams_done()) begin
      @(posedge clk);
      if (int'(cycle) - start > TIMEOUT) begin
        fail($sformatf("%s: streams unfinished after %0d cycles", name, TIMEOUT));
        for (int s = 0; s < STREAMS; s++) begin
          if (tb_live[s] && !tb_done[s]) begin
            $display("  stream %0d at bit %0d of %0d, avail %0d", s, tb_position[s], 8 * tb_length[s], avail[s]);
          end
        end
        return;
      end
    end
    wait_drained(name);
  endtask

  task automatic finish_scenario(input string name);
    if (errors == scenario_errors) begin
      passes++;
      $display("PASS %s (cycle %0d)", name, cycle);
    end else begin
      failures++;
      $display("FAIL %s: %0d errors", name, errors - scenario_errors);
    end
    scenario_errors = errors;
  endtask

  task automatic set_responder(input int low, input int high, input int ready, input int beat);
    latency_low = low;
    latency_high = high;
    ready_percent = ready;
    beat_percent = beat;
  endtask

  function automatic logic [39:0] random_base();
    logic [39:0] base;
    base = {8'($urandom), $urandom};
    if (pick(0, 3) == 0) begin
      base = {base[39:12], 12'd0} + 40'h1000 - 40'(pick(1, 300));
    end
    return base;
  endfunction

  function automatic int random_stream_length(input int room);
    int kind;
    kind = pick(0, 19);
    if (kind < 2) begin
      return 0;
    end else if (kind < 5) begin
      return pick(1, 15);
    end else if (kind < 8) begin
      return pick(16, 63);
    end else if (kind < 19) begin
      return pick(64, (room < 3000) ? ((room < 64) ? 64 : room) : 3000);
    end
    return room + pick(1, 500);
  endfunction

  task automatic random_chunk(input int index);
    logic [39:0] base;
    int length;
    int order [$];
    string name;
    bit stop;
    bit restart;
    name = $sformatf("random chunk %0d", index);
    base = random_base();
    case (pick(0, 9))
      0: length = pick(20000, 131071);
      1, 2, 3: length = pick(2000, 20000);
      default: length = pick(64, 2000);
    endcase
    case (pick(0, 2))
      0: set_responder(1, 5, pick(50, 100), pick(50, 100));
      1: set_responder(1, 40, pick(30, 100), pick(30, 100));
      default: set_responder(20, 120, pick(30, 100), pick(30, 100));
    endcase
    error_percent = 0;
    stop = pick(0, 4) == 0;
    restart = pick(0, 2) == 0;
    begin_chunk(base, length);
    for (int s = 0; s < 7; s++) begin
      order.push_back(s);
    end
    for (int k = 6; k > 0; k--) begin
      int other;
      int value;
      other = pick(0, k);
      value = order[k];
      order[k] = order[other];
      order[other] = value;
    end
    foreach (order[k]) begin
      int s;
      int offset;
      s = order[k];
      if (s >= STREAMS && pick(0, 3) != 0) begin
        continue;
      end
      if (s < STREAMS && pick(0, 9) == 0) begin
        continue;
      end
      offset = pick(0, length);
      begin_stream(s, offset, random_stream_length(length - offset), (pick(0, 1) == 0) ? 44 : 64, 1'b0);
      wait_cycles(pick(0, 20));
    end
    if (restart) begin
      int s;
      int offset;
      s = pick(0, STREAMS - 1);
      wait_cycles(pick(1, 200));
      offset = pick(0, length);
      begin_stream(s, offset, random_stream_length(length - offset), 64, 1'b0);
    end
    if (stop) begin
      wait_cycles(pick(1, 300));
      stop_chunk();
      wait_drained(name);
      for (int s = 0; s < STREAMS; s++) begin
        tb_live[s] = 1'b0;
      end
    end else begin
      wait_chunk(name);
    end
    finish_scenario(name);
  endtask

  initial begin
    int seed;
    int chunks;
    bit quick;
    rst_n = 1'b0;
    scan_en = 1'b0;
    fetch_ready = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_stream = 3'd0;
    in_error = 1'b0;
    chunk_start = 1'b0;
    chunk_base = '0;
    chunk_length = '0;
    stream_start = 1'b0;
    stream_id = 3'd0;
    stream_offset = '0;
    stream_length = '0;
    chunk_stop = 1'b0;
    for (int s = 0; s < 7; s++) begin
      consume[s] = 7'd0;
      tb_live[s] = 1'b0;
      tb_cleared[s] = 1'b1;
      restarted[s] = 1'b0;
      tb_done[s] = 1'b0;
      tb_old_valid[s] = 1'b0;
      tb_limit[s] = 64;
      tb_greedy[s] = 1'b0;
      word_index[s] = 0;
      queue_head[s] = 0;
      queue_count[s] = 0;
    end
    cycle = 0;
    count_old_taken = 0;
    count_restart_owed = 0;
    count_stop_owed = 0;
    count_empty = 0;
    count_short = 0;
    count_clipped = 0;
    count_block_cross = 0;
    errors = 0;
    passes = 0;
    failures = 0;
    scenario_errors = 0;
    command = COMMAND_NONE;
    upper_due = 1'b0;
    owed_beats = 0;
    error_sent = 1'b0;
    error_cycle = 0;
    idle_cycles = 0;
    request_waiting = 1'b0;
    tb_chunk_cycle = 0;
    tb_stopped = 1'b0;
    tb_base = '0;
    tb_chunk_length = 0;
    measure_stream = -1;
    measure_threshold = 44;
    measure_over = 1'b0;
    measure_running = 1'b0;
    error_percent = 0;
    set_responder(1, 10, 100, 100);

    quick = $test$plusargs("quick");
    trace = $test$plusargs("trace");
    chunks = quick ? 6 : 60;
    if ($value$plusargs("chunks=%d", seed)) begin
      chunks = seed;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    // directed: edge lengths and alignments
    set_responder(1, 20, 70, 80);
    begin_chunk(40'h12_3456_7FC3, 5000);
    begin_stream(0, 0, 512, 64, 1'b0);
    begin_stream(1, 61, 1, 44, 1'b0);
    begin_stream(2, 100, 0, 44, 1'b0);
    begin_stream(3, 189, 64, 64, 1'b0);
    begin_stream(4, 253, 7, 44, 1'b0);
    wait_chunk("directed short streams");
    finish_scenario("directed short streams");

    begin_chunk(40'h00_0000_0000, 131071);
    for (int s = 0; s < STREAMS; s++) begin
      begin_stream(s, 9000 * s + 3, 4000 + 17 * s, (s % 2 == 0) ? 64 : 44, 1'b0);
    end
    wait_chunk("directed all streams");
    finish_scenario("directed all streams");

    // clipped to the chunk and a stream past the chunk's end
    begin_chunk(40'hFF_FFFF_F000 - 40'd700, 700);
    begin_stream(1, 600, 400, 44, 1'b0);
    begin_stream(2, 700, 100, 44, 1'b0);
    begin_stream(3, 5, 695, 64, 1'b0);
    wait_chunk("clipped streams");
    finish_scenario("clipped streams");

    // restart with blocks still owed
    set_responder(30, 60, 100, 100);
    begin_chunk(40'h01_0000_0020, 20000);
    begin_stream(3, 100, 6000, 64, 1'b0);
    begin_stream(1, 7000, 3000, 44, 1'b0);
    wait_cycles(50);
    begin_stream(3, 12001, 3000, 44, 1'b0);
    wait_cycles(3);
    begin_stream(1, 13, 300, 44, 1'b0);
    begin_stream(1, 15000, 2000, 44, 1'b0);
    wait_chunk("restart with blocks owed");
    finish_scenario("restart with blocks owed");

    // restart while the request register holds the stream's block
    set_responder(10, 30, 8, 100);
    begin_chunk(40'h02_0000_0FF0, 40000);
    for (int round = 0; round < 12; round++) begin
      for (int s = 0; s < STREAMS; s++) begin
        begin_stream(s, pick(0, 30000), pick(100, 5000), 64, 1'b0);
      end
      for (int k = 0; k < 4; k++) begin
        while (fetch_valid !== 1'b1) begin
          @(posedge clk);
        end
        begin_stream(int'(fetch_stream), pick(0, 30000), pick(0, 3000), 64, 1'b0);
      end
    end
    set_responder(10, 30, 100, 100);
    wait_chunk("restart with a request waiting");
    finish_scenario("restart with a request waiting");

    // stop with beats owed
    set_responder(40, 90, 100, 60);
    begin_chunk(40'h03_2100_0007, 60000);
    for (int s = 0; s < STREAMS; s++) begin
      begin_stream(s, 5000 * s, 4000, 64, 1'b0);
    end
    wait_cycles(70);
    if (owed_beats == 0) begin
      fail("stop scenario has no beats owed at the stop");
    end
    stop_chunk();
    wait_cycles(2);
    if (owed_idle !== 1'b0) begin
      fail("owed_idle high right after the stop");
    end
    wait_drained("stop with beats owed");
    for (int s = 0; s < STREAMS; s++) begin
      tb_live[s] = 1'b0;
    end
    wait_cycles(20);
    finish_scenario("stop with beats owed");

    // a read error is sticky until the next chunk
    set_responder(1, 20, 100, 100);
    begin_chunk(40'h07_0000_1234, 9000);
    error_percent = 20;
    begin_stream(1, 30, 3000, 44, 1'b0);
    begin_stream(2, 3100, 3000, 44, 1'b0);
    wait_chunk("read error");
    error_percent = 0;
    if (!error_sent) begin
      fail("read error scenario sent no error beat");
    end
    wait_cycles(10);
    if (read_error !== 1'b1) begin
      fail("read_error dropped before the next chunk");
    end
    finish_scenario("read error");

    // one consumer stalls while the others finish behind long latency
    set_responder(60, 120, 100, 100);
    begin_chunk(40'h05_5555_5555, 90000);
    begin_stream(3, 0, 20000, 0, 1'b0);
    begin_stream(1, 20000, 9000, 44, 1'b0);
    begin_stream(2, 30000, 9000, 44, 1'b0);
    if (STREAMS > 4) begin
      begin_stream(4, 40000, 9000, 44, 1'b0);
    end
    begin_stream(0, 60000, 5000, 64, 1'b0);
    begin
      int start;
      start = int'(cycle);
      while (!(tb_done[0] && tb_done[1] && tb_done[2] && (STREAMS <= 4 || tb_done[4]))) begin
        @(posedge clk);
        if (int'(cycle) - start > TIMEOUT) begin
          fail("other streams blocked by a stalled stream");
          break;
        end
      end
    end
    if (tb_position[3] != 0) begin
      fail("stalled stream consumed");
    end
    tb_limit[3] = 64;
    wait_chunk("stalled stream");
    finish_scenario("stalled stream");

    // sustained rate: 44 bits every cycle on one stream
    for (int pass = 0; pass < 4; pass++) begin
      int s;
      int threshold;
      bit greedy;
      string amounts;
      string name;
      s = (pass == 1) ? 1 : 3;
      threshold = (pass == 2) ? 64 : 44;
      greedy = pass != 3;
      amounts = greedy ? "full" : "random";
      name = $sformatf("sustained %0d bits on stream %0d, %s amounts", threshold, s, amounts);
      set_responder(4, 8, 100, 100);
      measure_stream = s;
      measure_threshold = threshold;
      measure_running = 1'b0;
      measure_over = 1'b0;
      measure_cycles = 0;
      measure_bits = 0;
      measure_starved = 0;
      measure_min_avail = 64;
      begin_chunk(40'h0A_0000_0013, 131071);
      begin_stream(s, 77, quick ? 4000 : 16000, threshold, greedy);
      wait_chunk(name);
      measure_stream = -1;
      $display("RATE stream %0d limit %0d %s: %0d bits in %0d cycles, %0.2f bits per cycle, %0d cycles below %0d, least avail %0d",
               s, threshold, amounts, measure_bits, measure_cycles,
               (measure_cycles == 0) ? 0.0 : real'(measure_bits) / real'(measure_cycles),
               measure_starved, threshold, measure_min_avail);
      if (threshold == 44 && (measure_starved != 0 || measure_cycles == 0)) begin
        fail($sformatf("stream %0d did not sustain 44 bits per cycle", s));
      end
      finish_scenario(name);
    end

    // random chunks
    for (int index = 0; index < chunks; index++) begin
      random_chunk(index);
    end

    $display("COVERAGE empty streams %0d, streams under 16 bytes %0d, clipped %0d, short streams across a block %0d",
             count_empty, count_short, count_clipped, count_block_cross);
    $display("COVERAGE restarts with blocks owed %0d, stops with beats owed %0d, requests taken after a restart or stop %0d",
             count_restart_owed, count_stop_owed, count_old_taken);
    $display("%0d passed, %0d failed", passes, failures);
    if (errors != 0) begin
      $fatal(1, "lzd_stream_fetch_tb: %0d errors", errors);
    end
    $finish;
  end

  // handshake outputs stay low in reset
  always @(negedge clk) begin
    if (!rst_n && (fetch_valid !== 1'b0 || in_ready !== 1'b0)) begin
      $display("ERROR cycle %0d: handshake output high in reset", cycle);
      errors++;
    end
  end

endmodule
