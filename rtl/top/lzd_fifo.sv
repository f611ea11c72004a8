module lzd_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH):0]   count,
  output logic                     empty,
  output logic                     full
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [WIDTH-1:0]   entry [DEPTH];

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (WIDTH >= 16) begin : g_gated
      lzd_data_reg #(.WIDTH(WIDTH)) u_entry (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enable(push && write_index == INDEX_W'(i)),
        .d(push_data),
        .q(entry[i])
      );
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (push && write_index == INDEX_W'(i)) begin
          entry[i] <= push_data;
        end
      end
    end
  end

  assign head_data = entry[read_index];
  assign empty = count == '0;
  assign full = count == ($clog2(DEPTH) + 1)'(DEPTH);

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + {{INDEX_W{1'b0}}, push} - {{INDEX_W{1'b0}}, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full && !pop)) else $error("lzd_fifo: push while full");
      assert (!(pop && empty)) else $error("lzd_fifo: pop while empty");
    end
  end

endmodule
