module lzd_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic [9:0]   read_low_word,
  input  logic [9:0]   read_high_word,
  input  logic         plan_low,
  input  logic         plan_high,
  input  logic         reserve_low,
  input  logic         reserve_high,
  input  logic         fresh_valid,
  input  logic [9:0]   fresh_word,
  input  logic [127:0] fresh_data,
  output logic [127:0] bank_data [4],
  output logic [1:0]   buffer_valid,
  output logic [9:0]   buffer_word [2],
  output logic [127:0] buffer_data [2],
  output logic         buffer_block,
  output logic         fresh_buffered
);

  logic [3:0] bank_reserved;
  logic [3:0] bank_write;
  logic [1:0] buffer_grant;
  logic fresh_grant;
  logic [7:0] bank_address [4];
  logic [127:0] bank_write_data [4];
  logic [1:0] buffer_keep;
  logic [1:0] buffer_load;
  logic [1:0] buffer_clock;

  // every pending word stays put only when each of their banks may be read
  logic [3:0] bank_plan;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_plan[b] = (plan_low & (read_low_word[1:0] == 2'(b))) | (plan_high & (read_high_word[1:0] == 2'(b)));
    end
  end

  assign buffer_block = fresh_valid & (&buffer_valid) & bank_plan[fresh_word[1:0]]
                      & bank_plan[buffer_word[0][1:0]] & bank_plan[buffer_word[1][1:0]];

  // bank arbitration: reserved banks read, the others take buffered words first, then
  // the fresh word; two buffered words of one bank have different rows, so their
  // order is free
  always_comb begin
    buffer_grant = '0;
    fresh_grant = 1'b0;
    for (int b = 0; b < 4; b++) begin
      logic candidate_0;
      logic candidate_1;
      logic candidate_fresh;
      logic grant_0;
      logic grant_1;
      bank_reserved[b] = (reserve_low & (read_low_word[1:0] == 2'(b))) | (reserve_high & (read_high_word[1:0] == 2'(b)));
      candidate_0 = buffer_valid[0] & (buffer_word[0][1:0] == 2'(b));
      candidate_1 = buffer_valid[1] & (buffer_word[1][1:0] == 2'(b));
      candidate_fresh = fresh_valid & (fresh_word[1:0] == 2'(b));
      grant_0 = !bank_reserved[b] & candidate_0;
      grant_1 = !bank_reserved[b] & candidate_1 & !grant_0;
      bank_write[b] = !bank_reserved[b] & (candidate_0 | candidate_1 | candidate_fresh);
      if (grant_0) begin
        buffer_grant[0] = 1'b1;
      end
      if (grant_1) begin
        buffer_grant[1] = 1'b1;
      end
      if (!bank_reserved[b] & candidate_fresh & !candidate_0 & !candidate_1) begin
        fresh_grant = 1'b1;
      end
      if (bank_reserved[b]) begin
        bank_address[b] = (reserve_low & (read_low_word[1:0] == 2'(b))) ? read_low_word[9:2] : read_high_word[9:2];
      end else if (candidate_0) begin
        bank_address[b] = buffer_word[0][9:2];
      end else if (candidate_1) begin
        bank_address[b] = buffer_word[1][9:2];
      end else begin
        bank_address[b] = fresh_word[9:2];
      end
      bank_write_data[b] = candidate_0 ? buffer_data[0] : (candidate_1 ? buffer_data[1] : fresh_data);
    end
  end

  // a reserved bank reads even when the step is held: the data goes unused then,
  // and the enable waits on no step
  for (genvar b = 0; b < 4; b++) begin : bank
    lzd_sram_256x128 u_sram (
      .clk(clk),
      .enable(bank_reserved[b] | bank_write[b]),
      .write(bank_write[b]),
      .address(bank_address[b]),
      .write_data(bank_write_data[b]),
      .read_data(bank_data[b])
    );
  end

  // write buffer
  assign fresh_buffered = fresh_valid & !fresh_grant;
  assign buffer_keep = buffer_valid & ~buffer_grant;

  always_comb begin
    buffer_load = '0;
    if (fresh_buffered) begin
      if (!buffer_keep[0]) begin
        buffer_load[0] = 1'b1;
      end else begin
        buffer_load[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= buffer_keep | buffer_load;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : entry
    logic [9:0] stored_word;
    logic [127:0] stored_data;

    lzd_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(buffer_load[e]),
      .scan_en(scan_en),
      .gated_clk(buffer_clock[e])
    );

    always_ff @(posedge buffer_clock[e]) begin
      stored_word <= fresh_word;
      stored_data <= fresh_data;
    end

    assign buffer_word[e] = stored_word;
    assign buffer_data[e] = stored_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!(fresh_buffered && buffer_keep == 2'b11))
        else $error("history write buffer overflow");
    end
  end

endmodule
