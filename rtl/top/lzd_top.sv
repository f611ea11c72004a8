module lzd_top
  import lzd_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  // register port
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic                   irq,

  // read address channel
  output logic [4:0]             m_axi_arid,
  output logic [39:0]            m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  output logic [2:0]             m_axi_arsize,
  output logic [1:0]             m_axi_arburst,
  output logic                   m_axi_arlock,
  output logic [3:0]             m_axi_arcache,
  output logic [2:0]             m_axi_arprot,
  output logic [3:0]             m_axi_arqos,
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,

  // read data channel
  input  logic [4:0]             m_axi_rid,
  input  logic [255:0]           m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,

  // write address channel
  output logic [1:0]             m_axi_awid,
  output logic [39:0]            m_axi_awaddr,
  output logic [7:0]             m_axi_awlen,
  output logic [2:0]             m_axi_awsize,
  output logic [1:0]             m_axi_awburst,
  output logic                   m_axi_awlock,
  output logic [3:0]             m_axi_awcache,
  output logic [2:0]             m_axi_awprot,
  output logic [3:0]             m_axi_awqos,
  output logic                   m_axi_awvalid,
  input  logic                   m_axi_awready,

  // write data channel
  output logic [255:0]           m_axi_wdata,
  output logic [31:0]            m_axi_wstrb,
  output logic                   m_axi_wlast,
  output logic                   m_axi_wvalid,
  input  logic                   m_axi_wready,

  // write response channel
  input  logic [1:0]             m_axi_bid,
  input  logic [1:0]             m_axi_bresp,
  input  logic                   m_axi_bvalid,
  output logic                   m_axi_bready,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_reset_n;
  logic core_port_reset_n;
  logic cfg_reset_n;

  // state carried across the clock domains
  logic       core_alive;
  logic       cfg_alive;
  logic       irq_enable;
  logic       irq_enable_core;
  logic [3:0] slice_busy;
  logic [3:0] slice_busy_cfg;
  logic       draining;
  logic       draining_cfg;

  // command queue
  logic          command_push;
  logic [129:0]  command_data;
  logic          command_full;
  logic [3:0]    command_level;
  logic [1039:0] command_storage;
  logic [3:0]    command_write_gray;
  logic [3:0]    command_read_gray;
  logic          command_empty;
  logic          command_pop;
  logic [129:0]  command_head;

  // completion queue
  logic          completion_push;
  logic [38:0]   completion_data;
  logic          completion_full;
  logic [3:0]    completion_level_core;
  logic [311:0]  completion_storage;
  logic [3:0]    completion_write_gray;
  logic [3:0]    completion_read_gray;
  logic          completion_pop;
  logic          completion_empty;
  logic [38:0]   completion_head;
  logic [3:0]    completion_level;

  // dispatch and finish
  logic [3:0]       start_valid;
  logic [39:0]      start_src_addr;
  logic [16:0]      start_src_len;
  logic [39:0]      start_dst_addr;
  logic [16:0]      start_dst_len;
  logic [15:0]      start_tag;
  logic             bad_valid;
  logic             bad_ready;
  logic [3:0]       finish_valid;
  logic [3:0]       finish_ready;
  logic [3:0][3:0]  finish_status;
  logic [3:0][16:0] finish_bytes;

  // links, central side
  logic [3:0]        request_valid;
  logic [3:0][33:0]  request_block;
  logic [3:0][2:0]   request_stream;
  logic [3:0]        request_credit;
  logic [3:0]        beat_in_valid;
  logic [3:0][127:0] beat_in_data;
  logic [3:0][2:0]   beat_in_stream;
  logic [3:0]        beat_in_error;
  logic [3:0]        owed_idle;
  logic [3:0]        beat_out_valid;
  logic [3:0][127:0] beat_out_data;
  logic [3:0][1:0]   beat_out_credit;
  logic [3:0]        done_out_valid;
  logic [3:0][3:0]   done_out_status;
  logic [3:0][16:0]  done_out_bytes;

  // reset synchronizers
  lzd_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_n)
  );

  // The AXI4 handshake gates take a synchronizer of their own beside the south
  // edge, because the main one drives every core flop and arrives too late for
  // the port budget. The two may release a cycle apart, which is harmless while
  // the engines' valid flops are still held by the main reset.
  lzd_reset_sync u_core_port_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_port_reset_n)
  );

  lzd_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_in_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n(cfg_reset_n)
  );

  // crossing synchronizers
  lzd_sync #(.WIDTH(1)) u_sync_core_alive (
    .clk(cfg_clk),
    .async_in(core_reset_n),
    .sync_out(core_alive)
  );

  lzd_sync #(.WIDTH(1)) u_sync_cfg_alive (
    .clk(core_clk),
    .async_in(cfg_reset_n),
    .sync_out(cfg_alive)
  );

  lzd_sync #(.WIDTH(1)) u_sync_irq_enable (
    .clk(core_clk),
    .async_in(irq_enable),
    .sync_out(irq_enable_core)
  );

  lzd_sync #(.WIDTH(4)) u_sync_slice_busy (
    .clk(cfg_clk),
    .async_in(slice_busy),
    .sync_out(slice_busy_cfg)
  );

  lzd_sync #(.WIDTH(1)) u_sync_draining (
    .clk(cfg_clk),
    .async_in(draining),
    .sync_out(draining_cfg)
  );

  // cfg domain
  lzd_reg_file u_reg_file (
    .clk(cfg_clk),
    .rst_n(cfg_reset_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_alive(core_alive),
    .slice_busy(slice_busy_cfg),
    .draining(draining_cfg),
    .irq_enable(irq_enable),
    .command_push(command_push),
    .command_data(command_data),
    .command_full(command_full),
    .command_level(command_level),
    .completion_pop(completion_pop),
    .completion_empty(completion_empty),
    .completion_head(completion_head),
    .completion_level(completion_level)
  );

  lzd_async_fifo_write #(.WIDTH(130)) u_command_queue_write (
    .clk(cfg_clk),
    .rst_n(cfg_reset_n),
    .scan_en(scan_en),
    .reader_alive(core_alive),
    .push(command_push),
    .push_data(command_data),
    .full(command_full),
    .level(command_level),
    .storage(command_storage),
    .write_pointer_gray(command_write_gray),
    .read_pointer_gray(command_read_gray)
  );

  lzd_async_fifo_read #(.WIDTH(39)) u_completion_queue_read (
    .clk(cfg_clk),
    .rst_n(cfg_reset_n),
    .writer_alive(core_alive),
    .storage(completion_storage),
    .write_pointer_gray(completion_write_gray),
    .pop(completion_pop),
    .empty(completion_empty),
    .head_data(completion_head),
    .level(completion_level),
    .read_pointer_gray(completion_read_gray)
  );

  // core domain control
  lzd_async_fifo_read #(.WIDTH(130)) u_command_queue_read (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .writer_alive(cfg_alive),
    .storage(command_storage),
    .write_pointer_gray(command_write_gray),
    .pop(command_pop),
    .empty(command_empty),
    .head_data(command_head),
    .level(),
    .read_pointer_gray(command_read_gray)
  );

  lzd_dispatcher u_dispatcher (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cfg_alive(cfg_alive),
    .command_empty(command_empty),
    .command_head(command_head),
    .command_pop(command_pop),
    .slice_busy(slice_busy),
    .start_valid(start_valid),
    .start_src_addr(start_src_addr),
    .start_src_len(start_src_len),
    .start_dst_addr(start_dst_addr),
    .start_dst_len(start_dst_len),
    .start_tag(start_tag),
    .bad_valid(bad_valid),
    .bad_ready(bad_ready)
  );

  lzd_completion u_completion (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cfg_alive(cfg_alive),
    .start_valid(start_valid),
    .start_tag(start_tag),
    .slice_busy(slice_busy),
    .finish_valid(finish_valid),
    .finish_ready(finish_ready),
    .finish_status(finish_status),
    .finish_bytes(finish_bytes),
    .bad_valid(bad_valid),
    .bad_tag(start_tag),
    .bad_ready(bad_ready),
    .completion_full(completion_full),
    .completion_push(completion_push),
    .completion_data(completion_data),
    .draining(draining)
  );

  lzd_async_fifo_write #(.WIDTH(39)) u_completion_queue_write (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .reader_alive(cfg_alive),
    .push(completion_push),
    .push_data(completion_data),
    .full(completion_full),
    .level(completion_level_core),
    .storage(completion_storage),
    .write_pointer_gray(completion_write_gray),
    .read_pointer_gray(completion_read_gray)
  );

  lzd_irq u_irq (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .irq_enable(irq_enable_core),
    .completion_level(completion_level_core),
    .irq(irq)
  );

  // data plane
  lzd_read_engine u_read_engine (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_rst_n(core_port_reset_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_block(request_block),
    .request_stream(request_stream),
    .request_credit(request_credit),
    .beat_valid(beat_in_valid),
    .beat_data(beat_in_data),
    .beat_stream(beat_in_stream),
    .beat_error(beat_in_error),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arlock(m_axi_arlock),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_arqos(m_axi_arqos),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready)
  );

  lzd_write_engine u_write_engine (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_rst_n(core_port_reset_n),
    .scan_en(scan_en),
    .start_valid(start_valid),
    .start_dst_addr(start_dst_addr),
    .start_dst_len(start_dst_len),
    .busy(slice_busy),
    .beat_valid(beat_out_valid),
    .beat_data(beat_out_data),
    .beat_credit(beat_out_credit),
    .done_valid(done_out_valid),
    .done_status(done_out_status),
    .done_bytes(done_out_bytes),
    .owed_idle(owed_idle),
    .finish_valid(finish_valid),
    .finish_ready(finish_ready),
    .finish_status(finish_status),
    .finish_bytes(finish_bytes),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awlock(m_axi_awlock),
    .m_axi_awcache(m_axi_awcache),
    .m_axi_awprot(m_axi_awprot),
    .m_axi_awqos(m_axi_awqos),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready)
  );

  // slices and their links
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic         cmd_valid;
    logic         cmd_ready;
    logic [39:0]  cmd_src_addr;
    logic [16:0]  cmd_src_len;
    logic [16:0]  cmd_dst_len;
    logic         fetch_valid;
    logic         fetch_ready;
    logic [33:0]  fetch_block;
    logic [2:0]   fetch_stream;
    logic         in_valid;
    logic         in_ready;
    logic [127:0] in_data;
    logic [2:0]   in_stream;
    logic         in_error;
    logic         out_valid;
    logic         out_ready;
    logic [127:0] out_data;
    logic         done_valid;
    logic         done_ready;
    logic [3:0]   done_status;
    logic [16:0]  done_bytes;

    lzd_slice_link u_link (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .start_valid(start_valid[s]),
      .start_src_addr(start_src_addr),
      .start_src_len(start_src_len),
      .start_dst_len(start_dst_len),
      .request_valid(request_valid[s]),
      .request_block(request_block[s]),
      .request_stream(request_stream[s]),
      .request_credit(request_credit[s]),
      .beat_in_valid(beat_in_valid[s]),
      .beat_in_data(beat_in_data[s]),
      .beat_in_stream(beat_in_stream[s]),
      .beat_in_error(beat_in_error[s]),
      .owed_idle(owed_idle[s]),
      .beat_out_valid(beat_out_valid[s]),
      .beat_out_data(beat_out_data[s]),
      .beat_out_credit(beat_out_credit[s]),
      .done_out_valid(done_out_valid[s]),
      .done_out_status(done_out_status[s]),
      .done_out_bytes(done_out_bytes[s]),
      .cmd_valid(cmd_valid),
      .cmd_ready(cmd_ready),
      .cmd_src_addr(cmd_src_addr),
      .cmd_src_len(cmd_src_len),
      .cmd_dst_len(cmd_dst_len),
      .fetch_valid(fetch_valid),
      .fetch_ready(fetch_ready),
      .fetch_block(fetch_block),
      .fetch_stream(fetch_stream),
      .in_valid(in_valid),
      .in_ready(in_ready),
      .in_data(in_data),
      .in_stream(in_stream),
      .in_error(in_error),
      .out_valid(out_valid),
      .out_ready(out_ready),
      .out_data(out_data),
      .done_valid(done_valid),
      .done_ready(done_ready),
      .done_status(done_status),
      .done_bytes(done_bytes)
    );

    lzd_slice u_slice (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[s*SLICE_CHAINS +: SLICE_CHAINS]),
      .scan_out(scan_out[s*SLICE_CHAINS +: SLICE_CHAINS]),
      .cmd_valid(cmd_valid),
      .cmd_ready(cmd_ready),
      .cmd_src_addr(cmd_src_addr),
      .cmd_src_len(cmd_src_len),
      .cmd_dst_len(cmd_dst_len),
      .fetch_valid(fetch_valid),
      .fetch_ready(fetch_ready),
      .fetch_block(fetch_block),
      .fetch_stream(fetch_stream),
      .in_valid(in_valid),
      .in_ready(in_ready),
      .in_data(in_data),
      .in_stream(in_stream),
      .in_error(in_error),
      .out_valid(out_valid),
      .out_ready(out_ready),
      .out_data(out_data),
      .done_valid(done_valid),
      .done_ready(done_ready),
      .done_status(done_status),
      .done_bytes(done_bytes)
    );
  end

  // the top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

endmodule
