package lzd_pkg;

  // sizing
  localparam int LIT_STATES = 6;
  localparam int LIT_DECODERS = LIT_STATES / 2;
  localparam int SLICES = 4;
  localparam int SLICE_CHAINS = 16;
  localparam int TOP_CHAINS = 24;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // addresses and sizes
  localparam int ADDR_W = 40;
  localparam int BLOCK_W = ADDR_W - 6;
  localparam int LEN_W = 17;
  localparam int TAG_W = 16;
  localparam int MAX_RAW_BYTES = 65536;
  localparam int WINDOW_BYTES = 16384;
  localparam int HEADER_BYTES = 512;
  localparam int STORED_HEADER_BYTES = 64;

  // stream numbers on fetch_* and in_*
  localparam logic [2:0] STREAM_HEADER = 3'd0;
  localparam logic [2:0] STREAM_LENGTH = 3'd1;
  localparam logic [2:0] STREAM_OFFSET = 3'd2;
  localparam logic [2:0] STREAM_LITERAL = 3'd3;

  // chunk types
  localparam logic [7:0] CHUNK_STORED = 8'd0;
  localparam logic [7:0] CHUNK_COMPRESSED = 8'd1;

  // completion status
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BAD_TYPE = 4'd1;
  localparam logic [3:0] STATUS_BAD_LIT_STATES = 4'd2;
  localparam logic [3:0] STATUS_BAD_HEADER = 4'd3;
  localparam logic [3:0] STATUS_DST_TOO_SMALL = 4'd4;
  localparam logic [3:0] STATUS_BAD_TANS_COUNTS = 4'd5;
  localparam logic [3:0] STATUS_BAD_CODE_LENGTHS = 4'd6;
  localparam logic [3:0] STATUS_STREAM_OVERRUN = 4'd7;
  localparam logic [3:0] STATUS_BAD_OFFSET = 4'd8;
  localparam logic [3:0] STATUS_SIZE_MISMATCH = 4'd9;
  localparam logic [3:0] STATUS_READ_ERROR = 4'd10;
  localparam logic [3:0] STATUS_WRITE_ERROR = 4'd11;
  localparam logic [3:0] STATUS_BAD_DESCRIPTOR = 4'd12;

  // huffman codes
  localparam int MAX_CODE_BITS = 12;
  localparam int OFFSET_SYMBOLS = 18;
  localparam int REPEAT_OFFSETS = 3;

  // tans
  localparam int TANS_LOG = 8;
  localparam int TANS_STEP = 163;

  // literal run classes: base and extra bits
  function automatic logic [16:0] literal_base(input logic [3:0] lit_class);
    case (lit_class)
      4'd8: literal_base = 17'd8;
      4'd9: literal_base = 17'd10;
      4'd10: literal_base = 17'd14;
      4'd11: literal_base = 17'd22;
      4'd12: literal_base = 17'd38;
      4'd13: literal_base = 17'd102;
      4'd14: literal_base = 17'd358;
      4'd15: literal_base = 17'd4454;
      default: literal_base = {13'd0, lit_class};
    endcase
  endfunction

  function automatic logic [4:0] literal_extra(input logic [3:0] lit_class);
    case (lit_class)
      4'd8: literal_extra = 5'd1;
      4'd9: literal_extra = 5'd2;
      4'd10: literal_extra = 5'd3;
      4'd11: literal_extra = 5'd4;
      4'd12: literal_extra = 5'd6;
      4'd13: literal_extra = 5'd8;
      4'd14: literal_extra = 5'd12;
      4'd15: literal_extra = 5'd16;
      default: literal_extra = 5'd0;
    endcase
  endfunction

  // match length classes: class 0 is no match
  function automatic logic [16:0] match_base(input logic [3:0] match_class);
    case (match_class)
      4'd0: match_base = 17'd0;
      4'd8: match_base = 17'd10;
      4'd9: match_base = 17'd12;
      4'd10: match_base = 17'd16;
      4'd11: match_base = 17'd24;
      4'd12: match_base = 17'd40;
      4'd13: match_base = 17'd72;
      4'd14: match_base = 17'd200;
      4'd15: match_base = 17'd1224;
      default: match_base = {13'd0, match_class} + 17'd2;
    endcase
  endfunction

  function automatic logic [4:0] match_extra(input logic [3:0] match_class);
    case (match_class)
      4'd8: match_extra = 5'd1;
      4'd9: match_extra = 5'd2;
      4'd10: match_extra = 5'd3;
      4'd11: match_extra = 5'd4;
      4'd12: match_extra = 5'd5;
      4'd13: match_extra = 5'd7;
      4'd14: match_extra = 5'd10;
      4'd15: match_extra = 5'd16;
      default: match_extra = 5'd0;
    endcase
  endfunction

  // new offset classes: symbol 3 + class
  function automatic logic [14:0] offset_base(input logic [3:0] offset_class);
    case (offset_class)
      4'd0: offset_base = 15'd1;
      4'd1: offset_base = 15'd2;
      default: offset_base = (15'd1 << (offset_class - 4'd1)) + 15'd1;
    endcase
  endfunction

  function automatic logic [3:0] offset_extra(input logic [3:0] offset_class);
    case (offset_class)
      4'd0: offset_extra = 4'd0;
      4'd1: offset_extra = 4'd0;
      default: offset_extra = offset_class - 4'd1;
    endcase
  endfunction

endpackage
