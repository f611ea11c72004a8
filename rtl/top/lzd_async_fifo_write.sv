module lzd_async_fifo_write #(
  parameter int WIDTH = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               reader_alive,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  output logic               full,
  output logic [3:0]         level,
  output logic [8*WIDTH-1:0] storage,
  output logic [3:0]         write_pointer_gray,
  input  logic [3:0]         read_pointer_gray
);

  logic       clear;
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] read_gray_sync;
  logic [3:0] read_gray_held;
  logic [3:0] read_pointer;

  // both pointers sit at zero while the reader's domain is in reset
  assign clear = !reader_alive;

  // storage
  for (genvar i = 0; i < 8; i++) begin : g_entry
    lzd_data_reg #(.WIDTH(WIDTH)) u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(push && !full && write_pointer[2:0] == 3'(i)),
      .d(push_data),
      .q(storage[i*WIDTH +: WIDTH])
    );
  end

  // write pointer, gray copy from a flop
  assign write_pointer_next = write_pointer + {3'd0, push && !full};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 4'd0;
      write_pointer_gray <= 4'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // read pointer crossing
  lzd_sync #(.WIDTH(4)) u_sync_read_pointer (
    .clk(clk),
    .async_in(read_pointer_gray),
    .sync_out(read_gray_sync)
  );

  // one stage more than the reader's reset state, so the reset is seen no
  // later than a pointer that the reset disturbed
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_gray_held <= 4'd0;
    end else begin
      read_gray_held <= read_gray_sync;
    end
  end

  assign read_pointer[3] = read_gray_held[3];
  assign read_pointer[2] = read_pointer[3] ^ read_gray_held[2];
  assign read_pointer[1] = read_pointer[2] ^ read_gray_held[1];
  assign read_pointer[0] = read_pointer[1] ^ read_gray_held[0];

  assign level = clear ? 4'd0 : write_pointer - read_pointer;
  assign full = clear || level[3];

endmodule
