module lzd_write_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,

  // starts from the dispatcher
  input  logic [3:0]        start_valid,
  input  logic [39:0]       start_dst_addr,
  input  logic [16:0]       start_dst_len,
  output logic [3:0]        busy,

  // slice links
  input  logic [3:0]        beat_valid,
  input  logic [3:0][127:0] beat_data,
  output logic [3:0][1:0]   beat_credit,
  input  logic [3:0]        done_valid,
  input  logic [3:0][3:0]   done_status,
  input  logic [3:0][16:0]  done_bytes,
  input  logic [3:0]        owed_idle,

  // finished chunks
  output logic [3:0]        finish_valid,
  input  logic [3:0]        finish_ready,
  output logic [3:0][3:0]   finish_status,
  output logic [3:0][16:0]  finish_bytes,

  // write address channel
  output logic [1:0]        m_axi_awid,
  output logic [39:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [2:0]        m_axi_awsize,
  output logic [1:0]        m_axi_awburst,
  output logic              m_axi_awlock,
  output logic [3:0]        m_axi_awcache,
  output logic [2:0]        m_axi_awprot,
  output logic [3:0]        m_axi_awqos,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,

  // write data channel
  output logic [255:0]      m_axi_wdata,
  output logic [31:0]       m_axi_wstrb,
  output logic              m_axi_wlast,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,

  // write response channel
  input  logic [1:0]        m_axi_bid,
  input  logic [1:0]        m_axi_bresp,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready
);

  import lzd_pkg::*;

  localparam int QUEUE_WORDS = 2;
  localparam int W_DEPTH = 4;
  localparam int ORDER_DEPTH = 8;

  // per slice assembly and region state
  logic [3:0]          beat_held;
  logic [3:0][127:0]   beat_word;
  logic [3:0]          done_arrived;
  logic [3:0][3:0]     done_arrived_status;
  logic [3:0][16:0]    done_arrived_bytes;
  logic [3:0]          start_arrived;
  logic [3:0]          done_seen;
  logic [3:0][3:0]     chunk_status;
  logic [3:0][16:0]    chunk_bytes;
  logic [3:0][16:0]    dst_length;
  logic [3:0][4:0]     final_bytes;
  logic [3:0]          owed_idle_held;
  logic [3:0]          half_valid;
  logic [3:0][127:0]   half_word;
  logic [3:0]          queue_push;
  logic [3:0][256:0]   queue_push_data;
  logic [3:0]          queue_pop;
  logic [3:0][256:0]   queue_head;
  logic [3:0]          queue_empty;
  logic [3:0]          queue_full;
  logic [3:0]          drained;
  logic [3:0]          write_request;
  logic [3:0]          write_grant;
  logic [3:0][6:0]     region_write;
  logic [3:0][6:0]     region_read;
  logic [3:0][7:0]     region_count;
  logic [3:0][7:0]     available;
  logic [3:0][39:0]    next_addr;
  logic [3:0][4:0]     natural_length;
  logic [3:0]          cooldown;
  logic [3:0][7:0]     outstanding;
  logic [3:0]          write_error;
  logic [3:0]          fits;
  logic [3:0]          issuable;
  logic [3:0][4:0]     burst_length;
  logic [3:0]          burst_final;
  logic [3:0]          finish_condition;
  logic [3:0]          finish_taken;

  // address issue
  logic                aw_stage_valid;
  logic                aw_stage_free;
  logic [46:0]         aw_stage_data;
  logic                aw_up_ready;
  logic [46:0]         aw_port_data;
  logic [3:0]          aw_grant;
  logic [1:0]          aw_grant_index;
  logic [1:0]          aw_last;
  logic [3:0]          order_reserved;
  logic                aw_accepted;
  logic [6:0]          aw_accepted_info;

  // data issue
  logic                order_empty;
  logic [6:0]          order_head;
  logic                order_pop;
  logic                order_final;
  logic [1:0]          order_slice;
  logic [3:0]          order_last_beat;
  logic [3:0]          beat_index;
  logic                read_request;
  logic                read_grant;
  logic                read_last;
  logic                inflight;
  logic                inflight_last;
  logic                inflight_partial;
  logic                inflight_buffer;
  logic [4:0]          inflight_bytes;
  logic [31:0]         inflight_strobe;
  logic [$clog2(W_DEPTH):0] w_count;
  logic                w_empty;
  logic                w_full;
  logic [288:0]        w_head;
  logic                w_up_ready;
  logic [288:0]        w_port_data;

  // response port
  logic                bready_held;
  logic                b_valid;
  logic [1:0]          b_id;
  logic                b_error;

  // buffers
  logic [1:0]          buffer_enable;
  logic [1:0]          buffer_write;
  logic [1:0][7:0]     buffer_address;
  logic [1:0][255:0]   buffer_write_data;
  logic [1:0][255:0]   buffer_read_data;
  logic [1:0]          buffer_read_grant;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    // The link registers at the central column load every cycle, so the
    // long runs from the links end at plain flops.
    always_ff @(posedge clk) begin
      beat_word[s] <= beat_data[s];
      done_arrived_status[s] <= done_status[s];
      done_arrived_bytes[s] <= done_bytes[s];
    end

    lzd_data_reg #(.WIDTH(21)) u_done (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(done_arrived[s]),
      .d({done_arrived_status[s], done_arrived_bytes[s]}),
      .q({chunk_status[s], chunk_bytes[s]})
    );

    // After an error the slice may report a last beat that runs past the
    // destination, so the final strobes stop at whichever end comes first.
    lzd_data_reg #(.WIDTH(17)) u_dst_length (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(start_arrived[s]),
      .d(start_dst_len),
      .q(dst_length[s])
    );

    always_ff @(posedge clk) begin
      if (done_arrived[s]) begin
        final_bytes[s] <= (done_arrived_bytes[s] > dst_length[s]) ? dst_length[s][4:0] : done_arrived_bytes[s][4:0];
      end
    end

    // burst address
    lzd_data_reg #(.WIDTH(40)) u_next_addr (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(start_arrived[s] || aw_grant[s]),
      .d(start_arrived[s] ? start_dst_addr : next_addr[s] + {30'd0, burst_length[s], 5'd0}),
      .q(next_addr[s])
    );

    // two beats make a word, a lone lower half goes after done
    lzd_data_reg #(.WIDTH(128)) u_half (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(beat_held[s] && !half_valid[s]),
      .d(beat_word[s]),
      .q(half_word[s])
    );

    assign queue_push[s] = beat_held[s] ? half_valid[s] : (done_seen[s] && half_valid[s] && !queue_full[s]);
    assign queue_push_data[s] = beat_held[s] ? {1'b0, beat_word[s], half_word[s]} : {1'b1, 128'd0, half_word[s]};

    lzd_fifo #(.WIDTH(257), .DEPTH(QUEUE_WORDS)) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(queue_push[s]),
      .push_data(queue_push_data[s]),
      .pop(queue_pop[s]),
      .head_data(queue_head[s]),
      .count(),
      .empty(queue_empty[s]),
      .full(queue_full[s])
    );

    // after a write error words are dropped and credits still return
    assign write_request[s] = !queue_empty[s] && !region_count[s][7] && !write_error[s];
    assign queue_pop[s] = write_grant[s] || (write_error[s] && !queue_empty[s]);
    assign drained[s] = done_seen[s] && !beat_held[s] && !half_valid[s] && queue_empty[s];

    // A full burst keeps one word back until done, so the last word always
    // goes out with the final strobes.
    assign fits[s] = available[s] > {3'd0, natural_length[s]};
    assign issuable[s] = busy[s] && !write_error[s] && !cooldown[s] && (fits[s] || (drained[s] && available[s] != 8'd0));
    assign burst_length[s] = fits[s] ? natural_length[s] : available[s][4:0];
    assign burst_final[s] = !fits[s];

    assign finish_condition[s] = busy[s] && drained[s] && owed_idle_held[s] && outstanding[s] == 8'd0 &&
                                 (write_error[s] || available[s] == 8'd0) && !cooldown[s];
    assign finish_taken[s] = finish_valid[s] && finish_ready[s];
    assign finish_status[s] = (write_error[s] && chunk_status[s] == STATUS_OK) ? STATUS_WRITE_ERROR : chunk_status[s];
    assign finish_bytes[s] = chunk_bytes[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_held[s] <= 1'b0;
        done_arrived[s] <= 1'b0;
        start_arrived[s] <= 1'b0;
        done_seen[s] <= 1'b0;
        owed_idle_held[s] <= 1'b1;
        half_valid[s] <= 1'b0;
        beat_credit[s] <= 2'd0;
        region_write[s] <= 7'd0;
        region_read[s] <= 7'd0;
        region_count[s] <= 8'd0;
        available[s] <= 8'd0;
        natural_length[s] <= 5'd16;
        cooldown[s] <= 1'b0;
        outstanding[s] <= 8'd0;
        write_error[s] <= 1'b0;
        busy[s] <= 1'b0;
        finish_valid[s] <= 1'b0;
      end else begin
        beat_held[s] <= beat_valid[s];
        done_arrived[s] <= done_valid[s];
        start_arrived[s] <= start_valid[s];
        owed_idle_held[s] <= owed_idle[s];
        half_valid[s] <= beat_held[s] ? !half_valid[s] : (half_valid[s] && !queue_push[s]);
        beat_credit[s] <= !queue_pop[s] ? 2'd0 : queue_head[s][256] ? 2'd1 : 2'd2;
        natural_length[s] <= (next_addr[s][11:9] == 3'b111) ? 5'd16 - {1'b0, next_addr[s][8:5]} : 5'd16;
        cooldown[s] <= aw_grant[s] || start_arrived[s];

        if (write_grant[s]) begin
          region_write[s] <= region_write[s] + 7'd1;
        end

        if (finish_taken[s]) begin
          region_read[s] <= region_write[s];
        end else if (read_grant && order_slice == 2'(s)) begin
          region_read[s] <= region_read[s] + 7'd1;
        end

        if (finish_taken[s]) begin
          region_count[s] <= 8'd0;
          available[s] <= 8'd0;
        end else begin
          region_count[s] <= region_count[s] + {7'd0, write_grant[s]} - {7'd0, read_grant && order_slice == 2'(s)};
          available[s] <= available[s] + {7'd0, write_grant[s]} - (aw_grant[s] ? {3'd0, burst_length[s]} : 8'd0);
        end

        outstanding[s] <= outstanding[s] + {7'd0, aw_grant[s]} - {7'd0, b_valid && b_id == 2'(s)};

        if (finish_taken[s]) begin
          write_error[s] <= 1'b0;
        end else if (b_valid && b_id == 2'(s) && b_error) begin
          write_error[s] <= 1'b1;
        end

        if (start_arrived[s]) begin
          busy[s] <= 1'b1;
        end else if (finish_taken[s]) begin
          busy[s] <= 1'b0;
        end

        if (finish_taken[s]) begin
          done_seen[s] <= 1'b0;
        end else if (done_arrived[s]) begin
          done_seen[s] <= 1'b1;
        end

        if (finish_taken[s]) begin
          finish_valid[s] <= 1'b0;
        end else if (finish_condition[s]) begin
          finish_valid[s] <= 1'b1;
        end
      end
    end
  end

  // output buffer ports: writes of the pair and the data reads take turns
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [1:0] pair_write;
    logic       pair_read;
    logic       take_read;
    logic       take_upper;
    logic       last_was_read;
    logic       last_upper;

    assign pair_write = write_request[2*b +: 2];
    assign pair_read = read_request && order_slice[1] == 1'(b);
    assign take_read = pair_read && (pair_write == 2'b00 || !last_was_read);
    assign take_upper = pair_write[1] && (!pair_write[0] || !last_upper);
    assign write_grant[2*b] = !take_read && pair_write[0] && !take_upper;
    assign write_grant[2*b+1] = !take_read && take_upper;
    assign buffer_read_grant[b] = take_read;

    assign buffer_enable[b] = take_read || pair_write != 2'b00;
    assign buffer_write[b] = !take_read;
    assign buffer_address[b] = take_read ? {order_slice[0], region_read[order_slice]} :
                               take_upper ? {1'b1, region_write[2*b+1]} :
                               {1'b0, region_write[2*b]};
    assign buffer_write_data[b] = take_upper ? queue_head[2*b+1][255:0] : queue_head[2*b][255:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_was_read <= 1'b0;
        last_upper <= 1'b0;
      end else if (buffer_enable[b]) begin
        last_was_read <= take_read;
        if (!take_read) begin
          last_upper <= take_upper;
        end
      end
    end

    lzd_sram_256x256 u_output_buffer (
      .clk(clk),
      .enable(buffer_enable[b]),
      .write(buffer_write[b]),
      .address(buffer_address[b]),
      .write_data(buffer_write_data[b]),
      .read_data(buffer_read_data[b])
    );
  end

  // burst issue, round robin over slices
  assign aw_stage_free = !aw_stage_valid || aw_up_ready;

  lzd_round_robin u_aw_arbiter (
    .request((aw_stage_free && order_reserved != 4'(ORDER_DEPTH)) ? issuable : 4'd0),
    .last(aw_last),
    .grant(aw_grant),
    .grant_index(aw_grant_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_stage_valid <= 1'b0;
      aw_last <= 2'd3;
      order_reserved <= 4'd0;
    end else begin
      if (aw_stage_free) begin
        aw_stage_valid <= aw_grant != 4'd0;
      end
      if (aw_grant != 4'd0) begin
        aw_last <= aw_grant_index;
      end
      order_reserved <= order_reserved + {3'd0, aw_grant != 4'd0} - {3'd0, order_pop};
    end
  end

  lzd_data_reg #(.WIDTH(47)) u_aw_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(aw_grant != 4'd0),
    .d({burst_final[aw_grant_index], aw_grant_index, next_addr[aw_grant_index],
        4'(burst_length[aw_grant_index] - 5'd1)}),
    .q(aw_stage_data)
  );

  lzd_axi_out_reg #(.WIDTH(47)) u_aw_port (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .up_valid(aw_stage_valid),
    .up_ready(aw_up_ready),
    .up_data(aw_stage_data),
    .port_valid(m_axi_awvalid),
    .port_ready(m_axi_awready),
    .port_data(aw_port_data)
  );

  assign m_axi_awid = aw_port_data[45:44];
  assign m_axi_awaddr = aw_port_data[43:4];
  assign m_axi_awlen = {4'd0, aw_port_data[3:0]};
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'd0;
  assign m_axi_awqos = 4'd0;

  // data beats only follow the burst's address handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_accepted <= 1'b0;
    end else begin
      aw_accepted <= m_axi_awvalid && m_axi_awready;
    end
  end

  always_ff @(posedge clk) begin
    aw_accepted_info <= {aw_port_data[46:44], aw_port_data[3:0]};
  end

  lzd_fifo #(.WIDTH(7), .DEPTH(ORDER_DEPTH)) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(aw_accepted),
    .push_data(aw_accepted_info),
    .pop(order_pop),
    .head_data(order_head),
    .count(),
    .empty(order_empty),
    .full()
  );

  assign order_final = order_head[6];
  assign order_slice = order_head[5:4];
  assign order_last_beat = order_head[3:0];

  // data reads
  assign read_request = !order_empty && ({1'b0, w_count} + {3'd0, inflight}) < 4'(W_DEPTH);
  assign read_grant = buffer_read_grant != 2'b00;
  assign read_last = beat_index == order_last_beat;
  assign order_pop = read_grant && read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 4'd0;
      inflight <= 1'b0;
    end else begin
      inflight <= read_grant;
      if (read_grant) begin
        beat_index <= read_last ? 4'd0 : beat_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      inflight_last <= read_last;
      inflight_partial <= read_last && order_final;
      inflight_buffer <= order_slice[1];
      inflight_bytes <= final_bytes[order_slice];
    end
  end

  assign inflight_strobe = (inflight_partial && inflight_bytes != 5'd0) ? (32'd1 << inflight_bytes) - 32'd1 : 32'hFFFF_FFFF;

  lzd_fifo #(.WIDTH(289), .DEPTH(W_DEPTH)) u_w_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(inflight),
    .push_data({buffer_read_data[inflight_buffer], inflight_strobe, inflight_last}),
    .pop(!w_empty && w_up_ready),
    .head_data(w_head),
    .count(w_count),
    .empty(w_empty),
    .full(w_full)
  );

  lzd_axi_out_reg #(.WIDTH(289)) u_w_port (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .up_valid(!w_empty),
    .up_ready(w_up_ready),
    .up_data(w_head),
    .port_valid(m_axi_wvalid),
    .port_ready(m_axi_wready),
    .port_data(w_port_data)
  );

  assign m_axi_wdata = w_port_data[288:33];
  assign m_axi_wstrb = w_port_data[32:1];
  assign m_axi_wlast = w_port_data[0];

  // Responses only decrement counters, so bready stays high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_held <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      bready_held <= 1'b1;
      b_valid <= m_axi_bvalid && bready_held;
    end
  end

  always_ff @(posedge clk) begin
    b_id <= m_axi_bid;
    b_error <= m_axi_bresp[1];
  end

  assign m_axi_bready = bready_held && port_rst_n;

endmodule
