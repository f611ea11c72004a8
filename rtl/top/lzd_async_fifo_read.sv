module lzd_async_fifo_read #(
  parameter int WIDTH = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               writer_alive,
  input  logic [8*WIDTH-1:0] storage,
  input  logic [3:0]         write_pointer_gray,
  input  logic               pop,
  output logic               empty,
  output logic [WIDTH-1:0]   head_data,
  output logic [3:0]         level,
  output logic [3:0]         read_pointer_gray
);

  logic       clear;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] write_gray_sync;
  logic [3:0] write_gray_held;
  logic [3:0] write_pointer;

  // both pointers sit at zero while the writer's domain is in reset
  assign clear = !writer_alive;

  // read pointer, gray copy from a flop
  assign read_pointer_next = read_pointer + {3'd0, pop && !empty};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_pointer <= 4'd0;
      read_pointer_gray <= 4'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // write pointer crossing
  lzd_sync #(.WIDTH(4)) u_sync_write_pointer (
    .clk(clk),
    .async_in(write_pointer_gray),
    .sync_out(write_gray_sync)
  );

  // one stage more than the writer's reset state, so the reset is seen no
  // later than a pointer that the reset disturbed
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_gray_held <= 4'd0;
    end else begin
      write_gray_held <= write_gray_sync;
    end
  end

  assign write_pointer[3] = write_gray_held[3];
  assign write_pointer[2] = write_pointer[3] ^ write_gray_held[2];
  assign write_pointer[1] = write_pointer[2] ^ write_gray_held[1];
  assign write_pointer[0] = write_pointer[1] ^ write_gray_held[0];

  assign level = clear ? 4'd0 : write_pointer - read_pointer;
  assign empty = clear || level == 4'd0;

  // The storage is written in the other domain. An entry is stable for at
  // least three cycles before the write pointer shows it here.
  assign head_data = storage[read_pointer[2:0]*WIDTH +: WIDTH];

endmodule
