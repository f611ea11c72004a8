module lzd_slice
  import lzd_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [39:0]             cmd_src_addr,
  input  logic [16:0]             cmd_src_len,
  input  logic [16:0]             cmd_dst_len,

  output logic                    fetch_valid,
  input  logic                    fetch_ready,
  output logic [33:0]             fetch_block,
  output logic [2:0]              fetch_stream,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [127:0]            in_data,
  input  logic [2:0]              in_stream,
  input  logic                    in_error,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [127:0]            out_data,

  output logic                    done_valid,
  input  logic                    done_ready,
  output logic [3:0]              done_status,
  output logic [16:0]             done_bytes
);

  logic        rst_n;
  logic        decode_rst_n;
  logic        fetch_rst_n;
  logic        copy_rst_n;

  // unit handshakes before the reset gate
  logic        decode_cmd_ready;
  logic        decode_done_valid;
  logic        fetch_request_valid;
  logic        fetch_in_ready;
  logic        copy_out_valid;

  // fetch control and readers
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
  logic [63:0] window [7];
  logic [6:0]  avail [7];
  logic        final_bits [7];
  logic [6:0]  consume [7];

  // tokens and literals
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

  // chains are stitched after placement
  assign scan_out = '0;

  lzd_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(rst_n)
  );

  // Each unit takes its own registered copy of the reset, so the synchronizer drives
  // only these flops and the port gates. The copies assert with the synchronizer, so
  // no unit runs from an unknown start while the slice is in reset.
  logic decode_rst_q;
  logic fetch_rst_q;
  logic copy_rst_q;

  always_ff @(posedge core_clk) begin
    decode_rst_q <= rst_n;
    fetch_rst_q <= rst_n;
    copy_rst_q <= rst_n;
  end

  assign decode_rst_n = decode_rst_q & rst_n;
  assign fetch_rst_n = fetch_rst_q & rst_n;
  assign copy_rst_n = copy_rst_q & rst_n;

  lzd_decode u_decode (
    .clk(core_clk),
    .rst_n(decode_rst_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(decode_cmd_ready),
    .cmd_src_addr(cmd_src_addr),
    .cmd_src_len(cmd_src_len),
    .cmd_dst_len(cmd_dst_len),
    .done_valid(decode_done_valid),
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

  // widest step of each stream's decoder: 64 bits of header or stored data, a
  // length code with 32 extra bits, an offset code with 13, two tANS start values
  lzd_stream_fetch #(
    .CONSUME_BITS('{7, 6, 5, 7, 5, 5, 5})
  ) u_fetch (
    .clk(core_clk),
    .rst_n(fetch_rst_n),
    .scan_en(scan_en),
    .fetch_valid(fetch_request_valid),
    .fetch_ready(fetch_ready),
    .fetch_block(fetch_block),
    .fetch_stream(fetch_stream),
    .in_valid(in_valid),
    .in_ready(fetch_in_ready),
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

  lzd_copy_engine u_copy (
    .clk(core_clk),
    .rst_n(copy_rst_n),
    .scan_en(scan_en),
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
    .out_valid(copy_out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .finished(finished),
    .bytes_out(bytes_out)
  );

  // no port takes a transfer while the slice is in reset; the units hold these
  // handshakes low through their own reset, which ends one cycle later
  assign cmd_ready = decode_cmd_ready & rst_n;
  assign done_valid = decode_done_valid & rst_n;
  assign fetch_valid = fetch_request_valid & rst_n;
  assign in_ready = fetch_in_ready & rst_n;
  assign out_valid = copy_out_valid & rst_n;

endmodule
