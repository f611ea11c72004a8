module lzd_dispatcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_alive,

  // command queue, read side
  input  logic         command_empty,
  input  logic [129:0] command_head,
  output logic         command_pop,

  // slice starts
  input  logic [3:0]   slice_busy,
  output logic [3:0]   start_valid,
  output logic [39:0]  start_src_addr,
  output logic [16:0]  start_src_len,
  output logic [39:0]  start_dst_addr,
  output logic [16:0]  start_dst_len,
  output logic [15:0]  start_tag,

  // descriptors completed without a slice
  output logic         bad_valid,
  input  logic         bad_ready
);

  logic         held;
  logic         checked;
  logic         bad;
  logic         started;
  logic [129:0] command;
  logic [3:0]   idle;
  logic [3:0]   lowest_idle;

  assign command_pop = !held && !command_empty && cfg_alive;

  lzd_data_reg #(.WIDTH(130)) u_command (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(command_pop),
    .d(command_head),
    .q(command)
  );

  assign start_src_addr = command[39:0];
  assign start_src_len = command[56:40];
  assign start_dst_addr = command[96:57];
  assign start_dst_len = command[113:97];
  assign start_tag = command[129:114];

  // lowest idle slice
  assign idle = ~slice_busy;
  assign lowest_idle = idle & (~idle + 4'd1);

  // the bus stays for the cycle after the start, when the links and the
  // write engine load it on their registered copies of start_valid
  assign bad_valid = held && checked && bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      checked <= 1'b0;
      bad <= 1'b0;
      started <= 1'b0;
      start_valid <= 4'd0;
    end else begin
      start_valid <= 4'd0;
      if (command_pop) begin
        held <= 1'b1;
        checked <= 1'b0;
      end else if (!cfg_alive && !started && start_valid == 4'd0) begin
        // a cfg reset loses the command with the rest of the queue
        held <= 1'b0;
      end else if (held && !checked) begin
        checked <= 1'b1;
        bad <= start_src_len < 17'd64 || start_dst_addr[5:0] != 6'd0 || start_dst_len == 17'd0;
      end else if (start_valid != 4'd0) begin
        started <= 1'b1;
      end else if (started) begin
        started <= 1'b0;
        held <= 1'b0;
      end else if (held && bad) begin
        if (bad_ready) begin
          held <= 1'b0;
        end
      end else if (held) begin
        start_valid <= lowest_idle;
      end
    end
  end

endmodule
