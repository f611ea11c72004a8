module lzd_tans_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_data,

  input  logic        clear,
  input  logic        init_take,
  input  logic        first_read,
  input  logic        reading,
  input  logic        step,

  input  logic [63:0] window,
  input  logic [6:0]  avail,
  input  logic        final_bits,
  output logic [6:0]  consume,

  output logic        init_ready,
  output logic        init_short,
  output logic        step_ready,
  output logic        step_short,
  output logic [7:0]  literal
);

  // table entry: base in 7:0, bit count in 11:8, symbol in 19:12
  logic [31:0] entry;
  logic [7:0]  entry_base;
  logic [3:0]  entry_bits;

  logic [7:0]  state0;
  logic [7:0]  state1;
  logic        current;
  logic        checked;
  logic        fits;

  logic        table_enable;
  logic [7:0]  read_address;
  logic [7:0]  address;
  logic [7:0]  bit_mask;
  logic [7:0]  next_state;
  logic        short_window;

  assign entry_base = entry[7:0];
  assign entry_bits = entry[11:8];
  assign literal = entry[19:12];

  // the pending entry is read again every cycle until it steps, so the macro output never has to hold
  always_comb begin
    if (first_read) begin
      read_address = state0;
    end else if (step) begin
      read_address = current ? state0 : state1;
    end else begin
      read_address = current ? state1 : state0;
    end
  end

  assign table_enable = table_write | first_read | reading;
  assign address = table_write ? table_address : read_address;

  lzd_sram_256x32 u_table (
    .clk(clk),
    .enable(table_enable),
    .write(table_write),
    .address(address),
    .write_data(table_data),
    .read_data(entry)
  );

  // state update: the low bits of the base are zero, so the add is an or
  always_comb begin
    bit_mask = 8'hff;
    if (!entry_bits[3]) begin
      bit_mask = ~(8'hff << entry_bits[2:0]);
    end
  end

  assign next_state = entry_base | (window[7:0] & bit_mask);

  // near the end of a stream the bit count is compared one cycle before the step
  assign short_window = ~avail[6] & ~avail[5] & ~avail[4] & ~avail[3];

  assign init_ready = avail >= 7'd16;
  assign init_short = final_bits & (avail < 7'd16);
  assign step_ready = ~short_window | (final_bits & checked & fits);
  assign step_short = short_window & final_bits & checked & ~fits;

  always_comb begin
    consume = 7'd0;
    if (init_take) begin
      consume = 7'd16;
    end else if (step) begin
      consume = {3'd0, entry_bits};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state0 <= 8'd0;
      state1 <= 8'd0;
      current <= 1'b0;
      checked <= 1'b0;
      fits <= 1'b0;
    end else begin
      if (clear) begin
        current <= 1'b0;
        checked <= 1'b0;
      end else if (init_take) begin
        state0 <= window[7:0];
        state1 <= window[15:8];
        current <= 1'b0;
        checked <= 1'b0;
      end else if (first_read) begin
        checked <= 1'b0;
      end else if (step) begin
        if (current) begin
          state1 <= next_state;
        end else begin
          state0 <= next_state;
        end
        current <= ~current;
        checked <= 1'b0;
      end else if (reading && short_window && final_bits) begin
        checked <= 1'b1;
        fits <= ({1'b0, entry_bits} <= {1'b0, avail[3:0]});
      end
    end
  end

endmodule
