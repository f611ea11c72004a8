`timescale 1ns/1ps

module lzd_tb;

  localparam int SCAN_CHAINS = 88;

  localparam logic [15:0] REG_ID = 16'h00;
  localparam logic [15:0] REG_CONFIG = 16'h04;
  localparam logic [15:0] REG_CTRL = 16'h08;
  localparam logic [15:0] REG_STATUS = 16'h0C;
  localparam logic [15:0] REG_SRC_LO = 16'h10;
  localparam logic [15:0] REG_SRC_HI = 16'h14;
  localparam logic [15:0] REG_SRC_LEN = 16'h18;
  localparam logic [15:0] REG_DST_LO = 16'h1C;
  localparam logic [15:0] REG_DST_HI = 16'h20;
  localparam logic [15:0] REG_DST_LEN = 16'h24;
  localparam logic [15:0] REG_TAG = 16'h28;
  localparam logic [15:0] REG_PUSH = 16'h2C;
  localparam logic [15:0] REG_COMP_HEAD = 16'h30;
  localparam logic [15:0] REG_COMP_BYTES = 16'h34;
  localparam logic [15:0] REG_COMP_POP = 16'h38;

  localparam logic [31:0] ID_VALUE = 32'h4C5A_4431;

  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // clocks and resets
  real core_period = 0.9375;
  real cfg_period = 4.0;
  real cfg_phase = 0.0;
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 1;
  logic cfg_rst_n = 1;
  longint core_cycle = 0;
  longint cfg_cycle = 0;

  // dut ports
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         irq;
  logic [4:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [4:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [1:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  lzd_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq(irq),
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
    .m_axi_rready(m_axi_rready),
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
    .m_axi_bready(m_axi_bready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  lzd_axi_memory memory (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arlock(m_axi_arlock),
    .arcache(m_axi_arcache),
    .arprot(m_axi_arprot),
    .arqos(m_axi_arqos),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .awlock(m_axi_awlock),
    .awcache(m_axi_awcache),
    .awprot(m_axi_awprot),
    .awqos(m_axi_awqos),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready)
  );

  lzd_reg_driver regs (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .req(reg_req),
    .we(reg_we),
    .addr(reg_addr),
    .wdata(reg_wdata),
    .ack(reg_ack),
    .rdata(reg_rdata)
  );

  lzd_irq_monitor irq_monitor (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .irq(irq)
  );

  lzd_reset_monitor reset_monitor (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .arvalid(m_axi_arvalid),
    .rready(m_axi_rready),
    .awvalid(m_axi_awvalid),
    .wvalid(m_axi_wvalid),
    .bready(m_axi_bready),
    .reg_ack(reg_ack)
  );

  lzd_scoreboard scoreboard ();

  // queue depths 8 and 8, four slices, the cases' literal state count
  wire [31:0] config_value = 32'h0000_8840 | 32'(scoreboard.CASE_LIT_STATES);

  // clocks
  bit clocks_ready = 0;

  realtime core_edge_time = 0;
  realtime cfg_edge_time = 0;

  initial begin
    wait (clocks_ready);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
      core_edge_time = $realtime;
    end
  end

  initial begin
    wait (clocks_ready);
    #(cfg_phase + 0.05);
    cfg_edge_time = $realtime;
    forever begin
      #(cfg_period / 2.0);
      cfg_clk = ~cfg_clk;
      cfg_edge_time = $realtime;
    end
  end

  function automatic bit near(input realtime last, input realtime half);
    realtime gap;
    gap = last + half - $realtime;
    return ($realtime - last < 0.002) || (gap < 0.002 && gap > -0.002);
  endfunction

  // keeps asynchronous resets off the clock edges, where the order of events would decide the outcome
  task automatic off_edge();
    while (near(core_edge_time, core_period / 2.0) || near(cfg_edge_time, cfg_period / 2.0)) begin
      #0.013;
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  // errors and the verdict
  int errors = 0;
  int draining_reads = 0;
  string test_name = "";
  int seed = 1;
  realtime watchdog_ns = 0;

  function automatic int total_errors();
    return errors + memory.errors + regs.errors + irq_monitor.errors + reset_monitor.errors + scoreboard.errors;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s: %s", $realtime, test_name, message);
  endfunction

  task automatic verdict();
    if (total_errors() == 0) begin
      $display("note: %s done at %0t, %0d completions, %0d register transfers, %0d STATUS reads with DRAINING, %0d irq samples checked",
               test_name, $realtime, scoreboard.completions, regs.transfers, draining_reads, irq_monitor.checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
    end
    $finish;
  endtask

  initial begin
    #1;
    forever begin
      #1000;
      if (total_errors() > 40) begin
        $display("BENCH FAIL %s: stopped after %0d errors", test_name, total_errors());
        $finish;
      end
    end
  end

  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    $display("BENCH FAIL %0t %s: watchdog expired", $realtime, test_name);
    $finish;
  end

  // waits
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // register access
  bit transfer_done;
  bit irq_enable = 0;
  bit irq_idle = 0;
  realtime irq_enable_time = 0;
  realtime last_pop_time = 0;
  longint first_push_cycle = -1;
  longint last_head_cycle = 0;
  bit expect_drop = 0;

  task automatic do_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    regs.transfer(1, address, data, unused, transfer_done);
    if (transfer_done && address == REG_CTRL) begin
      irq_enable = data[0];
      irq_enable_time = $realtime;
      irq_idle = 0;
      if (!data[0]) begin
        irq_monitor.expect_level(0, $realtime + 4.0 * core_period + 0.01);
      end else begin
        irq_monitor.forget();
      end
    end
  endtask

  task automatic do_read(input logic [15:0] address, output logic [31:0] data);
    regs.transfer(0, address, 32'h0, data, transfer_done);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if (transfer_done && (data & mask) != value) begin
      fail($sformatf("register 0x%h reads %h, want %h under mask %h", address, data, value, mask));
    end
  endtask

  // irq against what the queue is known to hold
  function automatic void irq_after_read(input int count);
    realtime start;
    if (!irq_enable) begin
      return;
    end
    start = irq_enable_time + 4.0 * core_period + 0.01;
    if (count > 0) begin
      irq_monitor.expect_level(1, ($realtime > start) ? $realtime : start);
      irq_idle = 0;
    end else if (scoreboard.live() == 0) begin
      if (last_pop_time + 8.0 * core_period > start) begin
        start = last_pop_time + 8.0 * core_period;
      end
      irq_monitor.expect_level(0, ($realtime > start) ? $realtime : start);
      irq_idle = 1;
    end
  endfunction

  task automatic do_status(output logic [31:0] status);
    do_read(REG_STATUS, status);
    if (!transfer_done) begin
      return;
    end
    if (status[31:16] != 0 || status[3:0] > 8 || status[7:4] > 8) begin
      fail($sformatf("STATUS reads %h", status));
    end
    if (status[9] && !expect_drop) begin
      fail($sformatf("STATUS %h: PUSH_DROPPED without a dropped PUSH", status));
    end
    irq_after_read(int'(status[7:4]));
    if (status[10]) begin
      draining_reads++;
    end else begin
      scoreboard.drained();
      scoreboard.close_orphans();
    end
  endtask

  task automatic do_push(input int chunk);
    logic [39:0] src;
    logic [39:0] dst;
    src = scoreboard.chunk_src[chunk];
    dst = scoreboard.chunk_dst[chunk];
    do_write(REG_SRC_LO, src[31:0]);
    do_write(REG_SRC_HI, {24'd0, src[39:32]});
    do_write(REG_SRC_LEN, 32'(scoreboard.chunk_src_len[chunk]));
    do_write(REG_DST_LO, dst[31:0]);
    do_write(REG_DST_HI, {24'd0, dst[39:32]});
    do_write(REG_DST_LEN, 32'(scoreboard.chunk_dst_len[chunk]));
    do_write(REG_TAG, {16'd0, scoreboard.chunk_tag[chunk]});
    do_write(REG_PUSH, $urandom);
    if (transfer_done) begin
      scoreboard.pushed(chunk);
      if (first_push_cycle < 0) begin
        first_push_cycle = core_cycle;
      end
      if (irq_idle) begin
        irq_monitor.forget();
        irq_idle = 0;
      end
    end
  endtask

  task automatic do_pop(output bit got);
    logic [31:0] head;
    logic [31:0] count;
    got = 0;
    do_read(REG_COMP_HEAD, head);
    if (!transfer_done) begin
      return;
    end
    if (!head[31]) begin
      if (head != 0) begin
        fail($sformatf("COMP_HEAD reads %h with VALID 0", head));
      end
      return;
    end
    last_head_cycle = core_cycle;
    irq_after_read(1);
    do_read(REG_COMP_BYTES, count);
    if (!transfer_done) begin
      return;
    end
    scoreboard.check_completion(head, count);
    do_write(REG_COMP_POP, $urandom);
    last_pop_time = $realtime;
    if (irq_enable) begin
      irq_monitor.forget();
    end
    got = 1;
  endtask

  function automatic int pending(input int chunks[$]);
    int count;
    count = 0;
    foreach (chunks[i]) begin
      if (scoreboard.chunk_state[chunks[i]] == scoreboard.LOADED
          || scoreboard.chunk_state[chunks[i]] == scoreboard.PUSHED) begin
        count++;
      end
    end
    return count;
  endfunction

  // pushes the chunks as the queue has room and pops completions until every one has completed
  task automatic do_run(input int chunks[$], input realtime limit);
    realtime start;
    logic [31:0] status;
    int next;
    int free;
    bit got;
    start = $realtime;
    next = 0;
    while (pending(chunks) != 0) begin
      do_status(status);
      free = int'(status[3:0]);
      while (next < chunks.size() && free > 0 && status[11]) begin
        if (scoreboard.chunk_state[chunks[next]] == scoreboard.LOADED) begin
          do_push(chunks[next]);
          free--;
        end
        next++;
      end
      for (int i = 0; i < int'(status[7:4]); i++) begin
        do_pop(got);
      end
      if (status[7:4] == 0) begin
        cfg_cycles(4);
      end
      if ($realtime - start > limit) begin
        fail($sformatf("%0d chunks still running after %0t", pending(chunks), limit));
        for (int i = 0; i < chunks.size(); i++) begin
          if (scoreboard.chunk_state[chunks[i]] == scoreboard.PUSHED) begin
            $display("note: %s tag %h: %0d AR, %0d outstanding, %0d AW, %0d waiting for B, %0d bytes acknowledged",
                     scoreboard.chunk_name[chunks[i]], scoreboard.chunk_tag[chunks[i]],
                     memory.chunk_ar_count[chunks[i]], memory.chunk_ar_outstanding[chunks[i]],
                     memory.chunk_aw_count[chunks[i]], memory.chunk_aw_pending[chunks[i]],
                     memory.chunk_b_bytes[chunks[i]]);
          end
        end
        break;
      end
    end
  endtask

  // waits for CORE_READY and for the end of DRAINING
  task automatic do_settle(input realtime limit);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      do_status(status);
      if (transfer_done && status[11] && !status[10]) begin
        break;
      end
      if ($realtime - start > limit) begin
        fail($sformatf("STATUS %h: not ready or still draining after %0t", status, limit));
        break;
      end
      cfg_cycles(8);
    end
  endtask

  task automatic wait_fetching(input int chunk, input realtime limit);
    realtime start;
    start = $realtime;
    while (memory.chunk_ar_count[chunk] == 0) begin
      if ($realtime - start > limit) begin
        fail($sformatf("%s never fetched", scoreboard.chunk_name[chunk]));
        break;
      end
      core_cycles(4);
    end
  endtask

  // resets: kind 0 is cfg alone, 1 core alone, 2 both
  localparam int RESET_CFG = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_BOTH = 2;

  realtime reset_time = 0;

  task automatic reset_assert(input int kind);
    off_edge();
    reset_time = $realtime;
    if (kind != RESET_CFG) begin
      core_rst_n = 0;
      scoreboard.core_reset();
    end
    if (kind != RESET_CORE) begin
      cfg_rst_n = 0;
      scoreboard.cfg_reset();
      irq_enable = 0;
    end
    if (kind == RESET_CFG) begin
      irq_idle = 0;
      irq_monitor.expect_level(0, $realtime + 2.0 * cfg_period + 6.0 * core_period);
    end else begin
      irq_idle = 1;
      irq_monitor.expect_level(0, $realtime + 3.0 * core_period);
    end
  endtask

  task automatic reset_release(input int kind);
    off_edge();
    if (kind != RESET_CFG) begin
      core_rst_n = 1;
    end
    if (kind != RESET_CORE) begin
      cfg_rst_n = 1;
    end
  endtask

  task automatic reset_pulse(input int kind, input realtime length);
    reset_assert(kind);
    #(length);
    reset_release(kind);
  endtask

  // memory behaviour
  task automatic memory_plain();
    memory.ar_ready_pct = 100;
    memory.r_latency_min = 24;
    memory.r_latency_max = 64;
    memory.r_gap_pct = 0;
    memory.r_interleave = 1;
    memory.r_ordered = 0;
    memory.r_slot_parity = '{-1, -1, -1, -1};
    memory.aw_ready_pct = 100;
    memory.w_ready_pct = 100;
    memory.b_latency_min = 8;
    memory.b_latency_max = 24;
    memory.ar_hold = 0;
    memory.aw_hold = 0;
    memory.b_hold = 0;
    memory.r_hold_slices = 0;
  endtask

  task automatic memory_rough();
    memory.ar_ready_pct = 70;
    memory.r_latency_min = 4;
    memory.r_latency_max = 120;
    memory.r_gap_pct = 25;
    memory.r_interleave = 1;
    memory.r_ordered = 0;
    memory.r_slot_parity = '{-1, -1, -1, -1};
    memory.aw_ready_pct = 60;
    memory.w_ready_pct = 70;
    memory.b_latency_min = 1;
    memory.b_latency_max = 60;
    memory.ar_hold = 0;
    memory.aw_hold = 0;
    memory.b_hold = 0;
    memory.r_hold_slices = 0;
  endtask

  function automatic int random_place();
    return int'($urandom_range(4095, 0));
  endfunction

  function automatic int random_dst();
    return 64 * int'($urandom_range(63, 0));
  endfunction


  // end of a run: nothing left on the bus or in the queues
  task automatic do_finish();
    logic [31:0] status;
    logic [31:0] head;
    realtime start;
    start = $realtime;
    while (memory.outstanding() != 0 && $realtime - start < 20000) begin
      core_cycles(16);
    end
    if (memory.outstanding() != 0) begin
      fail($sformatf("%0d AXI transactions still open at the end", memory.outstanding()));
    end
    if (scoreboard.live() != 0) begin
      fail($sformatf("%0d chunks never completed", scoreboard.live()));
    end
    core_cycles(64);
    do_status(status);
    if (status[3:0] != 8 || status[7:4] != 0 || status[15:12] != 0 || status[10]) begin
      fail($sformatf("STATUS %h at the end, want 8 free, no completion, no busy slice, not draining", status));
    end
    do_read(REG_COMP_HEAD, head);
    if (head != 0) begin
      fail($sformatf("COMP_HEAD %h at the end", head));
    end
    do_read(REG_COMP_BYTES, head);
    if (head != 0) begin
      fail($sformatf("COMP_BYTES %h at the end", head));
    end
  endtask

  // every register access runs in one process, so its code is built once
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_STATUS = 3;
  localparam int OP_PUSH = 4;
  localparam int OP_POP = 5;
  localparam int OP_RUN = 6;
  localparam int OP_SETTLE = 7;
  localparam int OP_FINISH = 8;
  localparam int OP_LOAD = 9;
  localparam int OP_LOAD_STORED = 10;
  localparam int OP_SET_STATUS = 11;
  localparam int OP_SET_DESCRIPTOR = 12;

  int          op = 0;
  bit          op_busy = 0;
  logic [15:0] op_addr = 0;
  logic [31:0] op_data = 0;
  int          op_chunk = 0;
  realtime     op_limit = 0;
  int          op_list [$];
  logic [31:0] op_result = 0;
  bit          op_got = 0;
  string       op_name = "";
  int          op_index = 0;
  int          op_place = 0;
  int          op_dst = 0;
  int          op_raw = 0;
  int          op_payload = 0;
  int          op_dst_len = 0;
  int          op_trailing = 0;
  int          op_status = 0;
  int          op_src_len = 0;
  int          new_chunk = 0;

  task automatic call(input int code);
    if (op_busy) begin
      fail("register access started twice");
    end
    op = code;
    op_busy = 1;
    wait (!op_busy);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    op_addr = address;
    op_data = data;
    call(OP_WRITE);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    op_addr = address;
    call(OP_READ);
    data = op_result;
  endtask

  task automatic read_status(output logic [31:0] status);
    call(OP_STATUS);
    status = op_result;
  endtask

  task automatic push(input int chunk);
    op_chunk = chunk;
    call(OP_PUSH);
  endtask

  task automatic pop(output bit got);
    call(OP_POP);
    got = op_got;
  endtask

  task automatic run(input int chunks[$], input realtime limit);
    op_list = chunks;
    op_limit = limit;
    call(OP_RUN);
  endtask

  task automatic run_one(input int chunk, input realtime limit);
    op_list.delete();
    op_list.push_back(chunk);
    op_limit = limit;
    call(OP_RUN);
  endtask

  task automatic settle(input realtime limit);
    op_limit = limit;
    call(OP_SETTLE);
  endtask

  task automatic finish_checks();
    call(OP_FINISH);
  endtask

  // chunk loads, so their loops are built once
  task automatic load_index(input int index, input int place, input int dst, output int chunk);
    op_index = index;
    op_place = place;
    op_dst = dst;
    call(OP_LOAD);
    chunk = op_chunk;
  endtask

  task automatic load_named(input string name, input int place, input int dst, output int chunk);
    op_name = name;
    op_index = -1;
    op_place = place;
    op_dst = dst;
    call(OP_LOAD);
    chunk = op_chunk;
  endtask

  task automatic load_case(input string name, output int chunk);
    load_named(name, random_place(), random_dst(), chunk);
  endtask

  task automatic load_stored(input int raw, input int payload, input int place, input int dst, input int dst_len,
                             input int trailing, output int chunk);
    op_raw = raw;
    op_payload = payload;
    op_place = place;
    op_dst = dst;
    op_dst_len = dst_len;
    op_trailing = trailing;
    call(OP_LOAD_STORED);
    chunk = op_chunk;
  endtask

  task automatic set_status(input int chunk, input int status);
    op_chunk = chunk;
    op_status = status;
    call(OP_SET_STATUS);
  endtask

  task automatic set_descriptor(input int chunk, input int src_len, input int dst_offset, input int dst_len);
    op_chunk = chunk;
    op_src_len = src_len;
    op_dst = dst_offset;
    op_dst_len = dst_len;
    call(OP_SET_DESCRIPTOR);
  endtask

  task automatic pop_all();
    bit got;
    got = 1;
    while (got) begin
      pop(got);
    end
  endtask

  initial begin
    forever begin
      wait (op_busy);
      case (op)
        OP_WRITE: do_write(op_addr, op_data);
        OP_READ: do_read(op_addr, op_result);
        OP_STATUS: do_status(op_result);
        OP_PUSH: do_push(op_chunk);
        OP_POP: do_pop(op_got);
        OP_RUN: do_run(op_list, op_limit);
        OP_SETTLE: do_settle(op_limit);
        OP_FINISH: do_finish();
        OP_LOAD: op_chunk = scoreboard.load((op_index >= 0) ? op_index : scoreboard.find_case(op_name), op_place,
                                            op_dst);
        OP_LOAD_STORED: op_chunk = scoreboard.load_stored(op_raw, op_payload, op_place, op_dst, op_dst_len,
                                                          op_trailing);
        OP_SET_STATUS: scoreboard.set_status(op_chunk, op_status);
        OP_SET_DESCRIPTOR: scoreboard.set_descriptor(op_chunk, op_src_len, op_dst, op_dst_len);
        default: fail($sformatf("unknown register operation %0d", op));
      endcase
      op_busy = 0;
    end
  end

  // both resets went low before the first clock edge
  task automatic power_on(input realtime length);
    #(length - ($realtime - reset_time));
    off_edge();
    core_rst_n = 1;
    cfg_rst_n = 1;
    irq_enable = 0;
    irq_monitor.expect_level(0, $realtime);
    cfg_cycles(4);
    settle(2000);
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_read(REG_CONFIG, 32'hFFFF_FFFF, config_value);
  endtask

  `include "lzd_tb_tests.svh"
  `include "lzd_tb_corner_tests.svh"

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.9375;
    end
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period)) begin
      cfg_period = 4.0;
    end
    cfg_phase = real'($urandom_range(3999, 0)) / 1000.0;
    watchdog_ns = watchdog_for(test_name);

    // Both resets fall before the first clock edge. From a random start the synchronizers may read as released,
    // and the design's assertions would then judge flops that no reset has set.
    #0.001;
    core_rst_n = 0;
    cfg_rst_n = 0;
    reset_time = $realtime;
    clocks_ready = 1;
    $display("note: test %s seed %0d core %0.4f ns cfg %0.3f ns phase %0.3f ns", test_name, seed, core_period,
             cfg_period, cfg_phase);
    case (test_name)
      "workload": test_workload();
      "directed_r1_short_tokens": test_directed("short_tokens");
      "directed_r2_match_only": test_directed("match_only");
      "r3_boundaries": test_boundaries();
      "errors": test_errors();
      "r8_latency": test_latency();
      "long_streams": test_long_streams();
      "reset_cfg": test_reset_cfg();
      "reset_core": test_reset_core();
      "reset_min": test_reset_min();
      "reset_at_done": test_reset_at_done();
      "completion_order": test_completion_order();
      "stored_and_small": test_stored_and_small();
      "random": test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    verdict();
  end

endmodule
