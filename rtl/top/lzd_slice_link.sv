module lzd_slice_link #(
  parameter int OUT_CREDITS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the dispatcher
  input  logic         start_valid,
  input  logic [39:0]  start_src_addr,
  input  logic [16:0]  start_src_len,
  input  logic [16:0]  start_dst_len,

  // read engine side
  output logic         request_valid,
  output logic [33:0]  request_block,
  output logic [2:0]   request_stream,
  input  logic         request_credit,
  input  logic         beat_in_valid,
  input  logic [127:0] beat_in_data,
  input  logic [2:0]   beat_in_stream,
  input  logic         beat_in_error,
  output logic         owed_idle,

  // write engine side
  output logic         beat_out_valid,
  output logic [127:0] beat_out_data,
  input  logic [1:0]   beat_out_credit,
  output logic         done_out_valid,
  output logic [3:0]   done_out_status,
  output logic [16:0]  done_out_bytes,

  // slice ports
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [39:0]  cmd_src_addr,
  output logic [16:0]  cmd_src_len,
  output logic [16:0]  cmd_dst_len,
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [33:0]  fetch_block,
  input  logic [2:0]   fetch_stream,
  output logic         in_valid,
  input  logic         in_ready,
  output logic [127:0] in_data,
  output logic [2:0]   in_stream,
  output logic         in_error,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [127:0] out_data,
  input  logic         done_valid,
  output logic         done_ready,
  input  logic [3:0]   done_status,
  input  logic [16:0]  done_bytes
);

  localparam int CREDIT_W = $clog2(OUT_CREDITS + 1);

  logic                start_arrived;
  logic                command_held;
  logic                fetch_held;
  logic                fetch_accept;
  logic                fetch_accepted;
  logic                fetch_send;
  logic                request_credit_held;
  logic                request_credit_arrived;
  logic                fetch_ready_held;
  logic [8:0]          owed;
  logic [8:0]          owed_next;
  logic                in_held;
  logic [CREDIT_W-1:0] out_credit;
  logic [CREDIT_W-1:0] out_credit_next;
  logic [1:0]          out_credit_arrived;
  logic                out_accept;
  logic                out_ready_held;
  logic                done_accept;
  logic                done_ready_held;

  // The dispatcher keeps the command bus for a second cycle, so the bank
  // loads on the registered start and the long run ends at a flop.
  // The command is held until the slice takes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_arrived <= 1'b0;
    end else begin
      start_arrived <= start_valid;
    end
  end

  lzd_data_reg #(.WIDTH(74)) u_command (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(start_arrived),
    .d({start_dst_len, start_src_len, start_src_addr}),
    .q({cmd_dst_len, cmd_src_len, cmd_src_addr})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_held <= 1'b0;
    end else if (start_arrived) begin
      command_held <= 1'b1;
    end else if (cmd_ready) begin
      command_held <= 1'b0;
    end
  end

  // The link's outputs come straight from registers. The slice gates its own
  // handshakes with its reset, so no transfer starts while either side is in reset.
  assign cmd_valid = command_held;

  // fetch requests, one held here and one credit for the read engine
  assign fetch_accept = fetch_valid && fetch_ready_held;
  assign fetch_send = fetch_held && request_credit_held;

  lzd_data_reg #(.WIDTH(37)) u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(fetch_accept),
    .d({fetch_stream, fetch_block}),
    .q({request_stream, request_block})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_held <= 1'b0;
      fetch_ready_held <= 1'b0;
      request_credit_held <= 1'b1;
      request_credit_arrived <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      fetch_held <= fetch_accept || (fetch_held && !fetch_send);
      fetch_ready_held <= !(fetch_accept || (fetch_held && !fetch_send));
      request_credit_arrived <= request_credit;
      request_credit_held <= (request_credit_held && !fetch_send) || request_credit_arrived;
      request_valid <= fetch_send;
    end
  end

  assign fetch_ready = fetch_ready_held;

  // The input beat bank loads every cycle, because its inputs come
  // straight off the long run from the central column.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_held <= 1'b0;
    end else begin
      in_held <= beat_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_error <= beat_in_error;
    in_stream <= beat_in_stream;
    in_data <= beat_in_data;
  end

  assign in_valid = in_held;

  // Four beats are owed per accepted request. The count takes the accept a
  // cycle late, so the adder starts at flops, and the idle flag masks the
  // current accept to stay exact. No beat of a block comes that early.
  assign owed_next = owed + (fetch_accepted ? 9'd4 : 9'd0) - {8'd0, in_held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_accepted <= 1'b0;
      owed <= 9'd0;
      owed_idle <= 1'b1;
    end else begin
      fetch_accepted <= fetch_accept;
      owed <= owed_next;
      owed_idle <= owed_next == 9'd0 && !fetch_accept;
    end
  end

  // output beats, credits cover the write engine's assembly storage
  assign out_accept = out_valid && out_ready_held;
  assign out_credit_next = out_credit - CREDIT_W'(out_accept) + CREDIT_W'(out_credit_arrived);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credit <= CREDIT_W'(OUT_CREDITS);
      out_credit_arrived <= 2'd0;
      out_ready_held <= 1'b0;
      beat_out_valid <= 1'b0;
    end else begin
      out_credit_arrived <= beat_out_credit;
      out_credit <= out_credit_next;
      out_ready_held <= out_credit_next != '0;
      beat_out_valid <= out_accept;
    end
  end

  lzd_data_reg #(.WIDTH(128)) u_out_beat (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(out_accept),
    .d(out_data),
    .q(beat_out_data)
  );

  assign out_ready = out_ready_held;

  // done follows the last output beat with the same latency
  assign done_accept = done_valid && done_ready_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_ready_held <= 1'b0;
      done_out_valid <= 1'b0;
    end else begin
      done_ready_held <= 1'b1;
      done_out_valid <= done_accept;
    end
  end

  lzd_data_reg #(.WIDTH(21)) u_done (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(done_accept),
    .d({done_status, done_bytes}),
    .q({done_out_status, done_out_bytes})
  );

  assign done_ready = done_ready_held;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!in_held || in_ready) else $error("lzd_slice_link: input beat while in_ready is low");
    end
  end

endmodule
