module lzd_table_builder
  import lzd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        halt,
  input  logic [16:0] src_len,
  input  logic [16:0] dst_len,

  input  logic [63:0] window,
  input  logic [6:0]  avail,
  output logic [6:0]  consume,

  output logic        stream_start,
  output logic [2:0]  stream_id,
  output logic [16:0] stream_offset,
  output logic [16:0] stream_length,

  output logic        error,
  output logic [3:0]  error_status,
  output logic        stored_start,
  output logic        tables_done,
  output logic [16:0] raw_size,
  output logic [16:0] lit_total,
  output logic [16:0] token_total,
  output logic [16:0] match_total,

  output logic        lit_table_write,
  output logic [7:0]  lit_table_address,
  output logic [31:0] lit_table_data,

  output logic        length_code_write,
  output logic [12:0] length_code_limit,
  output logic [7:0]  length_code_offset,
  output logic        length_table_enable,
  output logic        length_table_write,
  output logic [7:0]  length_table_address,
  output logic [31:0] length_table_data,

  output logic        offset_code_write,
  output logic [12:0] offset_code_limit,
  output logic [7:0]  offset_code_offset,
  output logic        offset_table_enable,
  output logic        offset_table_write,
  output logic [7:0]  offset_table_address,
  output logic [31:0] offset_table_data,
  input  logic [31:0] offset_table_read_data
);

  localparam int STREAMS = 2 + LIT_DECODERS;
  localparam logic [5:0] WORD_COUNTS = 6'd12;
  localparam logic [5:0] WORD_LENGTHS = 6'd44;
  localparam logic [5:0] WORD_OFFSET_LENGTHS = 6'd60;
  localparam logic [5:0] WORD_END = 6'd62;
  // spare rows of the offset table hold the length code sizes until the length table is built
  localparam logic [7:0] SPARE_ROW = 8'd32;

  typedef enum logic [3:0] {
    IDLE,
    OPEN,
    HEADER,
    CHECK,
    STREAMS_OPEN,
    SKIP,
    WALK,
    LENGTHS,
    CODES,
    CODE_CHECK,
    OFFSET_TABLE,
    LENGTH_ISSUE,
    LENGTH_READ,
    LENGTH_TABLE,
    FINISH
  } phase_t;

  phase_t      phase;
  logic [5:0]  word;
  logic        half;
  logic        word_ready;
  logic        take_word;

  // header fields and checks
  logic        compressed;
  logic        bad_type;
  logic        bad_lit_states;
  logic        bad_header;
  logic        dst_small;
  logic        token_big;
  logic [16:0] entry_offset [1:STREAMS];
  logic [16:0] entry_length [1:STREAMS];
  logic [5:0]  header_words;
  logic [31:0] field_low;
  logic [31:0] field_high;
  logic [32:0] entry_end;
  logic        entry_used;
  logic        entry_bad;
  logic        header_clk;
  logic        header_load;
  logic [2:0]  open_stream;

  // tans walk
  logic [7:0]  count_byte [8];
  logic [7:0]  nonzero;
  logic [2:0]  byte_index;
  logic [7:0]  repeat_index;
  logic [7:0]  position;
  logic [8:0]  placed;
  logic [7:0]  count;
  logic        leave;
  logic        place;
  logic [7:0]  later;
  logic        later_found;
  logic [2:0]  later_index;
  logic        walk_write;
  logic [7:0]  walk_symbol;
  logic [7:0]  walk_position;
  logic [8:0]  walk_value;
  logic [3:0]  walk_bits;
  logic [8:0]  walk_shifted;

  // code sizes
  logic [3:0]  size_nibble [8];
  logic [7:0]  size_used;
  logic        sizes_bad;
  logic        sizes_invalid;
  logic        size_take;
  logic [8:0]  length_count [1:MAX_CODE_BITS];
  logic [4:0]  offset_count [1:MAX_CODE_BITS];
  logic [3:0]  size_tally [1:MAX_CODE_BITS];
  logic        offset_half;
  logic [71:0] offset_sizes;
  logic        offset_sizes_clk;
  logic        offset_sizes_load;
  logic [4:0]  offset_symbol_index;
  logic [7:0]  read_nonzero;
  logic        row_next;

  // canonical codes
  logic [3:0]  code_length;
  logic [13:0] length_first;
  logic [8:0]  length_base;
  logic [21:0] length_kraft;
  logic [13:0] offset_first;
  logic [4:0]  offset_base_index;
  logic [21:0] offset_kraft;
  logic [8:0]  length_next [1:MAX_CODE_BITS];
  logic [4:0]  offset_next [1:MAX_CODE_BITS];
  logic [8:0]  length_count_now;
  logic [4:0]  offset_count_now;

  // length table pass
  logic [4:0]  row;
  logic [31:0] row_sizes;
  logic [7:0]  row_pending;
  logic [2:0]  row_index;
  logic [3:0]  row_size;
  logic [7:0]  row_remaining;
  logic [7:0]  length_symbol;
  logic        row_clk;
  logic        row_load;
  logic [3:0]  offset_size_now;

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    lowest = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 3'(i);
      end
    end
  endfunction

  assign word_ready = avail[6];

  // header words
  assign field_low = window[31:0];
  assign field_high = window[63:32];
  assign entry_used = compressed ? ((word >= 6'd4) && (word < 6'd4 + 6'(STREAMS)))
                                 : (word == 6'd6);
  assign entry_end = {1'b0, field_low} + {1'b0, field_high};
  assign entry_bad = entry_used & (field_high != 32'd0)
                   & ((field_low < (compressed ? 32'(HEADER_BYTES) : 32'(STORED_HEADER_BYTES)))
                      | (entry_end > {16'd0, src_len}));
  assign header_words = (compressed && STREAMS > 4 && src_len >= 17'(HEADER_BYTES)) ? 6'd10 : 6'd8;

  assign header_load = (phase == HEADER) & word_ready & ~halt;

  lzd_clock_gate u_header_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(header_load),
    .scan_en(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    case (word)
      6'd0: raw_size <= field_high[16:0];
      6'd1: begin
        lit_total <= field_low[16:0];
        token_total <= field_high[16:0];
      end
      6'd2: match_total <= field_low[16:0];
      default: begin
      end
    endcase
    for (int n = 1; n <= STREAMS; n++) begin
      if (word == 6'(n + 3)) begin
        entry_offset[n] <= field_low[16:0];
        entry_length[n] <= field_high[16:0];
      end
    end
  end

  // tans walk: each cycle places one entry or skips to the next nonzero count of the word
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      count_byte[i] = window[8*i +: 8];
      nonzero[i] = count_byte[i] != 8'd0;
    end
    count = count_byte[byte_index];
    later = nonzero & (8'hfe << byte_index);
    later_found = later != 8'd0;
    later_index = lowest(later);
    place = count != 8'd0;
    leave = ~place | (repeat_index + 8'd1 == count);
  end

  // entry: symbol, bit count nb = 8 - floor(log2(v)) and base (v << nb) - 256, for v = count + k
  always_comb begin
    walk_bits = 4'd0;
    for (int b = 0; b <= 8; b++) begin
      if (walk_value[b]) begin
        walk_bits = 4'(8 - b);
      end
    end
    walk_shifted = walk_value << walk_bits;
  end

  assign lit_table_write = walk_write;
  assign lit_table_address = walk_position;
  assign lit_table_data = {12'd0, walk_symbol, walk_bits, walk_shifted[7:0]};

  // code sizes, eight to a cycle; offset symbols are numbered {word[0], half, i}
  always_comb begin
    sizes_bad = 1'b0;
    for (int i = 0; i < 8; i++) begin
      size_nibble[i] = half ? window[32 + 4*i +: 4] : window[4*i +: 4];
      size_used[i] = ~offset_half | ({word[0], half, 3'(i)} < 5'(OFFSET_SYMBOLS));
      if (size_nibble[i] > 4'(MAX_CODE_BITS)) begin
        sizes_bad = 1'b1;
      end
      if (!size_used[i] && size_nibble[i] != 4'd0) begin
        sizes_bad = 1'b1;
      end
    end
    for (int l = 1; l <= MAX_CODE_BITS; l++) begin
      size_tally[l] = 4'd0;
      for (int i = 0; i < 8; i++) begin
        size_tally[l] = size_tally[l] + 4'(size_used[i] && size_nibble[i] == 4'(l));
      end
    end
  end

  assign offset_half = word >= WORD_OFFSET_LENGTHS;
  assign size_take = (phase == LENGTHS) & word_ready & ~halt;

  // offset sizes: the third half holds symbols 16 and 17
  assign offset_sizes_load = (size_take & offset_half & ~(word[0] & half)) | (phase == OFFSET_TABLE);

  lzd_clock_gate u_offset_sizes_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(offset_sizes_load),
    .scan_en(scan_en),
    .gated_clk(offset_sizes_clk)
  );

  always_ff @(posedge offset_sizes_clk) begin
    if (phase == OFFSET_TABLE) begin
      offset_sizes <= {4'd0, offset_sizes[71:4]};
    end else if (word[0]) begin
      offset_sizes[71:64] <= window[7:0];
    end else if (half) begin
      offset_sizes[63:32] <= window[63:32];
    end else begin
      offset_sizes[31:0] <= window[31:0];
    end
  end

  assign offset_size_now = offset_sizes[3:0];

  // length table pass over the spare rows
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_nonzero[i] = offset_table_read_data[4*i +: 4] != 4'd0;
    end
  end

  assign row_index = lowest(row_pending);
  assign row_size = row_sizes[4*row_index +: 4];
  assign row_remaining = row_pending & ~(8'd1 << row_index);
  assign length_symbol = {row, row_index};
  assign row_load = phase == LENGTH_READ;
  assign row_next = (phase == LENGTH_TABLE) & (row_remaining == 8'd0) & (row != 5'd31);

  lzd_clock_gate u_row_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(row_load),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_sizes <= offset_table_read_data;
  end

  always_comb begin
    length_count_now = length_count[code_length];
    offset_count_now = offset_count[code_length];
  end

  // code registers in the decoders shift in from length 1 up
  assign length_code_write = phase == CODES;
  assign length_code_limit = 13'(length_first + 14'(length_count_now));
  assign length_code_offset = 8'(length_base) - 8'(length_first);
  assign offset_code_write = phase == CODES;
  assign offset_code_limit = 13'(offset_first + 14'(offset_count_now));
  assign offset_code_offset = 8'(offset_base_index) - 8'(offset_first);

  // table ports
  always_comb begin
    offset_table_enable = 1'b0;
    offset_table_write = 1'b0;
    offset_table_address = 8'd0;
    offset_table_data = 32'd0;
    length_table_enable = 1'b0;
    length_table_write = 1'b0;
    length_table_address = 8'd0;
    length_table_data = 32'd0;

    if (size_take && !offset_half) begin
      offset_table_enable = 1'b1;
      offset_table_write = 1'b1;
      offset_table_address = SPARE_ROW | {3'd0, 4'(word - WORD_LENGTHS), half};
      offset_table_data = half ? window[63:32] : window[31:0];
    end

    if (phase == OFFSET_TABLE && offset_size_now != 4'd0) begin
      offset_table_enable = 1'b1;
      offset_table_write = 1'b1;
      offset_table_address = {3'd0, offset_next[offset_size_now]};
      offset_table_data[7:0] = {3'd0, offset_symbol_index};
      if (offset_symbol_index >= 5'd3) begin
        offset_table_data[13:8] = {2'd0, offset_extra(4'(offset_symbol_index - 5'd3))};
      end
    end

    if (phase == LENGTH_ISSUE || row_next) begin
      offset_table_enable = 1'b1;
      offset_table_address = SPARE_ROW | {3'd0, (phase == LENGTH_ISSUE) ? 5'd0 : row + 5'd1};
    end

    if (phase == LENGTH_TABLE && row_pending != 8'd0) begin
      length_table_enable = 1'b1;
      length_table_write = 1'b1;
      length_table_address = length_next[row_size][7:0];
      length_table_data[7:0] = length_symbol;
      length_table_data[13:8] = {1'b0, literal_extra(length_symbol[7:4])}
                              + {1'b0, match_extra(length_symbol[3:0])};
    end
  end

  assign take_word = word_ready & ~halt
                   & ((phase == HEADER)
                      | ((phase == SKIP) & (word != WORD_COUNTS))
                      | ((phase == WALK) & leave & ~later_found)
                      | ((phase == LENGTHS) & half));

  assign consume = take_word ? 7'd64 : 7'd0;

  // per-length counts and next indexes
  always_ff @(posedge clk) begin
    if (phase == WALK) begin
      for (int l = 1; l <= MAX_CODE_BITS; l++) begin
        length_count[l] <= 9'd0;
        offset_count[l] <= 5'd0;
      end
    end else if (size_take) begin
      for (int l = 1; l <= MAX_CODE_BITS; l++) begin
        if (offset_half) begin
          offset_count[l] <= offset_count[l] + 5'(size_tally[l]);
        end else begin
          length_count[l] <= length_count[l] + 9'(size_tally[l]);
        end
      end
    end

    if (phase == CODES) begin
      length_next[code_length] <= length_base;
      offset_next[code_length] <= offset_base_index;
    end else if (phase == OFFSET_TABLE && offset_size_now != 4'd0) begin
      offset_next[offset_size_now] <= offset_next[offset_size_now] + 5'd1;
    end else if (phase == LENGTH_TABLE && row_pending != 8'd0) begin
      length_next[row_size] <= length_next[row_size] + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      word <= 6'd0;
      half <= 1'b0;
      error <= 1'b0;
      error_status <= STATUS_OK;
      stored_start <= 1'b0;
      tables_done <= 1'b0;
      stream_start <= 1'b0;
      stream_id <= 3'd0;
      stream_offset <= 17'd0;
      stream_length <= 17'd0;
      walk_write <= 1'b0;
      compressed <= 1'b0;
      bad_type <= 1'b0;
      bad_lit_states <= 1'b0;
      bad_header <= 1'b0;
      dst_small <= 1'b0;
      token_big <= 1'b0;
      sizes_invalid <= 1'b0;
    end else begin
      stream_start <= 1'b0;
      stored_start <= 1'b0;
      tables_done <= 1'b0;
      walk_write <= 1'b0;

      if (start) begin
        phase <= OPEN;
        word <= 6'd0;
        half <= 1'b0;
        error <= 1'b0;
        error_status <= STATUS_OK;
        bad_header <= 1'b0;
        token_big <= 1'b0;
        sizes_invalid <= 1'b0;
      end else if (halt) begin
        phase <= IDLE;
      end else begin
        case (phase)
          OPEN: begin
            // the top never sends a chunk under 64 bytes; one here has no header to read
            if (src_len < 17'(STORED_HEADER_BYTES)) begin
              error <= 1'b1;
              error_status <= STATUS_BAD_HEADER;
              phase <= IDLE;
            end else begin
              stream_start <= 1'b1;
              stream_id <= STREAM_HEADER;
              stream_offset <= 17'd0;
              stream_length <= (src_len < 17'(HEADER_BYTES)) ? src_len : 17'(HEADER_BYTES);
              phase <= HEADER;
            end
          end

          HEADER: begin
            if (word_ready) begin
              word <= word + 6'd1;
              case (word)
                6'd0: begin
                  bad_type <= window[7:0] > CHUNK_COMPRESSED;
                  bad_lit_states <= window[15:8] != 8'(LIT_STATES);
                  compressed <= window[7:0] == CHUNK_COMPRESSED;
                  dst_small <= field_high > {15'd0, dst_len};
                  if ((field_high == 32'd0) || (field_high > 32'(MAX_RAW_BYTES))
                      || (src_len < ((window[7:0] == CHUNK_COMPRESSED) ? 17'(HEADER_BYTES)
                                                                       : 17'(STORED_HEADER_BYTES)))) begin
                    bad_header <= 1'b1;
                  end
                end
                6'd1: begin
                  token_big <= field_high[31:17] != 15'd0;
                  if (compressed && ((field_low > {15'd0, raw_size}) || (field_high > {15'd0, raw_size}))) begin
                    bad_header <= 1'b1;
                  end
                end
                6'd2: begin
                  if (compressed && (token_big || (field_low > {15'd0, token_total}))) begin
                    bad_header <= 1'b1;
                  end
                end
                default: begin
                  if (entry_bad) begin
                    bad_header <= 1'b1;
                  end
                  if (!compressed && word == 6'd6 && field_high != {15'd0, raw_size}) begin
                    bad_header <= 1'b1;
                  end
                end
              endcase
              if (word + 6'd1 == header_words) begin
                phase <= CHECK;
              end
            end
          end

          CHECK: begin
            open_stream <= compressed ? STREAM_LENGTH : STREAM_LITERAL;
            if (bad_type) begin
              error <= 1'b1;
              error_status <= STATUS_BAD_TYPE;
              phase <= IDLE;
            end else if (bad_lit_states) begin
              error <= 1'b1;
              error_status <= STATUS_BAD_LIT_STATES;
              phase <= IDLE;
            end else if (bad_header) begin
              error <= 1'b1;
              error_status <= STATUS_BAD_HEADER;
              phase <= IDLE;
            end else if (dst_small) begin
              error <= 1'b1;
              error_status <= STATUS_DST_TOO_SMALL;
              phase <= IDLE;
            end else begin
              phase <= STREAMS_OPEN;
            end
          end

          // fetch of the streams overlaps the table build
          STREAMS_OPEN: begin
            stream_start <= 1'b1;
            stream_id <= open_stream;
            stream_offset <= entry_offset[open_stream];
            stream_length <= entry_length[open_stream];
            open_stream <= open_stream + 3'd1;
            if (!compressed) begin
              stored_start <= 1'b1;
              phase <= IDLE;
            end else if (open_stream == 3'(STREAMS)) begin
              phase <= SKIP;
            end
          end

          SKIP: begin
            if (word == WORD_COUNTS) begin
              phase <= WALK;
              byte_index <= 3'd0;
              repeat_index <= 8'd0;
              position <= 8'd0;
              placed <= 9'd0;
            end else if (word_ready) begin
              word <= word + 6'd1;
            end
          end

          WALK: begin
            if (word_ready) begin
              if (place) begin
                walk_write <= 1'b1;
                walk_symbol <= {word[4:0] - WORD_COUNTS[4:0], byte_index};
                walk_position <= position;
                walk_value <= {1'b0, count} + {1'b0, repeat_index};
                position <= position + 8'(TANS_STEP);
                placed <= placed + 9'd1;
                repeat_index <= repeat_index + 8'd1;
              end
              if (place && placed == 9'(1 << TANS_LOG)) begin
                error <= 1'b1;
                error_status <= STATUS_BAD_TANS_COUNTS;
                phase <= IDLE;
              end else if (leave) begin
                repeat_index <= 8'd0;
                if (later_found) begin
                  byte_index <= later_index;
                end else begin
                  byte_index <= 3'd0;
                  word <= word + 6'd1;
                  if (word == WORD_LENGTHS - 6'd1) begin
                    if (placed + 9'(place) != 9'(1 << TANS_LOG)) begin
                      error <= 1'b1;
                      error_status <= STATUS_BAD_TANS_COUNTS;
                      phase <= IDLE;
                    end else begin
                      phase <= LENGTHS;
                      half <= 1'b0;
                    end
                  end
                end
              end
            end
          end

          LENGTHS: begin
            if (word_ready) begin
              half <= ~half;
              if (half) begin
                word <= word + 6'd1;
              end
              if (sizes_bad) begin
                sizes_invalid <= 1'b1;
              end
              if (half && word == WORD_END - 6'd1) begin
                phase <= CODES;
                code_length <= 4'd1;
                length_first <= 14'd0;
                length_base <= 9'd0;
                length_kraft <= 22'd0;
                offset_first <= 14'd0;
                offset_base_index <= 5'd0;
                offset_kraft <= 22'd0;
              end
            end
          end

          CODES: begin
            length_first <= (length_first + 14'(length_count_now)) << 1;
            length_base <= length_base + length_count_now;
            length_kraft <= (length_kraft << 1) + 22'(length_count_now);
            offset_first <= (offset_first + 14'(offset_count_now)) << 1;
            offset_base_index <= offset_base_index + offset_count_now;
            offset_kraft <= (offset_kraft << 1) + 22'(offset_count_now);
            code_length <= code_length + 4'd1;
            if (code_length == 4'(MAX_CODE_BITS)) begin
              phase <= CODE_CHECK;
            end
          end

          CODE_CHECK: begin
            offset_symbol_index <= 5'd0;
            if (sizes_invalid || length_kraft != 22'(1 << MAX_CODE_BITS)
                || offset_kraft != 22'(1 << MAX_CODE_BITS)) begin
              error <= 1'b1;
              error_status <= STATUS_BAD_CODE_LENGTHS;
              phase <= IDLE;
            end else begin
              phase <= OFFSET_TABLE;
            end
          end

          OFFSET_TABLE: begin
            offset_symbol_index <= offset_symbol_index + 5'd1;
            if (offset_symbol_index == 5'(OFFSET_SYMBOLS - 1)) begin
              phase <= LENGTH_ISSUE;
              row <= 5'd0;
            end
          end

          LENGTH_ISSUE: begin
            phase <= LENGTH_READ;
          end

          LENGTH_READ: begin
            row_pending <= read_nonzero;
            phase <= LENGTH_TABLE;
          end

          // the read of the next row goes out with the last write of the current one
          LENGTH_TABLE: begin
            row_pending <= row_remaining;
            if (row_remaining == 8'd0) begin
              row <= row + 5'd1;
              if (row == 5'd31) begin
                phase <= FINISH;
              end else begin
                phase <= LENGTH_READ;
              end
            end
          end

          FINISH: begin
            tables_done <= 1'b1;
            phase <= IDLE;
          end

          default: begin
            phase <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
