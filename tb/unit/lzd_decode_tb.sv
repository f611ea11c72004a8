module lzd_decode_tb;
  import lzd_pkg::*;

  `include "cases.svh"

  localparam int HALF_PERIOD = 469;
  localparam int CASE_TIMEOUT = 400000;
  localparam int MAX_SRC_BYTES = 131072;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #HALF_PERIOD clk = ~clk;

  // design ports
  logic        cmd_valid;
  logic        cmd_ready;
  logic [39:0] cmd_src_addr;
  logic [16:0] cmd_src_len;
  logic [16:0] cmd_dst_len;
  logic        done_valid;
  logic        done_ready;
  logic [3:0]  done_status;
  logic [16:0] done_bytes;
  logic        chunk_start;
  logic [39:0] chunk_base;
  logic [16:0] chunk_length;
  logic        stream_start;
  logic [2:0]  stream_id;
  logic [16:0] stream_offset;
  logic [16:0] stream_length;
  logic        chunk_stop;
  logic        owed_idle;
  logic        read_error;
  logic [63:0] window [7] = '{default: '0};
  logic [6:0]  avail [7] = '{default: '0};
  logic        final_bits [7] = '{default: 1'b0};
  logic [6:0]  consume [7];
  logic        tok_valid;
  logic        tok_ready;
  logic [16:0] tok_literals;
  logic [16:0] tok_match;
  logic [14:0] tok_offset;
  logic        tok_last;
  logic        lit_valid;
  logic        lit_ready;
  logic [3:0]  lit_count;
  logic [63:0] lit_data;
  logic        abort;
  logic        finished;
  logic [16:0] bytes_out;

  lzd_decode u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_src_addr(cmd_src_addr),
    .cmd_src_len(cmd_src_len),
    .cmd_dst_len(cmd_dst_len),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_status(done_status),
    .done_bytes(done_bytes),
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
    .consume(consume),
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
    .abort(abort),
    .finished(finished),
    .bytes_out(bytes_out)
  );

  // run options
  bit    fast;
  string case_dir;
  int    seed;
  int    failures;
  longint cycle;

  // chunk under test
  logic [127:0] src_words [MAX_SRC_BYTES / 16];
  logic [127:0] dst_words [65536 / 16];
  logic [7:0]   src_bytes [MAX_SRC_BYTES];
  logic [7:0]   dst_bytes [65536];
  int           expect_status;
  int           expect_size;

  // stream reader model
  int     stream_base [7];
  int     stream_bytes [7];
  int     stream_arrived [7];
  longint stream_position [7];
  bit     stream_open [7];
  int     stream_delay [7];
  int     inject_error_at;

  // copy engine model
  int          token_literals [$];
  int          token_match [$];
  int          token_offset [$];
  bit          token_last [$];
  logic [7:0]  literal_queue [$];
  logic [7:0]  output_bytes [$];
  bit          copy_finished;
  bit          current_active;
  int          current_literals;
  int          current_match;
  int          current_offset;
  bit          current_last;
  bit          copy_error;
  int          output_errors;

  // measurements
  longint first_token_cycle;
  longint last_token_cycle;
  int     token_transfers;
  longint first_literal_cycle;
  longint last_literal_cycle;
  int     literal_transfers;
  int     literal_bytes;

  function automatic logic garbage_bit(int stream, longint position);
    return 1'((position * 2654435761 + stream * 40503 + cycle * 7) >> 13);
  endfunction

  // window, avail and final of every stream from the model state
  task automatic drive_readers();
    for (int s = 0; s < 7; s++) begin
      longint limit;
      longint bits;
      limit = 8 * longint'(stream_arrived[s]);
      bits = limit - stream_position[s];
      for (int b = 0; b < 64; b++) begin
        longint position;
        position = stream_position[s] + longint'(b);
        // bit index by part-select, because a size cast keeps the sign and 3'(position) reads bits 4 to 7 as -4 to -1
        if (stream_open[s] && position < limit) begin
          window[s][b] <= src_bytes[stream_base[s] + int'(position >> 3)][position[2:0]];
        end else begin
          window[s][b] <= garbage_bit(s, position);
        end
      end
      if (!stream_open[s]) begin
        avail[s] <= 7'd0;
        final_bits[s] <= 1'b0;
      end else begin
        avail[s] <= (bits > 64) ? 7'd64 : 7'(bits);
        final_bits[s] <= (stream_arrived[s] == stream_bytes[s]) && (8 * longint'(stream_bytes[s]) - stream_position[s] <= 64);
      end
    end
  endtask

  task automatic reset_copy_model();
    token_literals.delete();
    token_match.delete();
    token_offset.delete();
    token_last.delete();
    literal_queue.delete();
    output_bytes.delete();
    copy_finished = 1'b0;
    copy_error = 1'b0;
    current_active = 1'b0;
    output_errors = 0;
  endtask

  // 16 output bytes a cycle, literals first, then the match
  task automatic run_copy_model();
    int budget;
    budget = 16;
    while (budget > 0 && !copy_finished) begin
      if (!current_active) begin
        if (token_literals.size() == 0) begin
          break;
        end
        current_literals = token_literals.pop_front();
        current_match = token_match.pop_front();
        current_offset = token_offset.pop_front();
        current_last = token_last.pop_front();
        current_active = 1'b1;
        if (current_match != 0 && current_offset > output_bytes.size() + current_literals) begin
          $display("FAIL token offset %0d beyond %0d output bytes reached the copy engine",
                   current_offset, output_bytes.size() + current_literals);
          copy_error = 1'b1;
          failures++;
        end
      end else if (current_literals > 0) begin
        if (literal_queue.size() == 0) begin
          break;
        end
        output_bytes.push_back(literal_queue.pop_front());
        current_literals--;
        budget--;
      end else if (current_match > 0) begin
        if (current_offset <= output_bytes.size()) begin
          output_bytes.push_back(output_bytes[output_bytes.size() - current_offset]);
        end else begin
          output_bytes.push_back(8'h00);
        end
        current_match--;
        budget--;
      end else begin
        current_active = 1'b0;
        if (current_last) begin
          copy_finished = 1'b1;
        end
      end
    end
    if (output_bytes.size() > 65536) begin
      $display("FAIL output passes 65536 bytes");
      copy_error = 1'b1;
      failures++;
      copy_finished = 1'b1;
    end
  endtask

  // model clocking: sample the design before the edge, drive the new reader state after it
  always @(posedge clk) begin
    if (!rst_n) begin
      // every process has its own $urandom generator, so this block seeds its own from +seed
      void'($urandom(seed + 1));
      for (int s = 0; s < 7; s++) begin
        stream_open[s] = 1'b0;
        stream_position[s] = 0;
        stream_arrived[s] = 0;
      end
      reset_copy_model();
    end else begin
      cycle++;

      for (int s = 0; s < 7; s++) begin
        if (consume[s] != 7'd0) begin
          if (!stream_open[s]) begin
            $display("FAIL consume %0d on stream %0d, which is not open", consume[s], s);
            failures++;
          end else if (consume[s] > avail[s]) begin
            $display("FAIL consume %0d over avail %0d on stream %0d", consume[s], avail[s], s);
            failures++;
          end
          stream_position[s] += longint'(consume[s]);
        end
      end

      if (tok_valid && tok_ready) begin
        token_literals.push_back(int'(tok_literals));
        token_match.push_back(int'(tok_match));
        token_offset.push_back(int'(tok_offset));
        token_last.push_back(tok_last);
        if (token_transfers == 0) begin
          first_token_cycle = cycle;
        end
        last_token_cycle = cycle;
        token_transfers++;
      end

      if (lit_valid && lit_ready) begin
        if (lit_count == 4'd0 || lit_count > 4'd8) begin
          $display("FAIL literal count %0d", lit_count);
          failures++;
        end
        for (int k = 0; k < int'(lit_count); k++) begin
          literal_queue.push_back(lit_data[8*k +: 8]);
        end
        if (literal_transfers == 0) begin
          first_literal_cycle = cycle;
        end
        last_literal_cycle = cycle;
        literal_transfers++;
        literal_bytes += int'(lit_count);
      end

      run_copy_model();

      if (chunk_start) begin
        for (int s = 0; s < 7; s++) begin
          stream_open[s] = 1'b0;
        end
        reset_copy_model();
      end
      if (abort) begin
        token_literals.delete();
        token_match.delete();
        token_offset.delete();
        token_last.delete();
        literal_queue.delete();
        current_active = 1'b0;
      end
      if (stream_start) begin
        stream_open[stream_id] = 1'b1;
        stream_base[stream_id] = int'(stream_offset);
        stream_bytes[stream_id] = int'(stream_length);
        stream_position[stream_id] = 0;
        stream_arrived[stream_id] = 0;
        stream_delay[stream_id] = fast ? 0 : 10 + $urandom_range(0, 30);
        if (int'(stream_offset) + int'(stream_length) > int'(chunk_length)) begin
          $display("FAIL stream %0d opened past the chunk", stream_id);
          failures++;
        end
      end

      // data arrives in 16-byte beats after a first delay
      for (int s = 0; s < 7; s++) begin
        if (stream_open[s] && !(stream_start && stream_id == 3'(s))) begin
          if (stream_delay[s] > 0) begin
            stream_delay[s]--;
          end else if (fast) begin
            stream_arrived[s] = stream_bytes[s];
          end else if ($urandom_range(0, 3) != 0) begin
            stream_arrived[s] = (stream_arrived[s] + 16 > stream_bytes[s]) ? stream_bytes[s] : stream_arrived[s] + 16;
          end
        end
      end

      if (inject_error_at > 0) begin
        inject_error_at--;
        if (inject_error_at == 0) begin
          read_error <= 1'b1;
        end
      end
      if (chunk_start) begin
        read_error <= 1'b0;
      end

      finished <= copy_finished;
      bytes_out <= copy_finished ? 17'(output_bytes.size()) : 17'((output_bytes.size() / 16) * 16);
      tok_ready <= fast ? 1'b1 : ((token_literals.size() < 4) && ($urandom_range(0, 3) != 0));
      lit_ready <= fast ? 1'b1 : ((literal_queue.size() < 64) && ($urandom_range(0, 4) != 0));
      owed_idle <= fast ? 1'b1 : ($urandom_range(0, 3) != 0);
    end
  end

  // the reader outputs go by <= because the clock-gate latches are transparent on this edge and read avail
  always @(negedge clk) begin
    drive_readers();
  end

  task automatic load_case(int index);
    string name;
    name = case_name(index);
    for (int w = 0; w < MAX_SRC_BYTES / 16; w++) begin
      src_words[w] = 'x;
    end
    for (int w = 0; w < 65536 / 16; w++) begin
      dst_words[w] = '0;
    end
    $readmemh({case_dir, "/", name, ".src.hex"}, src_words, 0, CASE_SRC_WORDS[index] - 1);
    if (CASE_DST_WORDS[index] > 0) begin
      $readmemh({case_dir, "/", name, ".dst.hex"}, dst_words, 0, CASE_DST_WORDS[index] - 1);
    end
    for (int k = 0; k < MAX_SRC_BYTES; k++) begin
      src_bytes[k] = (k < CASE_SRC_LEN[index]) ? src_words[k / 16][8 * (k % 16) +: 8] : 8'hxx;
    end
    for (int k = 0; k < 65536; k++) begin
      dst_bytes[k] = dst_words[k / 16][8 * (k % 16) +: 8];
    end
  endtask

  // send one command and wait for its done; returns the cycles taken
  task automatic run_chunk(string name, int src_len, int dst_len, int status, int raw_size, output bit passed);
    longint start_cycle;
    bit got_done;
    int got_status;
    int got_bytes;
    int mismatches;

    token_transfers = 0;
    first_token_cycle = 0;
    last_token_cycle = -1;
    first_literal_cycle = 0;
    last_literal_cycle = -1;
    literal_transfers = 0;
    literal_bytes = 0;
    passed = 1'b1;

    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_src_addr = {8'($urandom()), $urandom()};
    cmd_src_len = 17'(src_len);
    cmd_dst_len = 17'(dst_len);
    do begin
      @(posedge clk);
    end while (!(cmd_valid && cmd_ready));
    @(negedge clk);
    start_cycle = cycle;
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
      end
      if (cycle - start_cycle > longint'(CASE_TIMEOUT)) begin
        $display("FAIL %s timed out", name);
        failures++;
        passed = 1'b0;
        return;
      end
    end

    // a done is taken once
    repeat (3) begin
      @(negedge clk);
      done_ready = 1'b1;
      @(posedge clk);
      if (done_valid) begin
        $display("FAIL %s second done after the transfer", name);
        failures++;
        passed = 1'b0;
      end
    end
    @(negedge clk);
    done_ready = 1'b0;

    mismatches = 0;
    if (status == 0) begin
      if (output_bytes.size() != raw_size) begin
        mismatches++;
      end
      for (int k = 0; k < output_bytes.size() && k < raw_size; k++) begin
        if (output_bytes[k] !== dst_bytes[k]) begin
          if (mismatches < 4) begin
            $display("  byte %0d is %02x, expected %02x", k, output_bytes[k], dst_bytes[k]);
          end
          mismatches++;
        end
      end
    end

    if (got_status != status || mismatches != 0 || copy_error
        || (status == 0 && got_bytes != raw_size)
        || (status != 0 && got_bytes != ((output_bytes.size() / 16) * 16))) begin
      passed = 1'b0;
      failures++;
    end
    $display("%-4s %-24s status %0d (expected %0d) bytes %0d output %0d mismatches %0d cycles %0d tokens %0d in %0d cycles literals %0d in %0d transfers over %0d cycles",
             passed ? "PASS" : "FAIL", name, got_status, status, got_bytes, output_bytes.size(), mismatches,
             cycle - start_cycle, token_transfers, last_token_cycle - first_token_cycle + 1,
             literal_bytes, literal_transfers, last_literal_cycle - first_literal_cycle + 1);
    $fflush();
    if (fast && name == "match_only") begin
      $display("FIGURE match_only_cycles_per_token %0.3f",
               real'(last_token_cycle - first_token_cycle + 1) / real'(token_transfers));
    end
    if (fast && (name == "no_matches" || name == "long_literals")) begin
      $display("FIGURE %s_literals_per_cycle %0.3f", name,
               real'(literal_bytes) / real'(last_literal_cycle - first_literal_cycle + 1));
    end
  endtask

  initial begin
    bit passed;
    int runs;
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
    read_error = 1'b0;
    inject_error_at = 0;
    tok_ready = 1'b0;
    lit_ready = 1'b0;
    finished = 1'b0;
    bytes_out = '0;
    owed_idle = 1'b1;
    for (int s = 0; s < 7; s++) begin
      stream_open[s] = 1'b0;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    runs = 0;
    for (int index = 0; index < CASE_COUNT; index++) begin
      load_case(index);
      run_chunk(case_name(index), CASE_SRC_LEN[index], CASE_DST_LEN[index], CASE_STATUS[index],
                CASE_RAW_SIZE[index], passed);
      runs++;
    end

    // recovery after the error cases, then a read error in mid-chunk
    for (int index = 0; index < CASE_COUNT; index++) begin
      if (case_name(index) == "small") begin
        load_case(index);
        run_chunk("small_after_errors", CASE_SRC_LEN[index], CASE_DST_LEN[index], CASE_STATUS[index],
                  CASE_RAW_SIZE[index], passed);
        inject_error_at = 300;
        run_chunk("read_error", CASE_SRC_LEN[index], CASE_DST_LEN[index], int'(STATUS_READ_ERROR),
                  CASE_RAW_SIZE[index], passed);
        inject_error_at = 0;
        run_chunk("small_after_read_error", CASE_SRC_LEN[index], CASE_DST_LEN[index], CASE_STATUS[index],
                  CASE_RAW_SIZE[index], passed);
        runs += 3;
      end
    end

    if (failures == 0) begin
      $display("RESULT PASS %0d chunks", runs);
    end else begin
      $display("RESULT FAIL %0d failures in %0d chunks", failures, runs);
    end
    $finish;
  end

endmodule
