module lzd_completion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_alive,

  // starts, for the tag of each slice
  input  logic [3:0]  start_valid,
  input  logic [15:0] start_tag,
  input  logic [3:0]  slice_busy,

  // slice finishes
  input  logic [3:0]  finish_valid,
  output logic [3:0]  finish_ready,
  input  logic [3:0][3:0]  finish_status,
  input  logic [3:0][16:0] finish_bytes,

  // descriptors completed without a slice
  input  logic        bad_valid,
  input  logic [15:0] bad_tag,
  output logic        bad_ready,

  // completion queue, write side
  input  logic        completion_full,
  output logic        completion_push,
  output logic [38:0] completion_data,

  output logic        draining
);

  import lzd_pkg::*;

  logic [3:0][15:0] slice_tag;
  logic [3:0]       first_finish;
  logic             can_push;
  logic [1:0]       chosen;
  logic [3:0]       orphan;
  logic [3:0]       start_arrived;

  // tags of running chunks, taken in the second cycle of the start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_arrived <= 4'd0;
    end else begin
      start_arrived <= start_valid;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_tag
    lzd_data_reg #(.WIDTH(16)) u_tag (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(start_arrived[s]),
      .d(start_tag),
      .q(slice_tag[s])
    );
  end

  // one entry a cycle, lowest slice first, then a bad descriptor
  assign first_finish = finish_valid & (~finish_valid + 4'd1);
  assign can_push = cfg_alive && !completion_full;

  always_comb begin
    chosen = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (first_finish[s]) begin
        chosen = 2'(s);
      end
    end
  end

  // an orphaned finish is taken and dropped
  for (genvar s = 0; s < 4; s++) begin : g_ready
    assign finish_ready[s] = first_finish[s] && (orphan[s] || can_push);
  end

  assign bad_ready = finish_valid == 4'd0 && can_push;
  assign completion_push = (finish_valid != 4'd0) ? (can_push && !orphan[chosen]) : (bad_valid && can_push);
  assign completion_data = (finish_valid != 4'd0) ?
                           {finish_status[chosen], chosen, slice_tag[chosen], finish_bytes[chosen]} :
                           {STATUS_BAD_DESCRIPTOR, 2'd0, bad_tag, 17'd0};

  // chunks that were running when the cfg side went into reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orphan <= 4'd0;
      draining <= 1'b0;
    end else begin
      draining <= orphan != 4'd0;
      for (int s = 0; s < 4; s++) begin
        if (finish_valid[s] && finish_ready[s]) begin
          orphan[s] <= 1'b0;
        end else if (!cfg_alive && slice_busy[s]) begin
          orphan[s] <= 1'b1;
        end
      end
    end
  end

endmodule
