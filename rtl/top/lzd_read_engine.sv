module lzd_read_engine #(
  parameter int RESERVE_WORDS = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,

  // slice links
  input  logic [3:0]        request_valid,
  input  logic [3:0][33:0]  request_block,
  input  logic [3:0][2:0]   request_stream,
  output logic [3:0]        request_credit,
  output logic [3:0]        beat_valid,
  output logic [3:0][127:0] beat_data,
  output logic [3:0][2:0]   beat_stream,
  output logic [3:0]        beat_error,

  // read address channel
  output logic [4:0]        m_axi_arid,
  output logic [39:0]       m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  output logic              m_axi_arlock,
  output logic [3:0]        m_axi_arcache,
  output logic [2:0]        m_axi_arprot,
  output logic [3:0]        m_axi_arqos,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,

  // read data channel
  input  logic [4:0]        m_axi_rid,
  input  logic [255:0]      m_axi_rdata,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready
);

  localparam int RESERVE_W = $clog2(RESERVE_WORDS + 1);
  localparam int TAG_INDEX_W = $clog2(RESERVE_WORDS);

  // pending requests, one per slice
  logic [3:0]                 request_arrived;
  logic [3:0][33:0]           request_arrived_block;
  logic [3:0][2:0]            request_arrived_stream;
  logic [3:0]                 pending;
  logic [3:0][33:0]           pending_block;
  logic [3:0][2:0]            pending_stream;
  logic [3:0][RESERVE_W-1:0]  reserved;
  logic [3:0]                 eligible;
  logic [3:0]                 ar_pick;
  logic [3:0]                 ar_grant;
  logic [1:0]                 ar_grant_index;
  logic [1:0]                 ar_last;
  logic                       ar_stage_free;
  logic                       ar_stage_valid;
  logic [44:0]                ar_stage_data;
  logic                       ar_up_ready;
  logic [44:0]                ar_port_data;

  // read data port registers
  logic                       rready_held;
  logic                       r_valid;
  logic [4:0]                 r_id;
  logic                       r_error;
  logic [255:0]               r_data;
  logic [1:0]                 r_slice;

  // input buffer regions
  logic [3:0][6:0]            arrive_pointer;
  logic [3:0][6:0]            forward_pointer;
  logic [3:0]                 forward_ready;
  logic [3:0]                 forward_grant;
  logic [3:0]                 forward_granted;
  logic [3:0]                 upper_pending;
  logic [3:0][3:0]            forward_tag;
  logic [3:0][3:0]            tag_read;
  logic [3:0][127:0]          upper_half;
  logic [1:0]                 pair_last;
  logic [1:0]                 buffer_enable;
  logic [1:0]                 buffer_write;
  logic [1:0][7:0]            buffer_address;
  logic [1:0][255:0]          buffer_read_data;

  // The long run from a link ends at plain flops. The link holds the
  // request a cycle longer than its valid pulse, so the copy is complete.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_arrived <= 4'd0;
    end else begin
      request_arrived <= request_valid;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_request
    always_ff @(posedge clk) begin
      request_arrived_block[s] <= request_block[s];
      request_arrived_stream[s] <= request_stream[s];
    end

    lzd_data_reg #(.WIDTH(37)) u_request (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(request_arrived[s]),
      .d({request_arrived_stream[s], request_arrived_block[s]}),
      .q({pending_stream[s], pending_block[s]})
    );

    assign eligible[s] = pending[s] && reserved[s] <= RESERVE_W'(RESERVE_WORDS - 2);
  end

  // round robin over slices, space reserved before the address goes out
  assign ar_stage_free = !ar_stage_valid || ar_up_ready;

  // The pick ignores whether the stage is free, so the address select does
  // not wait for the port's ready.
  lzd_round_robin u_ar_arbiter (
    .request(eligible),
    .last(ar_last),
    .grant(ar_pick),
    .grant_index(ar_grant_index)
  );

  assign ar_grant = ar_stage_free ? ar_pick : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'd0;
      ar_last <= 2'd3;
      ar_stage_valid <= 1'b0;
      request_credit <= 4'd0;
    end else begin
      pending <= (pending & ~ar_grant) | request_arrived;
      request_credit <= ar_grant;
      if (ar_grant != 4'd0) begin
        ar_last <= ar_grant_index;
      end
      if (ar_stage_free) begin
        ar_stage_valid <= ar_grant != 4'd0;
      end
    end
  end

  // a free stage loads every cycle, and its valid flop marks an empty load
  lzd_data_reg #(.WIDTH(45)) u_ar_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(ar_stage_free),
    .d({ar_grant_index, pending_stream[ar_grant_index], pending_block[ar_grant_index], 6'd0}),
    .q(ar_stage_data)
  );

  lzd_axi_out_reg #(.WIDTH(45)) u_ar_port (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .up_valid(ar_stage_valid),
    .up_ready(ar_up_ready),
    .up_data(ar_stage_data),
    .port_valid(m_axi_arvalid),
    .port_ready(m_axi_arready),
    .port_data(ar_port_data)
  );

  assign m_axi_arid = ar_port_data[44:40];
  assign m_axi_araddr = ar_port_data[39:0];
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'd0;
  assign m_axi_arqos = 4'd0;

  // Every beat has reserved space, so rready stays high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_held <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      rready_held <= 1'b1;
      r_valid <= m_axi_rvalid && rready_held;
    end
  end

  always_ff @(posedge clk) begin
    r_id <= m_axi_rid;
    r_error <= m_axi_rresp[1];
  end

  lzd_data_reg #(.WIDTH(256)) u_r_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(m_axi_rvalid),
    .d(m_axi_rdata),
    .q(r_data)
  );

  assign m_axi_rready = rready_held && port_rst_n;
  assign r_slice = r_id[4:3];

  // region bookkeeping per slice
  for (genvar s = 0; s < 4; s++) begin : g_region
    logic [RESERVE_WORDS-1:0][3:0] tag;

    always_ff @(posedge clk) begin
      if (r_valid && r_slice == 2'(s)) begin
        tag[arrive_pointer[s][TAG_INDEX_W-1:0]] <= {r_id[2:0], r_error};
      end
    end

    assign tag_read[s] = tag[forward_pointer[s][TAG_INDEX_W-1:0]];
    assign forward_ready[s] = arrive_pointer[s] != forward_pointer[s] && !forward_granted[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrive_pointer[s] <= 7'd0;
        forward_pointer[s] <= 7'd0;
        reserved[s] <= '0;
      end else begin
        if (r_valid && r_slice == 2'(s)) begin
          arrive_pointer[s] <= arrive_pointer[s] + 7'd1;
        end
        if (forward_grant[s]) begin
          forward_pointer[s] <= forward_pointer[s] + 7'd1;
        end
        reserved[s] <= reserved[s] + (ar_grant[s] ? RESERVE_W'(2) : '0) - RESERVE_W'(forward_grant[s]);
      end
    end
  end

  // An arriving beat is written at once. The pair's forwarding reads take
  // turns in the other cycles.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       r_write;
    logic [1:0] pair_ready;
    logic       pick_upper;

    assign r_write = r_valid && r_id[4] == 1'(b);
    assign pair_ready = r_write ? 2'b00 : forward_ready[2*b +: 2];
    assign pick_upper = pair_ready[1] && (!pair_ready[0] || !pair_last[b]);
    assign forward_grant[2*b] = pair_ready[0] && !pick_upper;
    assign forward_grant[2*b+1] = pick_upper;

    assign buffer_enable[b] = r_write || pair_ready != 2'b00;
    assign buffer_write[b] = r_write;
    assign buffer_address[b] = r_write ? {r_id[3], arrive_pointer[r_slice]} :
                               pick_upper ? {1'b1, forward_pointer[2*b+1]} :
                               {1'b0, forward_pointer[2*b]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_last[b] <= 1'b0;
      end else if (pair_ready != 2'b00) begin
        pair_last[b] <= pick_upper;
      end
    end

    lzd_sram_256x256 u_input_buffer (
      .clk(clk),
      .enable(buffer_enable[b]),
      .write(buffer_write[b]),
      .address(buffer_address[b]),
      .write_data(r_data),
      .read_data(buffer_read_data[b])
    );
  end

  // lower half the cycle after the read, upper half next
  for (genvar s = 0; s < 4; s++) begin : g_forward
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        forward_granted[s] <= 1'b0;
        upper_pending[s] <= 1'b0;
        beat_valid[s] <= 1'b0;
      end else begin
        forward_granted[s] <= forward_grant[s];
        upper_pending[s] <= forward_granted[s];
        beat_valid[s] <= forward_granted[s] || upper_pending[s];
      end
    end

    always_ff @(posedge clk) begin
      if (forward_grant[s]) begin
        forward_tag[s] <= tag_read[s];
      end
    end

    lzd_data_reg #(.WIDTH(128)) u_upper_half (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(forward_granted[s]),
      .d(buffer_read_data[s/2][255:128]),
      .q(upper_half[s])
    );

    lzd_data_reg #(.WIDTH(132)) u_beat (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(forward_granted[s] || upper_pending[s]),
      .d({forward_tag[s], upper_pending[s] ? upper_half[s] : buffer_read_data[s/2][127:0]}),
      .q({beat_stream[s], beat_error[s], beat_data[s]})
    );
  end

endmodule
