`timescale 1ns/1ps

module lzd_scoreboard;

  `include "cases.svh"

  localparam int CHUNKS = 128;
  localparam int SLOTS = 32;
  localparam int SLOT_BITS = 18;
  localparam logic [39:0] DST_AREA = 40'h2_2000;
  localparam int BUFFER_WORDS = 8448;

  localparam int IDLE = 0;
  localparam int LOADED = 1;
  localparam int PUSHED = 2;
  localparam int DONE = 3;
  localparam int ORPHAN = 4;
  localparam int CANCELLED = 5;

  localparam int OK = 0;
  localparam int BAD_DST_TOO_SMALL = 4;
  localparam int STREAM_OVERRUN = 7;
  localparam int SIZE_MISMATCH = 9;
  localparam int READ_ERROR = 10;
  localparam int WRITE_ERROR = 11;
  localparam int BAD_DESCRIPTOR = 12;

  // A slice requests no block after its last output beat. Requests raised before it may still stand in the
  // slice's request register, the link, the read engine's slot for the slice and the AR stage, port and skid.
  localparam int LATE_AR_LIMIT = 6;

  int errors = 0;
  int completions = 0;
  int bad_expect = 0;

  // chunk records, indexed like the memory's chunk table
  int          chunk_state [CHUNKS];
  int          chunk_case [CHUNKS];
  string       chunk_name [CHUNKS];
  logic [15:0] chunk_tag [CHUNKS];
  logic [39:0] chunk_src [CHUNKS];
  logic [39:0] chunk_dst [CHUNKS];
  int          chunk_src_len [CHUNKS];
  int          chunk_dst_len [CHUNKS];
  int          chunk_raw [CHUNKS];
  int          chunk_status [CHUNKS];
  int          chunk_slot [CHUNKS];
  int          chunk_slice [CHUNKS];
  int          chunk_bytes [CHUNKS];
  longint      chunk_tokens [CHUNKS];
  longint      chunk_literals [CHUNKS];
  bit          chunk_check_prefix [CHUNKS];
  realtime     chunk_push_time [CHUNKS];
  realtime     chunk_done_time [CHUNKS];
  int          slot_owner [SLOTS];
  int          next_slot = 0;
  int          next_chunk = 0;
  int          tag_chunk [int];
  logic [15:0] next_tag = 0;

  logic [127:0] words [BUFFER_WORDS];

  initial begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_owner[i] = -1;
    end
    for (int i = 0; i < CHUNKS; i++) begin
      chunk_state[i] = IDLE;
      chunk_slot[i] = -1;
    end
    if (!$value$plusargs("inject_bad_expect=%d", bad_expect)) begin
      bad_expect = 0;
    end
    next_tag = 16'($urandom);
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0t scoreboard: %s", $realtime, message);
  endfunction

  function automatic int find_case(input string name);
    for (int i = 0; i < CASE_COUNT; i++) begin
      if (case_name(i) == name) begin
        return i;
      end
    end
    $display("BENCH FAIL case %s is not in cases.svh", name);
    errors++;
    return -1;
  endfunction

  // every slot sits below its own upper address bits, so a wrong high bit misses the chunk table
  function automatic logic [39:0] slot_base(input int slot);
    logic [16:0] high;
    high = (slot == 0) ? 17'h02000 : 17'((slot * 32'h0A5B3) ^ 32'h1_2C41);
    return {high, 5'(slot), 18'd0};
  endfunction

  function automatic int take_slot();
    for (int i = 0; i < SLOTS; i++) begin
      int slot;
      slot = (next_slot + i) % SLOTS;
      if (slot_owner[slot] < 0) begin
        next_slot = (slot + 1) % SLOTS;
        return slot;
      end
    end
    fail("no free memory slot");
    return 0;
  endfunction

  function automatic int take_chunk();
    for (int i = 0; i < CHUNKS; i++) begin
      int chunk;
      chunk = (next_chunk + i) % CHUNKS;
      if (chunk_state[chunk] == IDLE || chunk_state[chunk] == DONE || chunk_state[chunk] == CANCELLED) begin
        next_chunk = (chunk + 1) % CHUNKS;
        if (chunk_slot[chunk] >= 0) begin
          slot_owner[chunk_slot[chunk]] = -1;
          chunk_slot[chunk] = -1;
        end
        if (tag_chunk.exists(int'(chunk_tag[chunk])) && tag_chunk[int'(chunk_tag[chunk])] == chunk) begin
          tag_chunk.delete(int'(chunk_tag[chunk]));
        end
        return chunk;
      end
    end
    fail("no free chunk record");
    return 0;
  endfunction

  function automatic longint word32(input logic [39:0] addr);
    return longint'(lzd_tb.memory.read_word32(addr));
  endfunction

  function automatic void scramble(input logic [39:0] addr, input longint length);
    for (longint i = 0; i < length; i++) begin
      lzd_tb.memory.write_byte(addr + 40'(i), 8'($urandom));
    end
  endfunction

  // the streams that the chunk may fetch, from its own header
  function automatic void set_streams(input int chunk);
    logic [39:0] src;
    longint header;
    longint table_offset;
    longint table_length;
    int kind;
    int status;

    src = chunk_src[chunk];
    kind = int'(lzd_tb.memory.read_byte(src));
    status = chunk_status[chunk];
    chunk_tokens[chunk] = word32(src + 40'h0C);
    chunk_literals[chunk] = word32(src + 40'h08);
    if (status == BAD_DESCRIPTOR) begin
      return;
    end
    // the header stream covers the first 512 bytes before the type is known
    header = 512;
    if (header > chunk_src_len[chunk]) begin
      header = chunk_src_len[chunk];
    end
    lzd_tb.memory.chunk_stream(chunk, 0, 0, header);
    // streams may be fetched once the stream table has passed its checks
    if (status >= 1 && status <= 3) begin
      return;
    end
    for (int stream = 1; stream <= 6; stream++) begin
      bit used;
      used = (kind == 1) ? (stream <= 2 + CASE_LIT_STATES / 2) : (stream == 3);
      if (used) begin
        table_offset = word32(src + 40'(32 + 8 * (stream - 1)));
        table_length = word32(src + 40'(36 + 8 * (stream - 1)));
        lzd_tb.memory.chunk_stream(chunk, stream, table_offset, table_offset + table_length);
      end
    end
  endfunction

  // limits of the destination that writes may touch
  function automatic void open_chunk(input int chunk);
    longint limit;
    if (chunk_status[chunk] == OK) begin
      limit = chunk_raw[chunk];
    end else if (chunk_status[chunk] >= STREAM_OVERRUN && chunk_status[chunk] <= WRITE_ERROR) begin
      limit = (chunk_raw[chunk] < chunk_dst_len[chunk]) ? chunk_raw[chunk] : chunk_dst_len[chunk];
    end else begin
      limit = 0;
    end
    lzd_tb.memory.chunk_open(chunk, chunk_src[chunk], chunk_src_len[chunk], chunk_dst[chunk], limit, limit,
                             chunk_status[chunk] == OK);
    set_streams(chunk);
  endfunction

  // copies a chunk into a free slot; src_place is the source's offset in the slot, dst_place the destination's
  function automatic int load(input int index, input int src_place, input int dst_place);
    int chunk;
    int slot;
    int count;
    string path;
    logic [39:0] base;

    chunk = take_chunk();
    slot = take_slot();
    base = slot_base(slot);
    slot_owner[slot] = chunk;
    chunk_slot[chunk] = slot;
    chunk_case[chunk] = index;
    chunk_name[chunk] = case_name(index);
    chunk_src[chunk] = base + 40'(src_place);
    chunk_dst[chunk] = base + DST_AREA + 40'(dst_place);
    chunk_src_len[chunk] = CASE_SRC_LEN[index];
    chunk_dst_len[chunk] = CASE_DST_LEN[index];
    chunk_raw[chunk] = CASE_RAW_SIZE[index];
    chunk_status[chunk] = CASE_STATUS[index];
    chunk_check_prefix[chunk] = 0;
    chunk_slice[chunk] = -1;
    chunk_bytes[chunk] = -1;
    chunk_state[chunk] = LOADED;

    count = CASE_SRC_WORDS[index];
    if (count > BUFFER_WORDS) begin
      fail($sformatf("case %s has %0d source words", chunk_name[chunk], count));
      count = BUFFER_WORDS;
    end
    path = $sformatf("tests/cases/%s.src.hex", chunk_name[chunk]);
    $readmemh(path, words, 0, count - 1);
    for (int i = 0; i < chunk_src_len[chunk]; i++) begin
      lzd_tb.memory.write_byte(chunk_src[chunk] + 40'(i), words[i / 16][8 * (i % 16) +: 8]);
    end
    if (int'(lzd_tb.memory.read_byte(chunk_src[chunk] + 1)) != CASE_LIT_STATES
        && chunk_status[chunk] != 2) begin
      fail($sformatf("case %s: header byte 1 is not %0d", chunk_name[chunk], CASE_LIT_STATES));
    end

    count = CASE_DST_WORDS[index];
    if (count > 0) begin
      path = $sformatf("tests/cases/%s.dst.hex", chunk_name[chunk]);
      $readmemh(path, words, 0, count - 1);
      for (int i = 0; i < chunk_raw[chunk]; i++) begin
        lzd_tb.memory.expect_byte(chunk_dst[chunk] + 40'(i), words[i / 16][8 * (i % 16) +: 8]);
      end
    end
    finish_load(chunk);
    return chunk;
  endfunction

  // a stored chunk made here: 64-byte header, payload at payload_offset
  function automatic int load_stored(input int raw, input int payload_offset, input int src_place,
                                     input int dst_place, input int dst_len, input int trailing);
    int chunk;
    int slot;
    logic [39:0] base;
    logic [39:0] src;
    logic [7:0] value;

    chunk = take_chunk();
    slot = take_slot();
    base = slot_base(slot);
    slot_owner[slot] = chunk;
    chunk_slot[chunk] = slot;
    chunk_case[chunk] = -1;
    chunk_name[chunk] = $sformatf("stored_%0d", raw);
    src = base + 40'(src_place);
    chunk_src[chunk] = src;
    chunk_dst[chunk] = base + DST_AREA + 40'(dst_place);
    chunk_src_len[chunk] = payload_offset + raw + trailing;
    chunk_dst_len[chunk] = dst_len;
    chunk_raw[chunk] = raw;
    chunk_status[chunk] = (raw > dst_len) ? BAD_DST_TOO_SMALL : OK;
    chunk_check_prefix[chunk] = 0;
    chunk_slice[chunk] = -1;
    chunk_bytes[chunk] = -1;
    chunk_state[chunk] = LOADED;

    for (int i = 0; i < payload_offset; i++) begin
      lzd_tb.memory.write_byte(src + 40'(i), 8'($urandom));
    end
    for (int i = 2; i < 64; i++) begin
      lzd_tb.memory.write_byte(src + 40'(i), 8'd0);
    end
    lzd_tb.memory.write_byte(src, 8'd0);
    lzd_tb.memory.write_byte(src + 1, 8'(CASE_LIT_STATES));
    for (int i = 0; i < 4; i++) begin
      lzd_tb.memory.write_byte(src + 40'(4 + i), 8'(raw >> (8 * i)));
      lzd_tb.memory.write_byte(src + 40'(48 + i), 8'(payload_offset >> (8 * i)));
      lzd_tb.memory.write_byte(src + 40'(52 + i), 8'(raw >> (8 * i)));
    end
    // entries of unused streams are ignored by the format
    for (int i = 32; i < 48; i++) begin
      lzd_tb.memory.write_byte(src + 40'(i), 8'($urandom));
    end
    for (int i = 56; i < 64; i++) begin
      lzd_tb.memory.write_byte(src + 40'(i), 8'($urandom));
    end
    for (int i = 0; i < raw; i++) begin
      value = 8'($urandom);
      lzd_tb.memory.write_byte(src + 40'(payload_offset + i), value);
      lzd_tb.memory.expect_byte(chunk_dst[chunk] + 40'(i), value);
    end
    for (int i = 0; i < trailing; i++) begin
      lzd_tb.memory.write_byte(src + 40'(payload_offset + raw + i), 8'($urandom));
    end
    finish_load(chunk);
    return chunk;
  endfunction

  function automatic void finish_load(input int chunk);
    int span;
    span = (chunk_raw[chunk] > chunk_dst_len[chunk]) ? chunk_raw[chunk] : chunk_dst_len[chunk];
    scramble(chunk_dst[chunk], longint'(span) + 64);
    if (bad_expect != 0 && chunk_status[chunk] == OK) begin
      lzd_tb.memory.expect_byte(chunk_dst[chunk] + 40'(chunk_raw[chunk] / 2),
                                ~lzd_tb.memory.expected_byte(chunk_dst[chunk] + 40'(chunk_raw[chunk] / 2)));
      $display("note: expected byte %0d of %s inverted on request", chunk_raw[chunk] / 2, chunk_name[chunk]);
      bad_expect = 0;
    end
    next_tag++;
    chunk_tag[chunk] = next_tag;
    tag_chunk[int'(next_tag)] = chunk;
    open_chunk(chunk);
  endfunction

  // a chunk that an injected bus error turns into another status
  function automatic void set_status(input int chunk, input int status);
    chunk_status[chunk] = status;
    chunk_check_prefix[chunk] = (status == READ_ERROR);
    open_chunk(chunk);
  endfunction

  // descriptor faults that the dispatcher rejects
  function automatic void set_descriptor(input int chunk, input int src_len, input int dst_offset,
                                         input int dst_len);
    chunk_src_len[chunk] = src_len;
    chunk_dst[chunk] = chunk_dst[chunk] + 40'(dst_offset);
    chunk_dst_len[chunk] = dst_len;
    chunk_status[chunk] = BAD_DESCRIPTOR;
    open_chunk(chunk);
  endfunction

  function automatic void pushed(input int chunk);
    if (chunk_state[chunk] != LOADED) begin
      fail($sformatf("chunk %s pushed twice", chunk_name[chunk]));
    end
    chunk_state[chunk] = PUSHED;
    chunk_push_time[chunk] = $realtime;
  endfunction

  // a PUSH that the block dropped: the chunk must never run
  function automatic void dropped(input int chunk);
    chunk_state[chunk] = CANCELLED;
    release_chunk(chunk);
  endfunction

  function automatic int live();
    int count;
    count = 0;
    for (int i = 0; i < CHUNKS; i++) begin
      if (chunk_state[i] == PUSHED) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int orphans();
    int count;
    count = 0;
    for (int i = 0; i < CHUNKS; i++) begin
      if (chunk_state[i] == ORPHAN) begin
        count++;
      end
    end
    return count;
  endfunction

  // chunks on slices run on after a cfg reset, and queued ones are lost; both may still touch memory
  function automatic void cfg_reset();
    for (int i = 0; i < CHUNKS; i++) begin
      if (chunk_state[i] == PUSHED) begin
        chunk_state[i] = ORPHAN;
      end
    end
  endfunction

  function automatic void core_reset();
    for (int i = 0; i < CHUNKS; i++) begin
      if (chunk_state[i] == PUSHED || chunk_state[i] == ORPHAN) begin
        chunk_state[i] = CANCELLED;
        release_chunk(i);
      end
    end
  endfunction

  // DRAINING read as 0: every orphan that was seen fetching must have finished writing
  function automatic void drained();
    for (int i = 0; i < CHUNKS; i++) begin
      if (chunk_state[i] == ORPHAN) begin
        if (lzd_tb.memory.chunk_ar_count[i] != 0) begin
          if (lzd_tb.memory.chunk_aw_pending[i] != 0 || lzd_tb.memory.chunk_ar_outstanding[i] != 0) begin
            fail($sformatf("DRAINING is 0 while orphaned chunk %s has %0d AW and %0d AR outstanding",
                           chunk_name[i], lzd_tb.memory.chunk_aw_pending[i],
                           lzd_tb.memory.chunk_ar_outstanding[i]));
          end else if (chunk_status[i] == OK && lzd_tb.memory.chunk_b_bytes[i] != longint'(chunk_raw[i])) begin
            fail($sformatf("DRAINING is 0 while orphaned chunk %s has written %0d of %0d bytes", chunk_name[i],
                           lzd_tb.memory.chunk_b_bytes[i], chunk_raw[i]));
          end
        end
      end
    end
  endfunction

  function automatic void close_orphans();
    for (int i = 0; i < CHUNKS; i++) begin
      if (chunk_state[i] == ORPHAN) begin
        chunk_state[i] = CANCELLED;
        release_chunk(i);
      end
    end
  endfunction

  function automatic void release_chunk(input int chunk);
    lzd_tb.memory.chunk_close(chunk);
    if (chunk_slot[chunk] >= 0) begin
      slot_owner[chunk_slot[chunk]] = -1;
      chunk_slot[chunk] = -1;
    end
  endfunction

  function automatic int slice_of(input int chunk);
    return chunk_slice[chunk];
  endfunction

  // one completion entry as read from COMP_HEAD and COMP_BYTES
  function automatic void check_completion(input logic [31:0] head, input logic [31:0] count_word);
    int chunk;
    int tag;
    int status;
    int slice;
    int count;
    int slices;
    longint mismatch;
    logic [39:0] dst;

    completions++;
    tag = int'(head[15:0]);
    status = int'(head[27:24]);
    slice = int'(head[21:20]);
    count = int'(count_word[16:0]);
    if (head[30:28] != 0 || head[23:22] != 0 || head[19:16] != 0 || count_word[31:17] != 0) begin
      fail($sformatf("completion %h bytes %h has reserved bits set", head, count_word));
    end
    if (!tag_chunk.exists(tag)) begin
      fail($sformatf("completion with unknown tag %h (status %0d slice %0d bytes %0d)", tag, status, slice,
                     count));
      return;
    end
    chunk = tag_chunk[tag];
    case (chunk_state[chunk])
      PUSHED: ;
      ORPHAN: begin
        fail($sformatf("completion of %s tag %h, which a cfg reset orphaned", chunk_name[chunk], tag));
        return;
      end
      CANCELLED: begin
        fail($sformatf("completion of %s tag %h, which a reset or a dropped PUSH removed", chunk_name[chunk],
                       tag));
        return;
      end
      DONE: begin
        fail($sformatf("second completion of %s tag %h", chunk_name[chunk], tag));
        return;
      end
      default: begin
        fail($sformatf("completion of %s tag %h, which was never pushed", chunk_name[chunk], tag));
        return;
      end
    endcase
    chunk_state[chunk] = DONE;
    chunk_slice[chunk] = slice;
    chunk_bytes[chunk] = count;
    chunk_done_time[chunk] = $realtime;

    if (status != chunk_status[chunk]) begin
      fail($sformatf("%s tag %h: status %0d, want %0d", chunk_name[chunk], tag, status, chunk_status[chunk]));
    end

    // slice field against the IDs seen on the bus
    slices = lzd_tb.memory.chunk_slices[chunk];
    if (chunk_status[chunk] == BAD_DESCRIPTOR) begin
      if (slice != 0) begin
        fail($sformatf("%s: BAD_DESCRIPTOR completion names slice %0d", chunk_name[chunk], slice));
      end
      if (lzd_tb.memory.chunk_ar_count[chunk] != 0 || lzd_tb.memory.chunk_aw_count[chunk] != 0) begin
        fail($sformatf("%s: rejected descriptor issued %0d AR and %0d AW", chunk_name[chunk],
                       lzd_tb.memory.chunk_ar_count[chunk], lzd_tb.memory.chunk_aw_count[chunk]));
      end
    end else if (slices != 0 && slices != (1 << slice)) begin
      fail($sformatf("%s: completion names slice %0d, bus IDs named slices %b", chunk_name[chunk], slice,
                     4'(slices)));
    end

    // completion rule
    if (lzd_tb.memory.chunk_ar_outstanding[chunk] != 0) begin
      fail($sformatf("%s completed with %0d AR bursts outstanding", chunk_name[chunk],
                     lzd_tb.memory.chunk_ar_outstanding[chunk]));
    end
    if (lzd_tb.memory.chunk_aw_pending[chunk] != 0) begin
      fail($sformatf("%s completed with %0d AW bursts waiting for B", chunk_name[chunk],
                     lzd_tb.memory.chunk_aw_pending[chunk]));
    end

    // bytes and data
    dst = chunk_dst[chunk];
    case (chunk_status[chunk])
      OK: begin
        if (count != chunk_raw[chunk]) begin
          fail($sformatf("%s: %0d bytes, want %0d", chunk_name[chunk], count, chunk_raw[chunk]));
        end
        if (lzd_tb.memory.chunk_b_bytes[chunk] != longint'(chunk_raw[chunk])) begin
          fail($sformatf("%s completed with %0d of %0d bytes acknowledged by B", chunk_name[chunk],
                         lzd_tb.memory.chunk_b_bytes[chunk], chunk_raw[chunk]));
        end
        if (lzd_tb.memory.chunk_late_ar[chunk] > LATE_AR_LIMIT) begin
          fail($sformatf("%s: %0d AR bursts after the AW burst of its last byte, want at most %0d",
                         chunk_name[chunk], lzd_tb.memory.chunk_late_ar[chunk], LATE_AR_LIMIT));
        end
        mismatch = lzd_tb.memory.compare(dst, longint'(chunk_raw[chunk]));
        if (mismatch >= 0) begin
          fail($sformatf("%s: output byte %0d is %h, want %h", chunk_name[chunk], mismatch,
                         lzd_tb.memory.read_byte(dst + 40'(mismatch)),
                         lzd_tb.memory.expected_byte(dst + 40'(mismatch))));
        end
      end
      STREAM_OVERRUN, 8, SIZE_MISMATCH, READ_ERROR: begin
        if (count % 16 != 0 || count > chunk_raw[chunk]) begin
          fail($sformatf("%s: status %0d with %0d bytes", chunk_name[chunk], status, count));
        end
        if (lzd_tb.memory.chunk_b_bytes[chunk] != longint'(count)) begin
          fail($sformatf("%s completed with %0d of %0d bytes acknowledged by B", chunk_name[chunk],
                         lzd_tb.memory.chunk_b_bytes[chunk], count));
        end
        if (chunk_check_prefix[chunk]) begin
          mismatch = lzd_tb.memory.compare(dst, longint'(count));
          if (mismatch >= 0) begin
            fail($sformatf("%s: output byte %0d before the read error is %h, want %h", chunk_name[chunk],
                           mismatch, lzd_tb.memory.read_byte(dst + 40'(mismatch)),
                           lzd_tb.memory.expected_byte(dst + 40'(mismatch))));
          end
        end
      end
      WRITE_ERROR: begin
        if (count > chunk_raw[chunk]) begin
          fail($sformatf("%s: WRITE_ERROR with %0d bytes", chunk_name[chunk], count));
        end
        if (lzd_tb.memory.chunk_b_errors[chunk] == 0) begin
          fail($sformatf("%s: WRITE_ERROR without an error response", chunk_name[chunk]));
        end
      end
      default: begin
        if (count != 0) begin
          fail($sformatf("%s: status %0d with %0d bytes", chunk_name[chunk], status, count));
        end
        if (lzd_tb.memory.chunk_aw_count[chunk] != 0) begin
          fail($sformatf("%s: rejected chunk issued %0d AW bursts", chunk_name[chunk],
                         lzd_tb.memory.chunk_aw_count[chunk]));
        end
      end
    endcase
    release_chunk(chunk);
  endfunction

endmodule
