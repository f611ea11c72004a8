  // AR bursts in handshake order, while the log is on
  bit          ar_log_on = 0;
  int          ar_log_slice [$];
  int          ar_log_stream [$];
  logic [39:0] ar_log_addr [$];
  longint      ar_log_cycle [$];
  longint      aw_last_cycle = -1;

  always @(posedge core_clk) begin
    if (ar_log_on && m_axi_arvalid && m_axi_arready) begin
      ar_log_slice.push_back(int'(m_axi_arid[4:3]));
      ar_log_stream.push_back(int'(m_axi_arid[2:0]));
      ar_log_addr.push_back(m_axi_araddr);
      ar_log_cycle.push_back(core_cycle);
    end
    if (m_axi_awvalid && m_axi_awready) begin
      aw_last_cycle = core_cycle;
    end
  end

  function automatic void ar_log_start();
    ar_log_slice.delete();
    ar_log_stream.delete();
    ar_log_addr.delete();
    ar_log_cycle.delete();
    ar_log_on = 1;
  endfunction

  function automatic void ar_log_stop();
    ar_log_on = 0;
  endfunction

  // Round robin over a slice's streams: once one stream of the chunk has a block requested, every other stream with
  // data has its first request before any stream has a second. The header stream opens alone and is left out.
  function automatic void check_stream_order(input int chunk);
    int slice;
    int stream;
    int requests [7];
    bit used [7];
    logic [39:0] src;
    string order;

    slice = scoreboard.chunk_slice[chunk];
    src = scoreboard.chunk_src[chunk];
    for (int s = 0; s < 7; s++) begin
      requests[s] = 0;
      used[s] = s > 0 && memory.chunk_stream_high[chunk][s] > memory.chunk_stream_low[chunk][s];
    end
    order = "";
    foreach (ar_log_slice[i]) begin
      stream = ar_log_stream[i];
      if (ar_log_slice[i] != slice || !used[stream] || ar_log_addr[i] + 40'd64 <= src
          || ar_log_addr[i] >= src + 40'(scoreboard.chunk_src_len[chunk])) begin
        continue;
      end
      requests[stream]++;
      order = {order, $sformatf(" %0d", stream)};
      if (requests[stream] == 2) begin
        for (int s = 1; s < 7; s++) begin
          if (used[s] && requests[s] == 0) begin
            fail($sformatf("%s on slice %0d: a second block of stream %0d before the first of stream %0d (streams%s)",
                           scoreboard.chunk_name[chunk], slice, stream, s, order));
          end
        end
        return;
      end
    end
  endfunction

  // every used stream of a compressed chunk runs the given length from its own offset, into a longer source
  function automatic void stretch_streams(input int chunk, input int length);
    logic [39:0] src;
    longint stream_end;
    int source_end;

    src = scoreboard.chunk_src[chunk];
    source_end = scoreboard.chunk_src_len[chunk];
    for (int stream = 1; stream <= 2 + scoreboard.CASE_LIT_STATES / 2; stream++) begin
      put_word32(src + 40'(36 + 8 * (stream - 1)), longint'(length));
      stream_end = longint'(memory.read_word32(src + 40'(32 + 8 * (stream - 1)))) + longint'(length);
      if (stream_end > longint'(source_end)) begin
        source_end = int'(stream_end);
      end
    end
    for (int i = scoreboard.chunk_src_len[chunk]; i < source_end; i++) begin
      memory.write_byte(src + 40'(i), 8'($urandom));
    end
    scoreboard.chunk_src_len[chunk] = source_end;
    scoreboard.set_status(chunk, scoreboard.chunk_status[chunk]);
  endfunction

  // streams of over 64 KB, so that each reader starts with more than 8192 lanes
  localparam int LONG_STREAM_BYTES = 65536 + 64;

  task automatic long_streams();
    int chunk;

    memory_plain();
    load_case("short_tokens", chunk);
    stretch_streams(chunk, LONG_STREAM_BYTES);
    run_one(chunk, 50_000);
    if (scoreboard.chunk_slice[chunk] != 0) begin
      fail($sformatf("%s with long streams ran on slice %0d, want slice 0 with every slice idle",
                     scoreboard.chunk_name[chunk], scoreboard.chunk_slice[chunk]));
    end
    $display("note: %s with streams of %0d bytes in a %0d-byte source: %0d AR bursts", scoreboard.chunk_name[chunk],
             LONG_STREAM_BYTES, scoreboard.chunk_src_len[chunk], memory.chunk_ar_count[chunk]);
  endtask

  task automatic test_long_streams();
    power_on(40);
    long_streams();
    finish_checks();
  endtask

  // cycles before the last AW burst over which the core reset steps
  localparam int DONE_RESET_EARLY = 12;
  localparam int DONE_RESET_LATE = 4;

  // A core reset on each cycle around the end of a lone chunk on slice 0, where the slice passes on its done. The last
  // AW burst of a good chunk waits for that done, so a run without a reset gives the distance from the first AR burst
  // to it. The latencies are fixed, so every run repeats that distance.
  task automatic reset_at_done();
    int chunk;
    longint distance;
    longint target;
    realtime start;

    memory_plain();
    memory.r_latency_min = 16;
    memory.r_latency_max = 16;

    // distance from the first AR burst to the last AW burst
    load_stored(100, 64, 'h100, 0, 100, 0, chunk);
    ar_log_start();
    aw_last_cycle = -1;
    run_one(chunk, 20_000);
    if (ar_log_cycle.size() == 0 || aw_last_cycle < 0 || scoreboard.chunk_slice[chunk] != 0) begin
      fail($sformatf("reset at done: the chunk without a reset ran on slice %0d, %0d AR bursts, last AW in cycle %0d",
                     scoreboard.chunk_slice[chunk], ar_log_cycle.size(), aw_last_cycle));
      ar_log_stop();
      return;
    end
    distance = aw_last_cycle - ar_log_cycle[0];
    $display("note: reset at done: %0d cycles from the first AR burst to the last AW burst", distance);

    // the reset steps over the cycles before the last AW burst
    for (int early = DONE_RESET_EARLY; early >= DONE_RESET_LATE; early--) begin
      load_stored(100, 64, 'h100, 0, 100, 0, chunk);
      ar_log_start();
      push(chunk);
      start = $realtime;
      while (ar_log_cycle.size() == 0 && $realtime - start < 10_000) begin
        @(posedge core_clk);
      end
      if (ar_log_cycle.size() == 0) begin
        fail("reset at done: no AR burst");
        break;
      end
      target = ar_log_cycle[0] + distance - longint'(early);
      do begin
        @(posedge core_clk);
        #0.1;
      end while (core_cycle < target);
      reset_pulse(RESET_CORE, 32.0);
      recover(RESET_CORE);
      small_chunk_check();
    end
    ar_log_stop();
    memory_plain();
  endtask

  task automatic test_reset_at_done();
    memory_plain();
    power_on(40);
    reg_write(REG_CTRL, 1);
    reset_at_done();
    finish_checks();
  endtask
