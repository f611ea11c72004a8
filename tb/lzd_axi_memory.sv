`timescale 1ns/1ps

module lzd_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [4:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,

  output logic [4:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [1:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,

  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [1:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam int MEMORY_BITS = 23;
  localparam int MEMORY_BYTES = 1 << MEMORY_BITS;
  localparam int CHUNKS = 128;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // the address bits above MEMORY_BITS alias; the chunk table checks full addresses
  logic [7:0] bytes [MEMORY_BYTES];
  logic [7:0] expected [MEMORY_BYTES];

  int errors = 0;
  longint cycle = 0;
  int trace = 0;

  initial begin
    if (!$value$plusargs("trace_axi=%d", trace)) begin
      trace = 0;
    end
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_active[c] = 0;
    end
  end

  // behaviour knobs, set by the test
  int ar_ready_pct = 100;
  int r_latency_min = 8;
  int r_latency_max = 8;
  int r_gap_pct = 0;
  bit r_interleave = 1;
  bit r_ordered = 0;
  // a slice's R beats only go out in cycles of this parity, or in any cycle for -1
  int r_slot_parity [4] = '{-1, -1, -1, -1};
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int b_latency_min = 4;
  int b_latency_max = 4;
  bit ar_hold = 0;
  bit aw_hold = 0;
  bit b_hold = 0;
  logic [3:0] r_hold_slices = 0;

  // AW bursts since reset, and the slice of the first
  int aw_since_reset = 0;
  logic [1:0] aw_first_id = 0;

  // R beats sent to each slice since reset, and one beat per slice that returns SLVERR
  int r_sent [4] = '{0, 0, 0, 0};
  int r_fault_beat [4] = '{-1, -1, -1, -1};

  // chunk table
  bit          chunk_active [CHUNKS];
  logic [39:0] chunk_src [CHUNKS];
  longint      chunk_src_len [CHUNKS];
  logic [39:0] chunk_dst [CHUNKS];
  longint      chunk_burst_limit [CHUNKS];
  longint      chunk_strobe_limit [CHUNKS];
  bit          chunk_exact_strobe [CHUNKS];
  longint      chunk_stream_low [CHUNKS][7];
  longint      chunk_stream_high [CHUNKS][7];
  int          chunk_slices [CHUNKS];
  int          chunk_ar_outstanding [CHUNKS];
  int          chunk_ar_count [CHUNKS];
  int          chunk_aw_pending [CHUNKS];
  int          chunk_aw_count [CHUNKS];
  longint      chunk_b_bytes [CHUNKS];
  int          chunk_b_errors [CHUNKS];
  longint      chunk_w_first_cycle [CHUNKS];
  longint      chunk_w_last_cycle [CHUNKS];
  longint      chunk_w_bytes [CHUNKS];
  longint      chunk_w_first_bytes [CHUNKS];
  bit          chunk_final_aw [CHUNKS];
  int          chunk_late_ar [CHUNKS];
  longint      chunk_stream_reach [CHUNKS][7];

  // injected responses
  typedef struct {
    bit          write;
    logic [39:0] low;
    logic [39:0] high;
    logic [1:0]  resp;
    int          beat;
    int          count;
    int          latency;
    int          chunk;
  } fault_t;

  fault_t faults [$];

  typedef struct {
    logic [4:0]  id;
    logic [39:0] addr;
    int          beat;
    longint      ready_cycle;
    logic [1:0]  resp [2];
    int          chunk;
  } read_burst_t;

  typedef struct {
    logic [1:0]  id;
    logic [39:0] addr;
    int          length;
    int          beat;
    logic [1:0]  resp;
    int          chunk;
    longint      strobe_bytes;
  } write_burst_t;

  typedef struct {
    logic [1:0]  resp;
    longint      ready_cycle;
    int          chunk;
    longint      strobe_bytes;
  } response_t;

  read_burst_t  read_queue [32][$];
  write_burst_t write_queue [$];
  response_t    response_queue [4][$];

  // output registers
  logic         arready_q = 0;
  logic         rvalid_q = 0;
  logic [4:0]   rid_q = 0;
  logic [255:0] rdata_q = 0;
  logic [1:0]   rresp_q = 0;
  logic         rlast_q = 0;
  logic         awready_q = 0;
  logic         wready_q = 0;
  logic         bvalid_q = 0;
  logic [1:0]   bid_q = 0;
  logic [1:0]   bresp_q = 0;

  // the fabric drives nothing valid or ready in reset
  assign arready = arready_q && rst_n;
  assign rvalid = rvalid_q && rst_n;
  assign rid = rid_q;
  assign rdata = rdata_q;
  assign rresp = rresp_q;
  assign rlast = rlast_q;
  assign awready = awready_q && rst_n;
  assign wready = wready_q && rst_n;
  assign bvalid = bvalid_q && rst_n;
  assign bid = bid_q;
  assign bresp = bresp_q;

  // last-cycle copies for the stability checks
  logic         ar_wait = 0;
  logic [47:0]  ar_held = 0;
  logic         aw_wait = 0;
  logic [42:0]  aw_held = 0;
  logic         w_wait = 0;
  logic [288:0] w_held = 0;
  int           r_current = -1;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0t axi: %s", $realtime, message);
  endfunction

  // memory access
  function automatic int index(input logic [39:0] addr);
    return int'(addr[MEMORY_BITS-1:0]);
  endfunction

  function automatic void write_byte(input logic [39:0] addr, input logic [7:0] value);
    bytes[index(addr)] = value;
  endfunction

  function automatic logic [7:0] read_byte(input logic [39:0] addr);
    return bytes[index(addr)];
  endfunction

  function automatic void expect_byte(input logic [39:0] addr, input logic [7:0] value);
    expected[index(addr)] = value;
  endfunction

  function automatic logic [7:0] expected_byte(input logic [39:0] addr);
    return expected[index(addr)];
  endfunction

  function automatic logic [31:0] read_word32(input logic [39:0] addr);
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      value[8*i +: 8] = read_byte(addr + 40'(i));
    end
    return value;
  endfunction

  // first differing offset in [addr, addr+length), or -1
  function automatic longint compare(input logic [39:0] addr, input longint length);
    for (longint i = 0; i < length; i++) begin
      if (bytes[index(addr + 40'(i))] !== expected[index(addr + 40'(i))]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // chunk table
  function automatic void chunk_open(input int chunk, input logic [39:0] src, input longint src_len,
                                     input logic [39:0] dst, input longint burst_limit,
                                     input longint strobe_limit, input bit exact_strobe);
    chunk_active[chunk] = 1;
    chunk_src[chunk] = src;
    chunk_src_len[chunk] = src_len;
    chunk_dst[chunk] = dst;
    chunk_burst_limit[chunk] = burst_limit;
    chunk_strobe_limit[chunk] = strobe_limit;
    chunk_exact_strobe[chunk] = exact_strobe;
    for (int s = 0; s < 7; s++) begin
      chunk_stream_low[chunk][s] = 0;
      chunk_stream_high[chunk][s] = 0;
    end
    chunk_slices[chunk] = 0;
    chunk_ar_outstanding[chunk] = 0;
    chunk_ar_count[chunk] = 0;
    chunk_aw_pending[chunk] = 0;
    chunk_aw_count[chunk] = 0;
    chunk_b_bytes[chunk] = 0;
    chunk_b_errors[chunk] = 0;
    chunk_w_first_cycle[chunk] = -1;
    chunk_w_last_cycle[chunk] = -1;
    chunk_w_bytes[chunk] = 0;
    chunk_w_first_bytes[chunk] = 0;
    chunk_final_aw[chunk] = 0;
    chunk_late_ar[chunk] = 0;
    for (int s = 0; s < 7; s++) begin
      chunk_stream_reach[chunk][s] = 0;
    end
  endfunction

  // a stream's byte range, relative to the chunk's source
  function automatic void chunk_stream(input int chunk, input int stream, input longint low,
                                       input longint high);
    chunk_stream_low[chunk][stream] = low;
    chunk_stream_high[chunk][stream] = high;
  endfunction

  // faults die with their chunk, so a later chunk in the same memory never meets them
  function automatic void chunk_close(input int chunk);
    chunk_active[chunk] = 0;
    for (int i = faults.size() - 1; i >= 0; i--) begin
      if (faults[i].chunk == chunk) begin
        faults.delete(i);
      end
    end
  endfunction

  function automatic void add_fault(input int chunk, input bit write, input logic [39:0] low,
                                    input logic [39:0] high, input logic [1:0] resp, input int beat,
                                    input int count, input int fault_latency);
    fault_t fault;
    fault.chunk = chunk;
    fault.write = write;
    fault.low = low;
    fault.high = high;
    fault.resp = resp;
    fault.beat = beat;
    fault.count = count;
    fault.latency = fault_latency;
    faults.push_back(fault);
  endfunction

  function automatic void clear_faults();
    faults.delete();
  endfunction

  function automatic int find_fault(input bit write, input logic [39:0] addr);
    for (int i = 0; i < faults.size(); i++) begin
      if (faults[i].write == write && addr >= faults[i].low && addr < faults[i].high && faults[i].count != 0) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int outstanding();
    int total;
    total = write_queue.size();
    for (int i = 0; i < 32; i++) begin
      total += read_queue[i].size();
    end
    for (int i = 0; i < 4; i++) begin
      total += response_queue[i].size();
    end
    return total;
  endfunction

  // true while a write burst has some but not all of its beats
  function automatic bit write_midburst();
    return write_queue.size() != 0 && write_queue[0].beat > 0;
  endfunction

  function automatic bit percent(input int value);
    return $urandom_range(99, 0) < value;
  endfunction

  function automatic longint latency(input int low, input int high);
    if (high <= low) begin
      return longint'(low);
    end
    return longint'($urandom_range(high, low));
  endfunction

  // read address
  function automatic void take_read(input logic [4:0] id, input logic [39:0] addr, input logic [7:0] length,
                                    input logic [2:0] size, input logic [1:0] burst, input logic lock,
                                    input logic [3:0] cache, input logic [2:0] prot, input logic [3:0] qos);
    read_burst_t entry;
    int chunk;
    int stream;
    int fault;
    longint offset;

    if (size != 3'd5 || burst != 2'b01 || length != 8'd1) begin
      fail($sformatf("AR id %0d addr %h: size %0d burst %0d len %0d, want 5, INCR, 1", id, addr, size, burst,
                     length));
    end
    if (addr[5:0] != 6'd0) begin
      fail($sformatf("AR id %0d addr %h not 64-byte aligned", id, addr));
    end
    if ({28'd0, addr[11:0]} + 32 * (int'(length) + 1) > 4096) begin
      fail($sformatf("AR id %0d addr %h len %0d crosses 4 KB", id, addr, length));
    end
    if (lock != 1'b0 || cache != 4'b0011 || prot != 3'd0 || qos != 4'd0) begin
      fail($sformatf("AR id %0d addr %h: lock %0d cache %b prot %0d qos %0d", id, addr, lock, cache, prot, qos));
    end
    stream = int'(id[2:0]);
    if (stream > 6) begin
      fail($sformatf("AR id %0d names stream %0d", id, stream));
    end

    chunk = -1;
    for (int c = 0; c < CHUNKS; c++) begin
      if (chunk_active[c] && stream <= 6) begin
        offset = longint'({24'd0, addr}) - longint'({24'd0, chunk_src[c]});
        if (offset + 64 > chunk_stream_low[c][stream] && offset < chunk_stream_high[c][stream]) begin
          chunk = c;
          break;
        end
      end
    end
    if (chunk < 0) begin
      fail($sformatf("AR id %0d addr %h is outside every running chunk's blocks of stream %0d", id, addr,
                     stream));
    end else begin
      chunk_slices[chunk] |= 1 << id[4:3];
      chunk_ar_outstanding[chunk]++;
      chunk_ar_count[chunk]++;
      if (chunk_final_aw[chunk]) begin
        chunk_late_ar[chunk]++;
      end
      offset = longint'({24'd0, addr}) - longint'({24'd0, chunk_src[chunk]}) + 64;
      if (offset > chunk_stream_reach[chunk][stream]) begin
        chunk_stream_reach[chunk][stream] = offset;
      end
    end

    entry.id = id;
    entry.addr = addr;
    entry.beat = 0;
    entry.ready_cycle = cycle + latency(r_latency_min, r_latency_max);
    entry.resp[0] = RESP_OKAY;
    entry.resp[1] = RESP_OKAY;
    entry.chunk = chunk;
    fault = find_fault(0, addr);
    if (fault >= 0) begin
      if (faults[fault].beat != 1) begin
        entry.resp[0] = faults[fault].resp;
      end
      if (faults[fault].beat != 0) begin
        entry.resp[1] = faults[fault].resp;
      end
      if (faults[fault].latency >= 0) begin
        entry.ready_cycle = cycle + longint'(faults[fault].latency);
      end
      if (faults[fault].count > 0) begin
        faults[fault].count--;
      end
    end
    read_queue[id].push_back(entry);
  endfunction

  // write address
  function automatic void take_write(input logic [1:0] id, input logic [39:0] addr, input logic [7:0] length,
                                     input logic [2:0] size, input logic [1:0] burst, input logic lock,
                                     input logic [3:0] cache, input logic [2:0] prot, input logic [3:0] qos);
    write_burst_t entry;
    int chunk;
    int fault;
    longint offset;
    longint span;

    span = 32 * (longint'(length) + 1);
    if (size != 3'd5 || burst != 2'b01 || length > 8'd15) begin
      fail($sformatf("AW id %0d addr %h: size %0d burst %0d len %0d, want 5, INCR, at most 15", id, addr, size,
                     burst, length));
    end
    if (addr[4:0] != 5'd0) begin
      fail($sformatf("AW id %0d addr %h not 32-byte aligned", id, addr));
    end
    if (longint'(addr[11:0]) + span > 4096) begin
      fail($sformatf("AW id %0d addr %h len %0d crosses 4 KB", id, addr, length));
    end
    if (lock != 1'b0 || cache != 4'b0011 || prot != 3'd0 || qos != 4'd0) begin
      fail($sformatf("AW id %0d addr %h: lock %0d cache %b prot %0d qos %0d", id, addr, lock, cache, prot, qos));
    end

    chunk = -1;
    for (int c = 0; c < CHUNKS; c++) begin
      if (chunk_active[c]) begin
        offset = longint'({24'd0, addr}) - longint'({24'd0, chunk_dst[c]});
        if (offset >= 0 && offset < chunk_burst_limit[c]) begin
          chunk = c;
          break;
        end
      end
    end
    if (chunk < 0) begin
      fail($sformatf("AW id %0d addr %h is outside every running chunk's destination", id, addr));
    end else begin
      offset = longint'({24'd0, addr}) - longint'({24'd0, chunk_dst[chunk]});
      if (offset + span > ((chunk_burst_limit[chunk] + 31) / 32) * 32) begin
        fail($sformatf("AW id %0d addr %h len %0d runs past the destination's %0d bytes", id, addr, length,
                       chunk_burst_limit[chunk]));
      end
      chunk_slices[chunk] |= 1 << id;
      chunk_aw_pending[chunk]++;
      chunk_aw_count[chunk]++;
      // the burst with the last byte of a good chunk goes out only after the slice's done
      if (chunk_exact_strobe[chunk] && offset + span >= chunk_burst_limit[chunk]) begin
        chunk_final_aw[chunk] = 1;
      end
    end

    if (aw_since_reset == 0) begin
      aw_first_id = id;
    end
    aw_since_reset++;

    entry.id = id;
    entry.addr = addr;
    entry.length = int'(length);
    entry.beat = 0;
    entry.resp = RESP_OKAY;
    entry.chunk = chunk;
    entry.strobe_bytes = 0;
    fault = find_fault(1, addr);
    if (fault >= 0) begin
      entry.resp = faults[fault].resp;
      if (faults[fault].count > 0) begin
        faults[fault].count--;
      end
    end
    write_queue.push_back(entry);
  endfunction

  // write data
  function automatic void take_data(input logic [255:0] data, input logic [31:0] strobe, input logic last);
    response_t response;
    logic [39:0] addr;
    logic [31:0] want;
    longint offset;
    int chunk;
    int count;

    if (write_queue.size() == 0) begin
      fail("W beat before its AW handshake");
      return;
    end
    addr = write_queue[0].addr + 40'(32 * write_queue[0].beat);
    chunk = write_queue[0].chunk;
    count = 0;
    for (int i = 0; i < 32; i++) begin
      if (strobe[i]) begin
        count++;
      end
    end

    if (chunk >= 0) begin
      offset = longint'({24'd0, addr}) - longint'({24'd0, chunk_dst[chunk]});
      for (int i = 0; i < 32; i++) begin
        if (strobe[i] && (offset + i >= chunk_strobe_limit[chunk])) begin
          fail($sformatf("W beat at %h enables byte %0d past the destination's %0d bytes", addr, offset + i,
                         chunk_strobe_limit[chunk]));
          break;
        end
      end
      if (chunk_exact_strobe[chunk]) begin
        for (int i = 0; i < 32; i++) begin
          want[i] = (offset + i < chunk_strobe_limit[chunk]);
        end
        if (strobe != want) begin
          fail($sformatf("W beat at %h has WSTRB %h, want %h", addr, strobe, want));
        end
      end
      if (chunk_w_first_cycle[chunk] < 0) begin
        chunk_w_first_cycle[chunk] = cycle;
        chunk_w_first_bytes[chunk] = count;
      end
      chunk_w_last_cycle[chunk] = cycle;
      chunk_w_bytes[chunk] += count;
    end

    if (write_queue[0].resp == RESP_OKAY) begin
      for (int i = 0; i < 32; i++) begin
        if (strobe[i]) begin
          write_byte(addr + 40'(i), data[8*i +: 8]);
        end
      end
    end
    write_queue[0].strobe_bytes += count;

    if (last != (write_queue[0].beat == write_queue[0].length)) begin
      fail($sformatf("W beat %0d of AW at %h len %0d has WLAST %0d", write_queue[0].beat, write_queue[0].addr,
                     write_queue[0].length, last));
    end
    if (write_queue[0].beat == write_queue[0].length) begin
      response.resp = write_queue[0].resp;
      response.ready_cycle = cycle + latency(b_latency_min, b_latency_max);
      response.chunk = chunk;
      response.strobe_bytes = write_queue[0].strobe_bytes;
      response_queue[write_queue[0].id].push_back(response);
      void'(write_queue.pop_front());
    end else begin
      write_queue[0].beat++;
    end
  endfunction

  function automatic void drop_all();
    for (int i = 0; i < 32; i++) begin
      read_queue[i].delete();
    end
    write_queue.delete();
    for (int i = 0; i < 4; i++) begin
      response_queue[i].delete();
    end
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_ar_outstanding[c] = 0;
      chunk_aw_pending[c] = 0;
    end
    r_current = -1;
  endfunction

  always @(posedge clk) begin
    bit ar_take;
    bit r_take;
    bit aw_take;
    bit w_take;
    bit b_take;
    int candidates [$];
    int pick;
    read_burst_t head;
    logic [39:0] beat_addr;
    logic [255:0] data;

    cycle <= cycle + 1;

    if (!rst_n) begin
      drop_all();
      for (int i = 0; i < 4; i++) begin
        r_sent[i] = 0;
        r_fault_beat[i] = -1;
      end
      aw_since_reset = 0;
      arready_q <= 0;
      rvalid_q <= 0;
      awready_q <= 0;
      wready_q <= 0;
      bvalid_q <= 0;
      ar_wait <= 0;
      aw_wait <= 0;
      w_wait <= 0;
    end else begin
      ar_take = arvalid && arready;
      r_take = rvalid && rready;
      aw_take = awvalid && awready;
      w_take = wvalid && wready;
      b_take = bvalid && bready;

      // valid must hold with a stable payload until ready
      if (ar_wait && (!arvalid || {arid, araddr, arlen[2:0]} != ar_held)) begin
        fail("ARVALID dropped or AR payload changed before ARREADY");
      end
      if (aw_wait && (!awvalid || {awid, awaddr, awlen[0]} != aw_held)) begin
        fail("AWVALID dropped or AW payload changed before AWREADY");
      end
      if (w_wait && (!wvalid || {wdata, wstrb, wlast} != w_held)) begin
        fail("WVALID dropped or W payload changed before WREADY");
      end
      ar_wait <= arvalid && !arready;
      ar_held <= {arid, araddr, arlen[2:0]};
      aw_wait <= awvalid && !awready;
      aw_held <= {awid, awaddr, awlen[0]};
      w_wait <= wvalid && !wready;
      w_held <= {wdata, wstrb, wlast};

      if (trace != 0) begin
        if (ar_take) $display("trace %0t AR id %h addr %h", $realtime, arid, araddr);
        if (r_take) $display("trace %0t R id %h resp %0d last %0d data %h", $realtime, rid, rresp, rlast, rdata);
        if (aw_take) $display("trace %0t AW id %h addr %h len %0d", $realtime, awid, awaddr, awlen);
        if (w_take) $display("trace %0t W strb %h last %0d data %h", $realtime, wstrb, wlast, wdata);
        if (b_take) $display("trace %0t B id %h resp %0d", $realtime, bid, bresp);
      end
      if (ar_take) begin
        take_read(arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos);
      end
      if (aw_take) begin
        take_write(awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos);
      end
      if (w_take) begin
        take_data(wdata, wstrb, wlast);
      end

      // read data
      if (r_take) begin
        head = read_queue[rid_q][0];
        if (head.beat == 1) begin
          if (head.chunk >= 0 && chunk_ar_outstanding[head.chunk] > 0) begin
            chunk_ar_outstanding[head.chunk]--;
          end
          void'(read_queue[rid_q].pop_front());
          r_current = -1;
        end else begin
          read_queue[rid_q][0].beat = 1;
          r_current = int'(rid_q);
        end
      end
      if (!rvalid_q || r_take) begin
        candidates.delete();
        if (!r_interleave && r_current >= 0) begin
          candidates.push_back(r_current);
        end else begin
          for (int i = 0; i < 32; i++) begin
            if (read_queue[i].size() != 0 && read_queue[i][0].ready_cycle <= cycle && !r_hold_slices[i / 8]
                && (r_slot_parity[i / 8] < 0 || r_slot_parity[i / 8] == int'(cycle % 2))) begin
              candidates.push_back(i);
            end
          end
        end
        if (candidates.size() != 0 && !percent(r_gap_pct)) begin
          pick = r_ordered ? candidates[0] : candidates[$urandom_range(candidates.size() - 1, 0)];
          head = read_queue[pick][0];
          beat_addr = head.addr + 40'(32 * head.beat);
          for (int i = 0; i < 32; i++) begin
            data[8*i +: 8] = read_byte(beat_addr + 40'(i));
          end
          if (r_sent[pick / 8] == r_fault_beat[pick / 8]) begin
            head.resp[head.beat] = RESP_SLVERR;
            r_fault_beat[pick / 8] = -1;
          end
          r_sent[pick / 8]++;
          if (head.resp[head.beat] != RESP_OKAY) begin
            data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          end
          rvalid_q <= 1;
          rid_q <= head.id;
          rdata_q <= data;
          rresp_q <= head.resp[head.beat];
          rlast_q <= (head.beat == 1);
        end else begin
          rvalid_q <= 0;
        end
      end

      // write response
      if (b_take) begin
        if (response_queue[bid_q][0].chunk >= 0) begin
          if (chunk_aw_pending[response_queue[bid_q][0].chunk] > 0) begin
            chunk_aw_pending[response_queue[bid_q][0].chunk]--;
          end
          chunk_b_bytes[response_queue[bid_q][0].chunk] += response_queue[bid_q][0].strobe_bytes;
          if (response_queue[bid_q][0].resp != RESP_OKAY) begin
            chunk_b_errors[response_queue[bid_q][0].chunk]++;
          end
        end
        void'(response_queue[bid_q].pop_front());
      end
      if (!bvalid_q || b_take) begin
        candidates.delete();
        if (!b_hold) begin
          for (int i = 0; i < 4; i++) begin
            if (response_queue[i].size() != 0 && response_queue[i][0].ready_cycle <= cycle) begin
              candidates.push_back(i);
            end
          end
        end
        if (candidates.size() != 0) begin
          pick = candidates[$urandom_range(candidates.size() - 1, 0)];
          bvalid_q <= 1;
          bid_q <= 2'(pick);
          bresp_q <= response_queue[pick][0].resp;
        end else begin
          bvalid_q <= 0;
        end
      end

      arready_q <= !ar_hold && percent(ar_ready_pct);
      awready_q <= !aw_hold && percent(aw_ready_pct);
      wready_q <= percent(w_ready_pct);
    end
  end

endmodule
