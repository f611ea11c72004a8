module lzd_decode
  import lzd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [39:0] cmd_src_addr,
  input  logic [16:0] cmd_src_len,
  input  logic [16:0] cmd_dst_len,

  output logic        done_valid,
  input  logic        done_ready,
  output logic [3:0]  done_status,
  output logic [16:0] done_bytes,

  output logic        chunk_start,
  output logic [39:0] chunk_base,
  output logic [16:0] chunk_length,
  output logic        stream_start,
  output logic [2:0]  stream_id,
  output logic [16:0] stream_offset,
  output logic [16:0] stream_length,
  output logic        chunk_stop,
  input  logic        owed_idle,
  input  logic        read_error,

  input  logic [63:0] window [7],
  input  logic [6:0]  avail [7],
  input  logic        final_bits [7],
  output logic [6:0]  consume [7],

  output logic        tok_valid,
  input  logic        tok_ready,
  output logic [16:0] tok_literals,
  output logic [16:0] tok_match,
  output logic [14:0] tok_offset,
  output logic        tok_last,

  output logic        lit_valid,
  input  logic        lit_ready,
  output logic [3:0]  lit_count,
  output logic [63:0] lit_data,

  output logic        abort,
  input  logic        finished,
  input  logic [16:0] bytes_out
);

  logic        halt;
  logic [16:0] chunk_capacity;
  logic        unit_error;
  logic [3:0]  unit_status;

  // header and tables
  logic        builder_error;
  logic [3:0]  builder_status;
  logic        stored_start;
  logic        tables_done;
  logic [16:0] raw_size;
  logic [16:0] lit_total;
  logic [16:0] token_total;
  logic [16:0] match_total;
  logic        lit_table_write;
  logic [7:0]  lit_table_address;
  logic [31:0] lit_table_data;
  logic        length_code_write;
  logic [12:0] length_code_limit;
  logic [7:0]  length_code_offset;
  logic        length_table_enable;
  logic        length_table_write;
  logic [7:0]  length_table_address;
  logic [31:0] length_table_data;
  logic [31:0] length_table_read_data;
  logic        offset_code_write;
  logic [12:0] offset_code_limit;
  logic [7:0]  offset_code_offset;
  logic        offset_table_enable;
  logic        offset_table_write;
  logic [7:0]  offset_table_address;
  logic [31:0] offset_table_data;
  logic [31:0] offset_table_read_data;

  // symbols
  logic        length_valid;
  logic        length_ready;
  logic [7:0]  length_symbol;
  logic [31:0] length_value;
  logic        length_overrun;
  logic        offset_valid;
  logic        offset_ready;
  logic [7:0]  offset_symbol;
  logic [12:0] offset_value;
  logic        offset_overrun;
  logic        literal_overrun;
  logic        sequencer_error;
  logic [3:0]  sequencer_status;

  // literal substreams
  logic [63:0] literal_window [LIT_DECODERS];
  logic [6:0]  literal_avail [LIT_DECODERS];
  logic        literal_final [LIT_DECODERS];
  logic [6:0]  literal_consume [LIT_DECODERS];
  logic [6:0]  header_consume;
  logic [6:0]  length_consume;
  logic [6:0]  offset_consume;

  lzd_slice_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_src_addr(cmd_src_addr),
    .cmd_src_len(cmd_src_len),
    .cmd_dst_len(cmd_dst_len),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_status(done_status),
    .done_bytes(done_bytes),
    .owed_idle(owed_idle),
    .read_error(read_error),
    .chunk_start(chunk_start),
    .chunk_base(chunk_base),
    .chunk_length(chunk_length),
    .chunk_capacity(chunk_capacity),
    .chunk_stop(chunk_stop),
    .abort(abort),
    .halt(halt),
    .unit_error(unit_error),
    .unit_status(unit_status),
    .finished(finished),
    .bytes_out(bytes_out)
  );

  // first error found wins; where two units fail together either status is allowed
  always_comb begin
    unit_error = 1'b1;
    if (builder_error) begin
      unit_status = builder_status;
    end else if (sequencer_error) begin
      unit_status = sequencer_status;
    end else if (length_overrun || offset_overrun || literal_overrun) begin
      unit_status = STATUS_STREAM_OVERRUN;
    end else begin
      unit_error = 1'b0;
      unit_status = STATUS_OK;
    end
  end

  lzd_table_builder u_builder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(chunk_start),
    .halt(halt),
    .src_len(chunk_length),
    .dst_len(chunk_capacity),
    .window(window[STREAM_HEADER]),
    .avail(avail[STREAM_HEADER]),
    .consume(header_consume),
    .stream_start(stream_start),
    .stream_id(stream_id),
    .stream_offset(stream_offset),
    .stream_length(stream_length),
    .error(builder_error),
    .error_status(builder_status),
    .stored_start(stored_start),
    .tables_done(tables_done),
    .raw_size(raw_size),
    .lit_total(lit_total),
    .token_total(token_total),
    .match_total(match_total),
    .lit_table_write(lit_table_write),
    .lit_table_address(lit_table_address),
    .lit_table_data(lit_table_data),
    .length_code_write(length_code_write),
    .length_code_limit(length_code_limit),
    .length_code_offset(length_code_offset),
    .length_table_enable(length_table_enable),
    .length_table_write(length_table_write),
    .length_table_address(length_table_address),
    .length_table_data(length_table_data),
    .offset_code_write(offset_code_write),
    .offset_code_limit(offset_code_limit),
    .offset_code_offset(offset_code_offset),
    .offset_table_enable(offset_table_enable),
    .offset_table_write(offset_table_write),
    .offset_table_address(offset_table_address),
    .offset_table_data(offset_table_data),
    .offset_table_read_data(offset_table_read_data)
  );

  lzd_huffman_decoder #(
    .INDEX_BITS(8),
    .EXTRA_BITS(32)
  ) u_length_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .code_write(length_code_write),
    .code_limit(length_code_limit),
    .code_offset(length_code_offset),
    .table_enable(length_table_enable),
    .table_write(length_table_write),
    .table_address(length_table_address),
    .table_data(length_table_data),
    .table_read_data(length_table_read_data),
    .clear(chunk_start),
    .halt(halt),
    .start(tables_done),
    .symbol_count(token_total),
    .overrun(length_overrun),
    .window(window[STREAM_LENGTH]),
    .avail(avail[STREAM_LENGTH]),
    .final_bits(final_bits[STREAM_LENGTH]),
    .consume(length_consume),
    .symbol_valid(length_valid),
    .symbol_ready(length_ready),
    .symbol_value(length_symbol),
    .symbol_extra(length_value)
  );

  lzd_huffman_decoder #(
    .INDEX_BITS(5),
    .EXTRA_BITS(13)
  ) u_offset_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .code_write(offset_code_write),
    .code_limit(offset_code_limit),
    .code_offset(offset_code_offset),
    .table_enable(offset_table_enable),
    .table_write(offset_table_write),
    .table_address(offset_table_address),
    .table_data(offset_table_data),
    .table_read_data(offset_table_read_data),
    .clear(chunk_start),
    .halt(halt),
    .start(tables_done),
    .symbol_count(match_total),
    .overrun(offset_overrun),
    .window(window[STREAM_OFFSET]),
    .avail(avail[STREAM_OFFSET]),
    .final_bits(final_bits[STREAM_OFFSET]),
    .consume(offset_consume),
    .symbol_valid(offset_valid),
    .symbol_ready(offset_ready),
    .symbol_value(offset_symbol),
    .symbol_extra(offset_value)
  );

  lzd_token_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(chunk_start),
    .halt(halt),
    .decode_start(tables_done),
    .stored_start(stored_start),
    .raw_size(raw_size),
    .lit_total(lit_total),
    .token_total(token_total),
    .match_total(match_total),
    .length_valid(length_valid),
    .length_ready(length_ready),
    .length_symbol(length_symbol),
    .length_value(length_value),
    .offset_valid(offset_valid),
    .offset_ready(offset_ready),
    .offset_symbol(offset_symbol),
    .offset_value(offset_value),
    .tok_valid(tok_valid),
    .tok_ready(tok_ready),
    .tok_literals(tok_literals),
    .tok_match(tok_match),
    .tok_offset(tok_offset),
    .tok_last(tok_last),
    .error(sequencer_error),
    .error_status(sequencer_status)
  );

  always_comb begin
    for (int d = 0; d < LIT_DECODERS; d++) begin
      literal_window[d] = window[int'(STREAM_LITERAL) + d];
      literal_avail[d] = avail[int'(STREAM_LITERAL) + d];
      literal_final[d] = final_bits[int'(STREAM_LITERAL) + d];
    end
  end

  lzd_literal_unit u_literals (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(chunk_start),
    .halt(halt),
    .decode_start(tables_done),
    .stored_start(stored_start),
    .lit_total(lit_total),
    .raw_size(raw_size),
    .table_write(lit_table_write),
    .table_address(lit_table_address),
    .table_data(lit_table_data),
    .window(literal_window),
    .avail(literal_avail),
    .final_bits(literal_final),
    .consume(literal_consume),
    .lit_valid(lit_valid),
    .lit_ready(lit_ready),
    .lit_count(lit_count),
    .lit_data(lit_data),
    .overrun(literal_overrun)
  );

  always_comb begin
    for (int s = 0; s < 7; s++) begin
      consume[s] = 7'd0;
    end
    consume[STREAM_HEADER] = header_consume;
    consume[STREAM_LENGTH] = length_consume;
    consume[STREAM_OFFSET] = offset_consume;
    for (int d = 0; d < LIT_DECODERS; d++) begin
      consume[int'(STREAM_LITERAL) + d] = literal_consume[d];
    end
  end

endmodule
