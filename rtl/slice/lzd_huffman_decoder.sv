module lzd_huffman_decoder
  import lzd_pkg::*;
#(
  parameter int INDEX_BITS = 8,
  parameter int EXTRA_BITS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  code_write,
  input  logic [12:0]           code_limit,
  input  logic [7:0]            code_offset,
  input  logic                  table_enable,
  input  logic                  table_write,
  input  logic [7:0]            table_address,
  input  logic [31:0]           table_data,
  output logic [31:0]           table_read_data,

  input  logic                  clear,
  input  logic                  halt,
  input  logic                  start,
  input  logic [16:0]           symbol_count,
  output logic                  overrun,

  input  logic [63:0]           window,
  input  logic [6:0]            avail,
  input  logic                  final_bits,
  output logic [6:0]            consume,

  output logic                  symbol_valid,
  input  logic                  symbol_ready,
  output logic [7:0]            symbol_value,
  output logic [EXTRA_BITS-1:0] symbol_extra
);

  localparam int CODE_BITS = MAX_CODE_BITS;
  localparam int SLOT_BITS = 8 + EXTRA_BITS;

  // per-length limits (first code plus count) and index offsets (base index minus first code)
  logic [12:0] limit [1:CODE_BITS];
  logic [7:0]  index_offset [1:CODE_BITS];
  logic        code_clk;

  // decode state
  logic        running;
  logic [16:0] codes_left;
  logic        codes_active;
  logic        table_valid;
  logic        held_valid;
  logic [7:0]  held_symbol;
  logic [EXTRA_BITS:0]   held_select;
  logic [6:0]  held_plus [0:CODE_BITS];
  logic [EXTRA_BITS-1:0] held_mask;
  logic [INDEX_BITS-1:0] address_hold;
  logic        held_clk;

  // table entry: symbol in 7:0, extra bit count in 13:8
  logic [31:0] entry;
  logic [5:0]  entry_extra;
  logic [5:0]  next_extra;

  logic [11:0] peek;
  logic [11:0] code;
  logic [CODE_BITS:0] below;
  logic [CODE_BITS:0] hit;
  logic [CODE_BITS:0] fits;
  logic [CODE_BITS:0] take;
  logic [7:0]  index_sum [1:CODE_BITS];
  logic [INDEX_BITS-1:0] index;
  logic [INDEX_BITS-1:0] read_address;
  logic        room;
  logic        go;

  // output queue
  logic [1:0]  queue_count;
  logic        queue_write_slot;
  logic        queue_read_slot;
  logic [SLOT_BITS-1:0] push_data;
  logic [SLOT_BITS-1:0] head;
  logic        push;
  logic        pop;
  logic [1:0]  slot_clk;

  // limit registers shift in from the top, length 1 first
  lzd_clock_gate u_code_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(code_write),
    .scan_en(scan_en),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    for (int l = 1; l < CODE_BITS; l++) begin
      limit[l] <= limit[l+1];
      index_offset[l] <= index_offset[l+1];
    end
    limit[CODE_BITS] <= code_limit;
    index_offset[CODE_BITS] <= code_offset;
  end

  // code window: a registered one-hot select skips the extra bits of the symbol two codes back
  always_comb begin
    peek = '0;
    for (int e = 0; e <= EXTRA_BITS; e++) begin
      if (held_select[e]) begin
        peek = peek | window[e +: 12];
      end
    end
    for (int i = 0; i < 12; i++) begin
      code[11 - i] = peek[i];
    end
  end

  assign below[0] = 1'b0;

  for (genvar l = 1; l <= CODE_BITS; l++) begin : g_length
    assign below[l] = {1'b0, code[11 -: l]} < limit[l][l:0];
    assign index_sum[l] = 8'(code[11 -: l]) + index_offset[l];
    assign hit[l] = codes_active & below[l] & ~below[l-1];
  end

  assign hit[0] = ~codes_active;

  always_comb begin
    for (int l = 0; l <= CODE_BITS; l++) begin
      fits[l] = held_plus[l] <= avail;
    end
  end

  assign room = ~held_valid | (queue_count != 2'd2);
  assign take = (running & ~halt & room) ? (hit & fits) : '0;
  assign go = |take;

  always_comb begin
    consume = 7'd0;
    index = '0;
    for (int l = 0; l <= CODE_BITS; l++) begin
      if (take[l]) begin
        consume = consume | held_plus[l];
      end
    end
    for (int l = 1; l <= CODE_BITS; l++) begin
      if (hit[l]) begin
        index = index | index_sum[l][INDEX_BITS-1:0];
      end
    end
  end

  // symbol table, read one stage behind the code
  assign read_address = go ? index : address_hold;

  lzd_sram_256x32 u_table (
    .clk(clk),
    .enable(running | table_enable),
    .write(~running & table_write),
    .address(running ? 8'(read_address) : table_address),
    .write_data(table_data),
    .read_data(entry)
  );

  assign table_read_data = entry;
  assign entry_extra = entry[13:8];
  assign next_extra = table_valid ? entry_extra : 6'd0;

  lzd_clock_gate u_held_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(go | start),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (start) begin
      held_symbol <= 8'd0;
      held_select <= (EXTRA_BITS+1)'(1);
      held_mask <= '0;
      for (int l = 0; l <= CODE_BITS; l++) begin
        held_plus[l] <= 7'(l);
      end
    end else begin
      held_symbol <= entry[7:0];
      held_select <= (EXTRA_BITS+1)'(1) << next_extra;
      held_mask <= ~({EXTRA_BITS{1'b1}} << next_extra);
      for (int l = 0; l <= CODE_BITS; l++) begin
        held_plus[l] <= {1'b0, next_extra} + 7'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      codes_left <= 17'd0;
      codes_active <= 1'b0;
      table_valid <= 1'b0;
      held_valid <= 1'b0;
      overrun <= 1'b0;
      address_hold <= '0;
    end else begin
      if (clear) begin
        running <= 1'b0;
        table_valid <= 1'b0;
        held_valid <= 1'b0;
        overrun <= 1'b0;
      end else if (start) begin
        running <= symbol_count != 17'd0;
        codes_left <= symbol_count;
        codes_active <= symbol_count != 17'd0;
        table_valid <= 1'b0;
        held_valid <= 1'b0;
      end else if (halt) begin
        running <= 1'b0;
      end else if (go) begin
        address_hold <= read_address;
        if (codes_active) begin
          codes_left <= codes_left - 17'd1;
          codes_active <= codes_left != 17'd1;
        end
        table_valid <= codes_active;
        held_valid <= table_valid;
        running <= codes_active | table_valid;
      end else if (running && room && final_bits) begin
        overrun <= 1'b1;
        running <= 1'b0;
      end
    end
  end

  // two-slot output queue; its room is taken from the registered count, so the code loop never waits on the consumer
  assign push = go & held_valid;
  assign pop = symbol_valid & symbol_ready;
  assign push_data = {held_symbol, window[EXTRA_BITS-1:0] & held_mask};

  for (genvar s = 0; s < 2; s++) begin : g_slot
    lzd_clock_gate u_slot_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(push && (queue_write_slot == 1'(s))),
      .scan_en(scan_en),
      .gated_clk(slot_clk[s])
    );

    logic [SLOT_BITS-1:0] data;

    always_ff @(posedge slot_clk[s]) begin
      data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_write_slot <= 1'b0;
      queue_read_slot <= 1'b0;
    end else if (clear || start) begin
      queue_count <= 2'd0;
      queue_write_slot <= 1'b0;
      queue_read_slot <= 1'b0;
    end else begin
      if (push) begin
        queue_write_slot <= ~queue_write_slot;
      end
      if (pop) begin
        queue_read_slot <= ~queue_read_slot;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  assign symbol_valid = queue_count != 2'd0;
  assign head = queue_read_slot ? g_slot[1].data : g_slot[0].data;
  assign symbol_value = head[SLOT_BITS-1 -: 8];
  assign symbol_extra = head[EXTRA_BITS-1:0];

endmodule
