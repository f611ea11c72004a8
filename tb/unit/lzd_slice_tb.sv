module lzd_slice_tb;
  import lzd_pkg::*;

  `include "cases.svh"

  localparam int HALF_PERIOD = 469;
  localparam int CASE_TIMEOUT = 600000;
  localparam int MAX_SRC_BYTES = 131072;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #HALF_PERIOD clk = ~clk;

  logic                    cmd_valid;
  logic                    cmd_ready;
  logic [39:0]             cmd_src_addr;
  logic [16:0]             cmd_src_len;
  logic [16:0]             cmd_dst_len;
  logic                    fetch_valid;
  logic                    fetch_ready;
  logic [33:0]             fetch_block;
  logic [2:0]              fetch_stream;
  logic                    in_valid;
  logic                    in_ready;
  logic [127:0]            in_data;
  logic [2:0]              in_stream;
  logic                    in_error;
  logic                    out_valid;
  logic                    out_ready;
  logic [127:0]            out_data;
  logic                    done_valid;
  logic                    done_ready;
  logic [3:0]              done_status;
  logic [16:0]             done_bytes;
  logic [SLICE_CHAINS-1:0] scan_out;

  lzd_slice u_dut (
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_src_addr(cmd_src_addr),
    .cmd_src_len(cmd_src_len),
    .cmd_dst_len(cmd_dst_len),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_block(fetch_block),
    .fetch_stream(fetch_stream),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_stream(in_stream),
    .in_error(in_error),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_status(done_status),
    .done_bytes(done_bytes)
  );

  bit     fast;
  string  case_dir;
  int     seed;
  int     failures;
  longint cycle;

  // chunk in memory
  logic [127:0] src_words [MAX_SRC_BYTES / 16];
  logic [127:0] dst_words [65536 / 16];
  logic [7:0]   src_bytes [MAX_SRC_BYTES];
  logic [7:0]   dst_bytes [65536];
  longint       chunk_address;
  int           chunk_bytes;

  // fetch responder: blocks of one stream return in order, words of different streams interleave
  longint request_block [$];
  int     request_stream [$];
  longint request_due [$];
  int     request_word [$];
  int     owed_beats;
  bit     sending;
  int     send_index;
  bit     send_upper;
  int     error_after_beats;
  int     beats_sent;
  bit     reset_responder;

  // output
  logic [7:0] received [$];
  int         out_beats;
  longint     first_out_cycle;
  longint     last_out_cycle;
  int         fetch_requests;

  function automatic logic [7:0] memory_byte(longint address);
    longint offset;
    offset = address - chunk_address;
    if (offset >= 0 && offset < longint'(chunk_bytes)) begin
      return src_bytes[int'(offset)];
    end
    return 8'(address * 131 + 7);
  endfunction

  always @(posedge clk) begin
    cycle++;

    // reset gating: every handshake output is low while the raw reset is low
    if (!core_rst_n && (cmd_ready || done_valid || fetch_valid || in_ready || out_valid)) begin
      $display("FAIL handshake output high in reset");
      failures++;
    end
    if (scan_out != '0) begin
      $display("FAIL scan_out not tied low");
      failures++;
    end

    if (reset_responder) begin
      request_block.delete();
      request_stream.delete();
      request_due.delete();
      request_word.delete();
      owed_beats = 0;
      sending = 1'b0;
      in_valid <= 1'b0;
    end else begin
      if (cmd_ready && owed_beats != 0) begin
        $display("FAIL cmd_ready with %0d beats owed", owed_beats);
        failures++;
      end

      // requests
      if (fetch_valid && fetch_ready) begin
        longint low;
        longint high;
        low = longint'(fetch_block) * 64;
        high = low + 64;
        if (high <= chunk_address || low >= chunk_address + longint'(chunk_bytes)) begin
          $display("FAIL block %h of stream %0d outside the chunk", fetch_block, fetch_stream);
          failures++;
        end
        request_block.push_back(longint'(fetch_block));
        request_stream.push_back(int'(fetch_stream));
        request_due.push_back(cycle + (fast ? 64'd8 : longint'($urandom_range(8, 60))));
        request_word.push_back(0);
        owed_beats += 4;
        fetch_requests++;
      end

      // beats
      if (in_valid && !in_ready) begin
        $display("FAIL in_ready low with a beat on the port");
        failures++;
      end
      in_valid <= 1'b0;
      in_error <= 1'b0;
      if (!sending) begin
        int choices [$];
        bit seen [8];
        choices.delete();
        for (int s = 0; s < 8; s++) begin
          seen[s] = 1'b0;
        end
        for (int r = 0; r < request_block.size(); r++) begin
          if (!seen[request_stream[r]]) begin
            seen[request_stream[r]] = 1'b1;
            if (request_due[r] <= cycle) begin
              choices.push_back(r);
            end
          end
        end
        if (choices.size() != 0 && (fast || $urandom_range(0, 3) != 0)) begin
          send_index = choices[$urandom_range(0, choices.size() - 1)];
          sending = 1'b1;
          send_upper = 1'b0;
        end
      end
      if (sending) begin
        longint address;
        address = request_block[send_index] * 64 + longint'(request_word[send_index]) * 32 + (send_upper ? 16 : 0);
        for (int k = 0; k < 16; k++) begin
          in_data[8*k +: 8] <= memory_byte(address + longint'(k));
        end
        in_valid <= 1'b1;
        in_stream <= 3'(request_stream[send_index]);
        beats_sent++;
        if (error_after_beats > 0 && beats_sent == error_after_beats) begin
          in_error <= 1'b1;
        end
        owed_beats--;
        if (send_upper) begin
          sending = 1'b0;
          request_word[send_index]++;
          if (request_word[send_index] == 2) begin
            request_block.delete(send_index);
            request_stream.delete(send_index);
            request_due.delete(send_index);
            request_word.delete(send_index);
          end
        end
        send_upper = ~send_upper;
      end
    end

    // output beats
    if (out_valid && out_ready) begin
      for (int k = 0; k < 16; k++) begin
        received.push_back(out_data[8*k +: 8]);
      end
      if (out_beats == 0) begin
        first_out_cycle = cycle;
      end
      last_out_cycle = cycle;
      out_beats++;
    end

    fetch_ready <= fast ? 1'b1 : ($urandom_range(0, 3) != 0);
    out_ready <= fast ? 1'b1 : ($urandom_range(0, 4) != 0);
  end

  task automatic load_case(int index);
    string name;
    name = case_name(index);
    for (int w = 0; w < 65536 / 16; w++) begin
      dst_words[w] = '0;
    end
    $readmemh({case_dir, "/", name, ".src.hex"}, src_words, 0, CASE_SRC_WORDS[index] - 1);
    if (CASE_DST_WORDS[index] > 0) begin
      $readmemh({case_dir, "/", name, ".dst.hex"}, dst_words, 0, CASE_DST_WORDS[index] - 1);
    end
    for (int k = 0; k < MAX_SRC_BYTES; k++) begin
      src_bytes[k] = (k < CASE_SRC_LEN[index]) ? src_words[k / 16][8 * (k % 16) +: 8] : 8'h00;
    end
    for (int k = 0; k < 65536; k++) begin
      dst_bytes[k] = dst_words[k / 16][8 * (k % 16) +: 8];
    end
  endtask

  task automatic run_chunk(string name, int src_len, int dst_len, int status, int raw_size);
    longint start_cycle;
    bit got_done;
    bit passed;
    int got_status;
    int got_bytes;
    int mismatches;
    int expect_beats;

    received.delete();
    out_beats = 0;
    first_out_cycle = 0;
    last_out_cycle = -1;
    fetch_requests = 0;
    beats_sent = 0;
    passed = 1'b1;

    // any alignment, often next to a 4 KB boundary
    chunk_address = (longint'($urandom()) << 8) | longint'($urandom_range(0, 255));
    if ($urandom_range(0, 1) == 1) begin
      chunk_address = (chunk_address | 64'hfff) - longint'($urandom_range(0, 80));
    end
    chunk_address = chunk_address & 64'hff_ffff_ffff;
    if (chunk_address + longint'(src_len) > 64'hff_ffff_ffff) begin
      chunk_address = chunk_address - longint'(src_len);
    end
    chunk_bytes = src_len;

    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_src_addr = 40'(chunk_address);
    cmd_src_len = 17'(src_len);
    cmd_dst_len = 17'(dst_len);
    do begin
      @(posedge clk);
    end while (!(cmd_valid && cmd_ready));
    start_cycle = cycle;
    @(negedge clk);
    cmd_valid = 1'b0;

    got_done = 1'b0;
    while (!got_done) begin
      @(negedge clk);
      done_ready = fast || $urandom_range(0, 2) == 0;
      @(posedge clk);
      if (done_valid && done_ready) begin
        got_done = 1'b1;
        got_status = int'(done_status);
        got_bytes = int'(done_bytes);
        if (out_valid) begin
          $display("FAIL %s done while an output beat waits", name);
          passed = 1'b0;
        end
      end
      if (cycle - start_cycle > longint'(CASE_TIMEOUT)) begin
        $display("FAIL %s timed out", name);
        failures++;
        return;
      end
    end
    @(negedge clk);
    done_ready = 1'b0;

    mismatches = 0;
    expect_beats = (raw_size + 15) / 16;
    if (status == 0) begin
      if (out_beats != expect_beats) begin
        mismatches++;
      end
      for (int k = 0; k < received.size() && k < 16 * expect_beats; k++) begin
        if (received[k] !== ((k < raw_size) ? dst_bytes[k] : 8'h00)) begin
          if (mismatches < 4) begin
            $display("  byte %0d is %02x, expected %02x", k, received[k], (k < raw_size) ? dst_bytes[k] : 8'h00);
          end
          mismatches++;
        end
      end
    end
    if (got_status != status || mismatches != 0
        || (status == 0 && got_bytes != raw_size)
        || (status != 0 && got_bytes != 16 * out_beats)) begin
      passed = 1'b0;
    end
    if (!passed) begin
      failures++;
    end
    $display("%-4s %-24s status %0d (expected %0d) bytes %0d beats %0d mismatches %0d cycles %0d blocks %0d output over %0d cycles",
             passed ? "PASS" : "FAIL", name, got_status, status, got_bytes, out_beats, mismatches,
             cycle - start_cycle, fetch_requests, last_out_cycle - first_out_cycle + 1);
    if (fast && CASE_WORKLOAD[0] != 0 && name.substr(0, 8) == "workload_") begin
      $display("FIGURE %s_bytes_per_cycle %0.3f", name, real'(raw_size) / real'(cycle - start_cycle));
    end
    $fflush();
  endtask

  initial begin
    int runs;
    int small_index;
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    fast = $test$plusargs("fast");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (CASE_LIT_STATES != LIT_STATES) begin
      $display("FAIL cases were written for LIT_STATES %0d", CASE_LIT_STATES);
      $finish;
    end

    failures = 0;
    cycle = 0;
    cmd_valid = 1'b0;
    cmd_src_addr = '0;
    cmd_src_len = '0;
    cmd_dst_len = '0;
    done_ready = 1'b0;
    fetch_ready = 1'b0;
    out_ready = 1'b0;
    in_valid = 1'b0;
    in_error = 1'b0;
    in_data = '0;
    in_stream = '0;
    error_after_beats = 0;
    reset_responder = 1'b1;
    repeat (40) @(posedge clk);
    @(negedge clk);
    core_rst_n = 1'b1;
    reset_responder = 1'b0;

    runs = 0;
    small_index = 0;
    for (int index = 0; index < CASE_COUNT; index++) begin
      load_case(index);
      run_chunk(case_name(index), CASE_SRC_LEN[index], CASE_DST_LEN[index], CASE_STATUS[index],
                CASE_RAW_SIZE[index]);
      runs++;
      if (case_name(index) == "small") begin
        small_index = index;
      end
    end

    // a read error in mid-chunk, then the same chunk again
    load_case(small_index);
    error_after_beats = 20;
    run_chunk("read_error", CASE_SRC_LEN[small_index], CASE_DST_LEN[small_index], int'(STATUS_READ_ERROR),
              CASE_RAW_SIZE[small_index]);
    error_after_beats = 0;
    run_chunk("small_after_read_error", CASE_SRC_LEN[small_index], CASE_DST_LEN[small_index],
              CASE_STATUS[small_index], CASE_RAW_SIZE[small_index]);
    runs += 2;

    // reset in mid-chunk for the minimum 35 cycles, responder dropped with it, then a checked chunk
    load_case(0);
    fork
      begin
        @(negedge clk);
        cmd_valid = 1'b1;
        cmd_src_addr = 40'h12_3456_7890;
        cmd_src_len = 17'(CASE_SRC_LEN[0]);
        cmd_dst_len = 17'(CASE_DST_LEN[0]);
        chunk_address = 64'h12_3456_7890;
        chunk_bytes = CASE_SRC_LEN[0];
        do begin
          @(posedge clk);
        end while (!(cmd_valid && cmd_ready));
        @(negedge clk);
        cmd_valid = 1'b0;
      end
    join
    repeat (3000) @(posedge clk);
    #100;
    core_rst_n = 1'b0;
    #1;
    if (cmd_ready || done_valid || fetch_valid || in_ready || out_valid) begin
      $display("FAIL handshake output high right after reset asserted");
      failures++;
    end
    reset_responder = 1'b1;
    repeat (35) @(posedge clk);
    @(negedge clk);
    core_rst_n = 1'b1;
    reset_responder = 1'b0;
    received.delete();
    run_chunk("workload_0_after_reset", CASE_SRC_LEN[0], CASE_DST_LEN[0], CASE_STATUS[0], CASE_RAW_SIZE[0]);
    runs++;

    if (failures == 0) begin
      $display("RESULT PASS %0d chunks", runs);
    end else begin
      $display("RESULT FAIL %0d failures in %0d chunks", failures, runs);
    end
    $finish;
  end

endmodule
