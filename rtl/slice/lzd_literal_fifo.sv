module lzd_literal_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         write_enable,
  input  logic [3:0]   write_count,
  input  logic [63:0]  write_data,
  input  logic [4:0]   pop_count,
  output logic [5:0]   count,
  output logic [4:0]   read_pointer,
  input  logic [4:0]   align_base,
  output logic [127:0] aligned_data
);

  logic [4:0] write_pointer;
  logic [7:0] ring [32];
  logic [31:0] slot_write;
  logic [7:0] slot_data [32];
  logic [3:0] group_enable;
  logic [3:0] group_clock;

  // slot decode
  always_comb begin
    for (int s = 0; s < 32; s++) begin
      logic [4:0] distance;
      distance = 5'(s) - write_pointer;
      slot_write[s] = write_enable & ({1'b0, distance} < {2'b0, write_count});
      slot_data[s] = write_data[8 * distance[2:0] +: 8];
    end
  end

  // storage in four gated groups of eight bytes
  for (genvar g = 0; g < 4; g++) begin : group
    assign group_enable[g] = |slot_write[8 * g +: 8];

    lzd_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(group_enable[g]),
      .scan_en(scan_en),
      .gated_clk(group_clock[g])
    );

    for (genvar s = 0; s < 8; s++) begin : slot
      logic [7:0] stored;

      always_ff @(posedge group_clock[g]) begin
        if (slot_write[8 * g + s]) begin
          stored <= slot_data[8 * g + s];
        end
      end

      assign ring[8 * g + s] = stored;
    end
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 5'(write_count);
      end
      read_pointer <= read_pointer + pop_count;
      count <= count + (write_enable ? 6'(write_count) : 6'd0) - 6'(pop_count);
    end
  end

  // sixteen bytes from the aligned read position
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      aligned_data[8 * j +: 8] = ring[5'(align_base + 5'(j))];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert ({1'b0, count} + (write_enable ? 7'(write_count) : 7'd0) <= 7'd32 + 7'(pop_count))
        else $error("literal fifo overflow");
      assert ({1'b0, pop_count} <= count)
        else $error("literal fifo underflow");
    end
  end

endmodule
