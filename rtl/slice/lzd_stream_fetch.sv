module lzd_stream_fetch
  import lzd_pkg::*;
#(
  // widest consume of each reader, in bits of its shift amount
  parameter int CONSUME_BITS [7] = '{7, 7, 7, 7, 7, 7, 7}
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // block requests
  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [33:0]  fetch_block,
  output logic [2:0]   fetch_stream,

  // input beats
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [2:0]   in_stream,
  input  logic         in_error,

  // control
  input  logic         chunk_start,
  input  logic [39:0]  chunk_base,
  input  logic [16:0]  chunk_length,
  input  logic         stream_start,
  input  logic [2:0]   stream_id,
  input  logic [16:0]  stream_offset,
  input  logic [16:0]  stream_length,
  input  logic         chunk_stop,
  output logic         owed_idle,
  output logic         read_error,

  // readers
  output logic [63:0]  window [7],
  output logic [6:0]   avail [7],
  output logic         final_bits [7],
  input  logic [6:0]   consume [7]
);

  // streams in use: header, length, offset and one literal substream per decoder
  localparam int STREAMS = (LIT_DECODERS + 3 > 7) ? 7 : LIT_DECODERS + 3;

  // staging regions in 32-byte words: 8 for each of the header, length and
  // offset streams, the rest split evenly among the literal substreams
  localparam int LITERAL_WORDS = ((64 - 24) / (STREAMS - 3)) / 2 * 2;

  function automatic int region_words(input int stream);
    return (stream < 3) ? 8 : LITERAL_WORDS;
  endfunction

  function automatic int region_base(input int stream);
    return (stream < 3) ? 8 * stream : 24 + LITERAL_WORDS * (stream - 3);
  endfunction

  logic [4:0] region_blocks [STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : g_region
    assign region_blocks[s] = 5'(region_words(s) / 2);
  end

  // chunk
  logic [39:0] base_q;
  logic [16:0] length_q;
  logic        stopped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped <= 1'b0;
    end else if (chunk_stop) begin
      stopped <= 1'b1;
    end else if (chunk_start) begin
      stopped <= 1'b0;
    end
  end

  logic chunk_clk;

  lzd_clock_gate u_chunk_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(chunk_start),
    .scan_en(scan_en),
    .gated_clk(chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    base_q <= chunk_base;
    length_q <= chunk_length;
  end

  logic [STREAMS-1:0] clear;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      clear[s] = chunk_start | (stream_start & (stream_id == 3'(s)));
    end
  end

  // stream start, stage a: the request as given
  logic        start_a;
  logic [2:0]  start_a_id;
  logic [16:0] start_a_offset;
  logic [17:0] start_a_length_less;
  logic [17:0] start_a_room_less;
  logic [17:0] start_a_end;
  logic [17:0] start_a_address_low;

  // stage b: absolute start and the length clipped to the chunk
  logic        start_b;
  logic [2:0]  start_b_id;
  logic [39:0] start_b_address;
  logic [13:0] start_b_halves [2];
  logic [14:0] start_b_lanes [2];
  logic [11:0] start_b_blocks [2];
  logic [2:0]  start_b_end_byte [2];
  logic        start_b_clip;
  logic        start_b_empty;

  // stage a takes the chunk base and length, so a stream never starts with its chunk
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(chunk_start && stream_start));
    end
  end

  logic kill_a;
  logic kill_b;

  assign kill_a = chunk_start | (stream_start & (stream_id == start_a_id));
  assign kill_b = chunk_start | (stream_start & (stream_id == start_b_id));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_a <= 1'b0;
      start_a_id <= 3'd0;
      start_b <= 1'b0;
      start_b_id <= 3'd0;
    end else begin
      start_a <= stream_start & (int'(stream_id) < STREAMS);
      start_a_id <= stream_id;
      start_b <= start_a & ~kill_a;
      start_b_id <= start_a_id;
    end
  end

  // the flags of stage b stay on the free-running clock
  always_ff @(posedge clk) begin
    if (start_a) begin
      start_b_clip <= start_a_end > {1'b0, length_q};
      start_b_empty <= (start_a_offset >= length_q) | start_a_length_less[17];
    end
  end

  logic [5:0]  start_a_first;
  logic [22:0] base_high_next;

  assign start_a_first = start_a_address_low[5:0];

  // the upper address bits only take the carry of the lower sum
  assign base_high_next = base_q[39:17] + 23'd1;

  // half-words, lanes and blocks of the stream for its full and its clipped length;
  // both are registered and stage c picks one, so the clip meets no sum
  logic [17:0] count_less [2];
  logic [17:0] last_byte [2];
  logic [13:0] halves [2];
  logic [14:0] lanes [2];
  logic [11:0] blocks [2];

  assign count_less[0] = start_a_length_less;
  assign count_less[1] = start_a_room_less;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      last_byte[c] = {12'd0, start_a_first} + count_less[c];
      halves[c] = 14'(({14'd0, start_a_first[3:0]} + count_less[c] + 18'd16) >> 4);
      lanes[c] = 15'(({15'd0, start_a_first[2:0]} + count_less[c] + 18'd8) >> 3);
      blocks[c] = 12'(({12'd0, start_a_first} + count_less[c] + 18'd64) >> 6);
    end
  end

  logic start_a_clk;
  logic start_b_clk;

  lzd_clock_gate u_start_a_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(stream_start),
    .scan_en(scan_en),
    .gated_clk(start_a_clk)
  );

  always_ff @(posedge start_a_clk) begin
    start_a_offset <= stream_offset;
    start_a_length_less <= {1'b0, stream_length} - 18'd1;
    start_a_room_less <= {1'b0, length_q} - {1'b0, stream_offset} - 18'd1;
    start_a_end <= {1'b0, stream_offset} + {1'b0, stream_length};
    start_a_address_low <= {1'b0, base_q[16:0]} + {1'b0, stream_offset};
  end

  lzd_clock_gate u_start_b_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(start_a),
    .scan_en(scan_en),
    .gated_clk(start_b_clk)
  );

  always_ff @(posedge start_b_clk) begin
    start_b_address <= {start_a_address_low[17] ? base_high_next : base_q[39:17], start_a_address_low[16:0]};
    for (int c = 0; c < 2; c++) begin
      start_b_halves[c] <= halves[c];
      start_b_lanes[c] <= lanes[c];
      start_b_blocks[c] <= blocks[c];
      start_b_end_byte[c] <= last_byte[c][2:0];
    end
  end

  // stage c: the stream's fields, relative to its first block
  logic [STREAMS-1:0] init;
  logic [5:0]         init_start;
  logic               init_empty;
  logic [11:0]        init_blocks;
  logic [13:0]        init_halves;
  logic [14:0]        init_lanes;
  logic [2:0]         init_end_byte;

  assign init_start = start_b_address[5:0];
  assign init_empty = start_b_empty;
  assign init_blocks = init_empty ? 12'd0 : start_b_blocks[start_b_clip];
  assign init_halves = start_b_halves[start_b_clip];
  assign init_lanes = start_b_lanes[start_b_clip];
  assign init_end_byte = start_b_end_byte[start_b_clip];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      init[s] = start_b & ~kill_b & (start_b_id == 3'(s));
    end
  end

  // block requests
  logic [STREAMS-1:0] block_release;
  logic [STREAMS-1:0] hold;
  logic               request_valid;
  logic               request_issue;
  logic [2:0]         request_stream;

  lzd_fetch_requester #(
    .STREAMS(STREAMS)
  ) u_requester (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .init(init),
    .init_block(start_b_address[39:6]),
    .init_blocks(init_blocks),
    .region_blocks(region_blocks),
    .hold(hold),
    .stop(stopped | chunk_stop),
    .block_release(block_release),
    .fetch_valid(request_valid),
    .fetch_ready(fetch_ready),
    .fetch_block(fetch_block),
    .fetch_stream(fetch_stream),
    .issue(request_issue),
    .issue_stream(request_stream)
  );

  assign fetch_valid = request_valid;

  // input beats
  logic         beat_valid;
  logic [2:0]   beat_stream;
  logic         beat_error;
  logic [127:0] beat_data;
  logic [127:0] lower_half;

  assign in_ready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_stream <= 3'd0;
      beat_error <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_stream <= in_stream;
      beat_error <= in_error;
    end
  end

  logic beat_clk;

  lzd_clock_gate u_beat_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= in_data;
  end

  // per-stream receive state
  logic [1:0]  beat_count [STREAMS];
  logic [4:0]  owed [STREAMS];
  logic [4:0]  stale [STREAMS];
  logic [5:0]  write_address [STREAMS];
  logic [STREAMS-1:0] word_written;

  logic       beat_used;
  logic [2:0] beat_index;
  logic       discard;
  logic       upper;
  logic       write_now;
  logic       keep_lower;
  logic       complete;

  logic       beat_stale;
  logic [1:0] beat_place;
  logic [5:0] beat_address;

  assign beat_used = int'(beat_stream) < STREAMS;
  assign beat_index = beat_used ? beat_stream : 3'd0;

  always_comb begin
    beat_stale = stale[0] != 5'd0;
    beat_place = beat_count[0];
    beat_address = write_address[0];
    for (int s = 1; s < STREAMS; s++) begin
      if (beat_index == 3'(s)) begin
        beat_stale = stale[s] != 5'd0;
        beat_place = beat_count[s];
        beat_address = write_address[s];
      end
    end
  end

  assign discard = stopped | beat_stale;
  assign upper = beat_place[0];
  assign write_now = beat_valid & beat_used & ~discard & upper;
  assign keep_lower = beat_valid & beat_used & ~discard & ~upper;
  assign complete = beat_valid & beat_used & (beat_place == 2'd3);

  for (genvar s = 0; s < STREAMS; s++) begin : g_receive
    logic       issued;
    logic       completed;
    logic       written;
    logic [4:0] owed_next;

    assign issued = request_issue & (request_stream == 3'(s));
    assign completed = complete & (beat_index == 3'(s));
    assign written = write_now & (beat_index == 3'(s));
    assign word_written[s] = written;
    assign owed_next = owed[s] + {4'd0, issued} - {4'd0, completed};
    assign hold[s] = stale[s] != 5'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_count[s] <= 2'd0;
        owed[s] <= 5'd0;
        stale[s] <= 5'd0;
      end else begin
        if (beat_valid && beat_index == 3'(s) && beat_used) begin
          beat_count[s] <= beat_count[s] + 2'd1;
        end
        owed[s] <= owed_next;
        // every block owed at a restart belongs to the earlier start, the one
        // still waiting in the request register included
        if (clear[s]) begin
          stale[s] <= owed_next;
        end else begin
          stale[s] <= stale[s] - {4'd0, completed & (stale[s] != 5'd0)};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || init[s]) begin
        write_address[s] <= 6'(region_base(s));
      end else if (written) begin
        if (write_address[s] == 6'(region_base(s) + region_words(s) - 1)) begin
          write_address[s] <= 6'(region_base(s));
        end else begin
          write_address[s] <= write_address[s] + 6'd1;
        end
      end
    end
  end

  logic lower_clk;

  lzd_clock_gate u_lower_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(keep_lower),
    .scan_en(scan_en),
    .gated_clk(lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower_half <= beat_data;
  end

  // chunk status
  logic owing;

  always_comb begin
    owing = request_valid;
    for (int s = 0; s < STREAMS; s++) begin
      owing = owing | (owed[s] != 5'd0);
    end
  end

  assign owed_idle = ~owing;

  always_ff @(posedge clk) begin
    if (!rst_n || chunk_start) begin
      read_error <= 1'b0;
    end else if (beat_valid && beat_error) begin
      read_error <= 1'b1;
    end
  end

  // staging reads in round robin, after the beat write
  logic [STREAMS-1:0] read_request;
  logic [STREAMS-1:0] read_grant;
  logic [5:0]         read_address [STREAMS];
  logic [STREAMS-1:0] read_half;
  logic [2:0]         read_last;
  logic               read_found;
  logic [2:0]         read_winner;
  logic               read_now;

  logic [5:0] winner_address;
  logic       winner_half;
  logic       winner_cleared;

  always_comb begin
    read_found = 1'b0;
    read_winner = 3'd0;
    for (int s = 0; s < STREAMS; s++) begin
      if (!read_found && read_request[s] && 3'(s) > read_last) begin
        read_found = 1'b1;
        read_winner = 3'(s);
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (!read_found && read_request[s]) begin
        read_found = 1'b1;
        read_winner = 3'(s);
      end
    end
  end

  always_comb begin
    winner_address = read_address[0];
    winner_half = read_half[0];
    winner_cleared = clear[0];
    for (int s = 1; s < STREAMS; s++) begin
      if (read_winner == 3'(s)) begin
        winner_address = read_address[s];
        winner_half = read_half[s];
        winner_cleared = clear[s];
      end
    end
  end

  assign read_now = read_found & ~write_now;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      read_grant[s] = read_now & (read_winner == 3'(s));
    end
  end

  logic         return_valid;
  logic [2:0]   return_reader;
  logic         return_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 3'(STREAMS - 1);
      return_valid <= 1'b0;
      return_reader <= 3'd0;
      return_half <= 1'b0;
    end else begin
      if (read_now) begin
        read_last <= read_winner;
      end
      return_valid <= read_now & ~winner_cleared;
      return_reader <= read_winner;
      return_half <= winner_half;
    end
  end

  // staging buffer
  logic         staging_enable;
  logic [5:0]   staging_address;
  logic [255:0] staging_read_data;
  logic [127:0] return_data;

  assign staging_enable = write_now | read_now;
  assign staging_address = write_now ? beat_address : winner_address;

  lzd_sram_64x256 u_staging (
    .clk(clk),
    .enable(staging_enable),
    .write(write_now),
    .address(staging_address),
    .write_data({beat_data, lower_half}),
    .read_data(staging_read_data)
  );

  assign return_data = return_half ? staging_read_data[255:128] : staging_read_data[127:0];

  // readers
  for (genvar s = 0; s < 7; s++) begin : g_reader
    if (s < STREAMS) begin : g_used
      lzd_bit_reader #(
        .BASE(region_base(s)),
        .WORDS(region_words(s)),
        .CONSUME_BITS(CONSUME_BITS[s])
      ) u_reader (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clear(clear[s]),
        .init(init[s]),
        .init_start(init_start),
        .init_halves(init_halves),
        .init_lanes(init_lanes),
        .init_end_byte(init_end_byte),
        .init_empty(init_empty),
        .word_written(word_written[s]),
        .read_request(read_request[s]),
        .read_address(read_address[s]),
        .read_half(read_half[s]),
        .read_grant(read_grant[s]),
        .read_return(return_valid & (return_reader == 3'(s))),
        .read_return_half(return_half),
        .read_data(return_data),
        .block_release(block_release[s]),
        .window(window[s]),
        .avail(avail[s]),
        .final_bits(final_bits[s]),
        .consume(consume[s])
      );
    end else begin : g_unused
      // stream not in use
      assign window[s] = 64'd0;
      assign avail[s] = 7'd0;
      assign final_bits[s] = 1'b1;
    end
  end

endmodule
