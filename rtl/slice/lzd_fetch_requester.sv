module lzd_fetch_requester #(
  parameter int STREAMS = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // stream control
  input  logic [STREAMS-1:0] clear,
  input  logic [STREAMS-1:0] init,
  input  logic [33:0]        init_block,
  input  logic [11:0]        init_blocks,
  input  logic [4:0]         region_blocks [STREAMS],
  input  logic [STREAMS-1:0] hold,
  input  logic               stop,
  input  logic [STREAMS-1:0] block_release,

  // block requests
  output logic               fetch_valid,
  input  logic               fetch_ready,
  output logic [33:0]        fetch_block,
  output logic [2:0]         fetch_stream,
  output logic               issue,
  output logic [2:0]         issue_stream
);

  // per stream
  logic [STREAMS-1:0] active;
  logic [11:0]        blocks_left [STREAMS];
  logic [4:0]         credit [STREAMS];
  logic [33:0]        next_block [STREAMS];

  // request register
  logic        valid_q;
  logic [33:0] block_q;
  logic [2:0]  stream_q;

  // the stream loaded last cycle has its next block written back this cycle
  logic        loaded;
  logic [2:0]  loaded_stream;
  logic [2:0]  last_winner;

  // eligible streams
  logic [STREAMS-1:0] eligible;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      eligible[s] = active[s]
                  & (blocks_left[s] != 12'd0)
                  & (credit[s] != 5'd0)
                  & ~hold[s]
                  & ~clear[s]
                  & ~stop
                  & ~(loaded & (loaded_stream == 3'(s)));
    end
  end

  // round robin from the stream after the last winner
  logic        found;
  logic [2:0]  winner;
  logic [33:0] winner_block;

  always_comb begin
    found = 1'b0;
    winner = 3'd0;
    for (int s = 0; s < STREAMS; s++) begin
      if (!found && eligible[s] && 3'(s) > last_winner) begin
        found = 1'b1;
        winner = 3'(s);
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (!found && eligible[s]) begin
        found = 1'b1;
        winner = 3'(s);
      end
    end
  end

  always_comb begin
    winner_block = next_block[0];
    for (int s = 1; s < STREAMS; s++) begin
      if (winner == 3'(s)) begin
        winner_block = next_block[s];
      end
    end
  end

  // a request loads only into an empty register, so fetch_ready reaches no more than
  // valid_q; the link takes at most one request every two cycles anyway
  logic load;

  assign load = found & ~valid_q;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      stream_q <= 3'd0;
      loaded <= 1'b0;
      loaded_stream <= 3'd0;
      last_winner <= 3'(STREAMS - 1);
    end else begin
      if (load) begin
        valid_q <= 1'b1;
        stream_q <= winner;
        last_winner <= winner;
      end else if (fetch_ready) begin
        valid_q <= 1'b0;
      end
      loaded <= load;
      loaded_stream <= winner;
    end
  end

  logic block_clk;

  lzd_clock_gate u_block_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_q <= winner_block;
  end

  // stream state
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n || clear[s]) begin
        active[s] <= 1'b0;
        blocks_left[s] <= 12'd0;
        credit[s] <= 5'd0;
      end else if (init[s]) begin
        active[s] <= 1'b1;
        blocks_left[s] <= init_blocks;
        credit[s] <= region_blocks[s];
      end else begin
        if (load && winner == 3'(s)) begin
          blocks_left[s] <= blocks_left[s] - 12'd1;
        end
        credit[s] <= credit[s] + {4'd0, block_release[s]} - {4'd0, load && winner == 3'(s)};
      end
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_next_block
    logic        next_clk;
    logic        write_back;
    logic [33:0] value;

    assign write_back = loaded & (loaded_stream == 3'(s));

    lzd_clock_gate u_next_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(init[s] | write_back),
      .scan_en(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge next_clk) begin
      if (init[s]) begin
        value <= init_block;
      end else begin
        value <= block_q + 34'd1;
      end
    end

    assign next_block[s] = value;
  end

  assign fetch_valid = valid_q;
  assign fetch_block = block_q;
  assign fetch_stream = stream_q;
  assign issue = load;
  assign issue_stream = winner;

endmodule
