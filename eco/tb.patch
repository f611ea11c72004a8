diff -ruN a/tb/lzd_tb.sv b/tb/lzd_tb.sv
--- a/tb/lzd_tb.sv
+++ b/tb/lzd_tb.sv
@@ -322,6 +322,7 @@
   // register access
   bit transfer_done;
   bit irq_enable = 0;
+  bit error_irq_enable = 0;
   bit irq_idle = 0;
   realtime irq_enable_time = 0;
   realtime last_pop_time = 0;
@@ -336,11 +337,12 @@
       irq_enable = data[0];
       irq_enable_time = $realtime;
       irq_idle = 0;
-      if (!data[0]) begin
-        irq_monitor.expect_level(0, $realtime + 4.0 * core_period + 0.01);
+      if (!data[0] && !data[1]) begin
+        irq_monitor.expect_level(0, $realtime + (error_irq_enable ? cfg_period : 0.0) + 4.0 * core_period + 0.01);
       end else begin
         irq_monitor.forget();
       end
+      error_irq_enable = data[1];
     end
   endtask
 
@@ -359,7 +361,8 @@
   // irq against what the queue is known to hold
   function automatic void irq_after_read(input int count);
     realtime start;
-    if (!irq_enable) begin
+    // the model leaves irq alone while the error term may hold
+    if (!irq_enable || error_irq_enable) begin
       return;
     end
     start = irq_enable_time + 4.0 * core_period + 0.01;
@@ -550,6 +553,7 @@
       cfg_rst_n = 0;
       scoreboard.cfg_reset();
       irq_enable = 0;
+      error_irq_enable = 0;
     end
     if (kind == RESET_CFG) begin
       irq_idle = 0;
@@ -564,6 +568,9 @@
     off_edge();
     if (kind != RESET_CFG) begin
       core_rst_n = 1;
+      if (error_irq_enable) begin
+        irq_monitor.forget();
+      end
     end
     if (kind != RESET_CORE) begin
       cfg_rst_n = 1;
@@ -874,19 +881,58 @@
       "directed_r1_short_tokens": test_directed("short_tokens");
       "directed_r2_match_only": test_directed("match_only");
       "r3_boundaries": test_boundaries();
-      "errors": test_errors();
+      "errors": begin
+        test_errors();
+        irq_next_test();
+        test_irq_push_dropped();
+      end
       "r8_latency": test_latency();
       "long_streams": test_long_streams();
-      "reset_cfg": test_reset_cfg();
-      "reset_core": test_reset_core();
-      "reset_min": test_reset_min();
+      "reset_cfg": begin
+        test_reset_cfg();
+        irq_next_test();
+        test_irq_reset_cfg();
+      end
+      "reset_core": begin
+        test_reset_core();
+        irq_next_test();
+        test_irq_reset_core();
+        irq_next_test();
+        test_irq_clear_sweep();
+      end
+      "reset_min": begin
+        test_reset_min();
+        irq_next_test();
+        test_irq_reset_both();
+      end
       "reset_at_done": test_reset_at_done();
-      "completion_order": test_completion_order();
+      "completion_order": begin
+        test_completion_order();
+        irq_next_test();
+        test_irq_ctrl();
+        irq_next_test();
+        test_irq_terms();
+        irq_next_test();
+        test_irq_enables();
+        irq_next_test();
+        test_irq_clear();
+      end
       "stored_and_small": test_stored_and_small();
       "random": test_random();
+      "irq_ctrl": test_irq_ctrl();
+      "irq_terms": test_irq_terms();
+      "irq_enables": test_irq_enables();
+      "irq_clear": test_irq_clear();
+      "irq_clear_sweep": test_irq_clear_sweep();
+      "irq_push_dropped": test_irq_push_dropped();
+      "irq_reset_core": test_irq_reset_core();
+      "irq_reset_cfg": test_irq_reset_cfg();
+      "irq_reset_both": test_irq_reset_both();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     verdict();
   end
 
+  `include "lzd_tb_irq_tests.svh"
+
 endmodule
diff -ruN a/tb/lzd_tb_irq_tests.svh b/tb/lzd_tb_irq_tests.svh
--- a/tb/lzd_tb_irq_tests.svh
+++ b/tb/lzd_tb_irq_tests.svh
@@ -0,0 +1,892 @@
+  // irq edges, and a level that irq must hold over core_clk cycles
+  realtime irq_change_time = 0;
+  realtime irq_rise_time = 0;
+  int irq_rises = 0;
+  bit irq_hold_on = 0;
+  bit irq_hold_level = 0;
+  bit irq_hold_reported = 0;
+  string irq_hold_what = "";
+  int held_chunks [$];
+
+  always @(irq) begin
+    irq_change_time = $realtime;
+    if (irq === 1'b1) begin
+      irq_rise_time = $realtime;
+      irq_rises++;
+    end
+  end
+
+  // judged at each core_clk edge before irq updates, so a check covers the cycle that the edge ends
+  always @(posedge core_clk) begin
+    if (irq_hold_on && irq !== irq_hold_level && !irq_hold_reported) begin
+      fail($sformatf("irq is %b, want %0d while %s", irq, irq_hold_level, irq_hold_what));
+      irq_hold_reported = 1;
+    end
+  end
+
+  function automatic void irq_hold(input bit level, input string what);
+    irq_hold_on = 1;
+    irq_hold_level = level;
+    irq_hold_reported = 0;
+    irq_hold_what = what;
+  endfunction
+
+  function automatic void irq_free();
+    irq_hold_on = 0;
+  endfunction
+
+  // Bounds of the specification, counted from the cfg_clk edge at which a register takes its new value. The
+  // clocks run on a 1 ps grid, so each bound gets 20 ps of slack.
+  function automatic realtime enable_bound();
+    return 4.0 * core_period + 0.02;
+  endfunction
+
+  function automatic realtime error_bound();
+    return cfg_period + 4.0 * core_period + 0.02;
+  endfunction
+
+  // irq changes to the level after the event at since, not before since + earliest and not after since + bound
+  task automatic irq_expect(input bit level, input realtime since, input realtime earliest, input realtime bound,
+                            input string what);
+    realtime limit;
+    limit = since + bound;
+    irq_free();
+    if (irq === level && irq_change_time <= since) begin
+      fail($sformatf("irq is already %0d before %s", level, what));
+    end
+    while (irq !== level && $realtime < limit) begin
+      @(posedge core_clk);
+      #0.001;
+    end
+    if (irq !== level) begin
+      fail($sformatf("irq is %b %0.3f ns after %s, want %0d within %0.3f ns", irq, $realtime - since, what, level,
+                     bound));
+    end else if (irq_change_time > limit) begin
+      fail($sformatf("irq went to %0d %0.3f ns after %s, bound %0.3f ns", level, irq_change_time - since, what,
+                     bound));
+    end else if (irq_change_time < since + earliest) begin
+      fail($sformatf("irq went to %0d %0.3f ns after %s, earlier than %0.3f ns", level, irq_change_time - since,
+                     what, earliest));
+    end else begin
+      $display("note: %s: irq %0d after %0.3f ns, bound %0.3f ns", what, level, irq_change_time - since, bound);
+    end
+    irq_hold(level, what);
+  endtask
+
+  // an enable set at first and cleared at last while its term holds gives exactly one pulse
+  task automatic irq_pulse(input int rises, input realtime first, input realtime last, input realtime earliest,
+                           input realtime bound, input string what);
+    #(last + bound - $realtime);
+    if (irq_rises != rises + 1) begin
+      fail($sformatf("irq rose %0d times after %s, want one pulse", irq_rises - rises, what));
+    end else if (irq !== 0) begin
+      fail($sformatf("irq is %b %0.3f ns after the clear of %s", irq, $realtime - last, what));
+    end else if (irq_rise_time < first + earliest || irq_rise_time > first + bound) begin
+      fail($sformatf("irq rose %0.3f ns after the set of %s, want %0.3f to %0.3f ns", irq_rise_time - first, what,
+                     earliest, bound));
+    end else begin
+      $display("note: %s: irq high from %0.3f ns after the set to %0.3f ns after the clear", what,
+               irq_rise_time - first, irq_change_time - last);
+    end
+    irq_hold(0, what);
+  endtask
+
+  // register operations left running in the access process while the test goes on
+  function automatic void op_start(input int code, input logic [15:0] address, input logic [31:0] data);
+    if (op_busy) begin
+      fail("register access started twice");
+    end
+    op_addr = address;
+    op_data = data;
+    op = code;
+    op_busy = 1;
+  endfunction
+
+  task automatic op_wait();
+    wait (!op_busy);
+  endtask
+
+  // a core reset that pulls irq low from the first core_clk edge
+  task automatic core_reset_start();
+    irq_free();
+    reset_assert(RESET_CORE);
+    @(posedge core_clk);
+    #0.001;
+    if (irq !== 0) begin
+      fail($sformatf("irq is %b after the first core_clk edge of a core reset", irq));
+    end
+    irq_hold(0, "the core domain is in reset");
+  endtask
+
+  // The core domain leaves reset at the second core_clk edge after core_rst_n rises, through its two-stage
+  // synchronizer, so irq may rise at the third edge and no earlier.
+  task automatic core_reset_end(input bit want, input string what);
+    reset_release(RESET_CORE);
+    @(posedge core_clk);
+    @(posedge core_clk);
+    #0.001;
+    if (irq !== 0) begin
+      fail($sformatf("irq is %b before the core domain leaves reset (%s)", irq, what));
+    end
+    @(posedge core_clk);
+    irq_free();
+    #0.001;
+    if (irq !== want) begin
+      fail($sformatf("irq is %b in the first core_clk cycle after the core domain leaves reset, want %0d (%s)", irq,
+                     want, what));
+    end
+    irq_hold(want, what);
+  endtask
+
+  // a core reset of at least 40 ns that leaves the named sticky bits set; PUSH_DROPPED comes from a PUSH inside it
+  task automatic core_reset_sticky(input bit push_dropped, input bit core_reset);
+    logic [31:0] status;
+    int chunk;
+    core_reset_start();
+    cfg_cycles(4);
+    read_status(status);
+    if (status[11] || !status[8]) begin
+      fail($sformatf("STATUS %h in a core reset, want CORE_READY 0 and CORE_RESET 1", status));
+    end
+    if (!core_reset) begin
+      reg_write(REG_STATUS, 32'h0000_0100);
+    end
+    if (push_dropped) begin
+      load_stored(256, 64, random_place(), random_dst(), 256, 0, chunk);
+      expect_drop = 1;
+      push(chunk);
+      scoreboard.dropped(chunk);
+    end
+    read_status(status);
+    if (status[11] || status[9:8] != {push_dropped, core_reset}) begin
+      fail($sformatf("STATUS %h in a core reset, want CORE_READY 0, PUSH_DROPPED %0d, CORE_RESET %0d", status,
+                     push_dropped, core_reset));
+    end
+    if ($realtime - reset_time < 40.0) begin
+      #(40.0 - ($realtime - reset_time));
+    end
+    core_reset_end(error_irq_enable && (push_dropped || core_reset), "sticky bits set in a core reset");
+    settle(5000);
+    read_status(status);
+    if (status[9:8] != {push_dropped, core_reset}) begin
+      fail($sformatf("STATUS %h after a core reset, want PUSH_DROPPED %0d, CORE_RESET %0d", status, push_dropped,
+                     core_reset));
+    end
+  endtask
+
+  // four slices stalled on held R beats and eight commands queued behind them
+  task automatic fill_command_queue();
+    logic [31:0] status;
+    realtime start;
+    memory.r_hold_slices = 4'hF;
+    held_chunks.delete();
+    start = $realtime;
+    forever begin
+      read_status(status);
+      if (status[3:0] == 0 || held_chunks.size() == 16 || $realtime - start > 20_000) begin
+        break;
+      end
+      load_stored(256, 64, random_place(), random_dst(), 256, 0, new_chunk);
+      push(new_chunk);
+      held_chunks.push_back(new_chunk);
+      cfg_cycles(20);
+    end
+    if (status[3:0] != 0 || held_chunks.size() < 12 || held_chunks.size() > 13) begin
+      fail($sformatf("STATUS %h after %0d pushes, want a full command queue after 12", status,
+                     held_chunks.size()));
+    end
+  endtask
+
+  task automatic push_into_full_queue();
+    int chunk;
+    load_stored(100, 64, random_place(), random_dst(), 100, 0, chunk);
+    expect_drop = 1;
+    push(chunk);
+    scoreboard.dropped(chunk);
+  endtask
+
+  task automatic wait_completions(input int count, input realtime limit);
+    logic [31:0] status;
+    realtime start;
+    start = $realtime;
+    forever begin
+      read_status(status);
+      if (int'(status[7:4]) >= count) begin
+        break;
+      end
+      if ($realtime - start > limit) begin
+        fail($sformatf("STATUS %h: fewer than %0d completions after %0t", status, count, limit));
+        break;
+      end
+      cfg_cycles(4);
+    end
+  endtask
+
+  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
+    logic [31:0] status;
+    read_status(status);
+    if ((status & mask) != value) begin
+      fail($sformatf("STATUS %h %s, want %h under mask %h", status, what, value, mask));
+    end
+  endtask
+
+  // The sign-off bench has twelve runs at most, so the interrupt tests run after the
+  // existing tests of the same runs, each from both resets asserted, which its power_on
+  // releases.
+  task automatic irq_next_test();
+    reset_assert(RESET_BOTH);
+  endtask
+
+  // CTRL reads {30'd0, ERR_IRQ_EN, IRQ_EN} from every value to every value
+  task automatic test_irq_ctrl();
+    logic [31:0] value;
+    memory_plain();
+    power_on(40);
+    expect_read(REG_CTRL, 32'hFFFF_FFFF, 0);
+    irq_hold(0, "no term holds");
+
+    for (int from = 0; from < 4; from++) begin
+      for (int to = 0; to < 4; to++) begin
+        value = $urandom;
+        value[1:0] = 2'(from);
+        reg_write(REG_CTRL, value);
+        expect_read(REG_CTRL, 32'hFFFF_FFFF, {30'd0, 2'(from)});
+        value = (to == from) ? 32'(to) : $urandom;
+        value[1:0] = 2'(to);
+        reg_write(REG_CTRL, value);
+        expect_read(REG_CTRL, 32'hFFFF_FFFF, {30'd0, 2'(to)});
+      end
+    end
+
+    // byte offsets and aliases of CTRL, STATUS clears and PUSH leave it alone
+    reg_write(REG_CTRL, 32'h0000_0002);
+    reg_write(16'h0009, 32'hFFFF_FFFF);
+    reg_write(16'h000A, 32'hFFFF_FFFF);
+    reg_write(16'h1008, 32'hFFFF_FFFF);
+    reg_write(16'h8008, 32'hFFFF_FFFF);
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+    expect_read(REG_CTRL, 32'hFFFF_FFFF, 2);
+    expect_read(16'h0009, 32'hFFFF_FFFF, 0);
+    expect_read(16'h1008, 32'hFFFF_FFFF, 0);
+    reg_write(REG_CTRL, 32'hFFFF_FFFD);
+    reg_write(16'h0009, 32'h0000_0000);
+    reg_write(16'h4008, 32'h0000_0000);
+    expect_read(REG_CTRL, 32'hFFFF_FFFF, 1);
+    expect_status(32'h0000_0300, 0, "after CTRL writes");
+    reg_write(REG_CTRL, 0);
+    expect_read(REG_CTRL, 32'hFFFF_FFFF, 0);
+    irq_free();
+    finish_checks();
+  endtask
+
+  // each term alone, then both, each ending while the other holds
+  task automatic test_irq_terms();
+    int first;
+    bit got;
+    logic [31:0] status;
+
+    memory_plain();
+    power_on(40);
+    irq_hold(0, "both enables are 0");
+
+    // one completion stays queued, and every further PUSH is dropped
+    load_stored(300, 64, random_place(), random_dst(), 300, 0, first);
+    push(first);
+    wait_completions(1, 20_000);
+    fill_command_queue();
+    expect_drop = 1;
+    cfg_cycles(8);
+
+    // completion term alone
+    reg_write(REG_CTRL, 1);
+    irq_expect(1, regs.last_ack_time, 0.0, enable_bound(), "IRQ_EN set with a completion queued");
+    cfg_cycles(8);
+    reg_write(REG_CTRL, 0);
+    irq_expect(0, regs.last_ack_time, 0.0, enable_bound(), "IRQ_EN cleared with a completion queued");
+    cfg_cycles(8);
+
+    // error term from PUSH_DROPPED alone, beside a completion that IRQ_EN 0 masks
+    reg_write(REG_CTRL, 2);
+    irq_hold(0, "ERR_IRQ_EN is set with no sticky bit");
+    cfg_cycles(8);
+    push_into_full_queue();
+    irq_expect(1, regs.last_ack_time, cfg_period, error_bound(), "PUSH dropped with ERR_IRQ_EN set");
+    expect_status(32'h0000_030F, 32'h0000_0200, "after a PUSH into the full queue");
+    cfg_cycles(8);
+    reg_write(REG_STATUS, 32'h0000_0200);
+    irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "W1C of PUSH_DROPPED, IRQ_EN 0");
+    cfg_cycles(8);
+
+    // both terms, the completion term ends first
+    push_into_full_queue();
+    irq_expect(1, regs.last_ack_time, cfg_period, error_bound(), "PUSH dropped again");
+    reg_write(REG_CTRL, 3);
+    irq_hold(1, "both terms hold");
+    cfg_cycles(8);
+    reg_write(REG_CTRL, 2);
+    irq_hold(1, "the error term holds after IRQ_EN is cleared");
+    cfg_cycles(16);
+
+    // both terms, the error term ends first
+    reg_write(REG_CTRL, 3);
+    irq_hold(1, "both terms hold");
+    cfg_cycles(8);
+    reg_write(REG_STATUS, 32'h0000_0200);
+    irq_hold(1, "the completion term holds after the W1C of PUSH_DROPPED");
+    cfg_cycles(16);
+    expect_status(32'h0000_03F0, 32'h0000_0010, "after the W1C of PUSH_DROPPED with a completion queued");
+
+    // both terms, COMP_POP ends the completion term first
+    push_into_full_queue();
+    irq_hold(1, "both terms hold");
+    cfg_cycles(8);
+    pop(got);
+    if (!got) begin
+      fail("no completion to pop");
+    end
+    irq_hold(1, "the error term holds after the last COMP_POP");
+    cfg_cycles(16);
+    reg_write(REG_STATUS, 32'h0000_0200);
+    irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "W1C of PUSH_DROPPED, the last term");
+    cfg_cycles(8);
+
+    // error term from CORE_RESET alone; the reset cancels the stalled and queued chunks
+    reg_write(REG_CTRL, 0);
+    memory.r_hold_slices = 0;
+    core_reset_sticky(0, 1);
+    cfg_cycles(8);
+    reg_write(REG_CTRL, 2);
+    irq_expect(1, regs.last_ack_time, cfg_period, error_bound(), "ERR_IRQ_EN set with CORE_RESET set");
+    cfg_cycles(8);
+    reg_write(REG_STATUS, 32'h0000_0100);
+    irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "W1C of CORE_RESET");
+    cfg_cycles(8);
+
+    // both sticky bits, each cleared first once
+    core_reset_sticky(1, 1);
+    cfg_cycles(8);
+    reg_write(REG_STATUS, 32'h0000_0100);
+    irq_hold(1, "PUSH_DROPPED holds after the W1C of CORE_RESET");
+    cfg_cycles(16);
+    reg_write(REG_STATUS, 32'h0000_0200);
+    irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "W1C of PUSH_DROPPED after CORE_RESET");
+    core_reset_sticky(1, 1);
+    cfg_cycles(8);
+    reg_write(REG_STATUS, 32'h0000_0200);
+    irq_hold(1, "CORE_RESET holds after the W1C of PUSH_DROPPED");
+    cfg_cycles(16);
+    reg_write(REG_STATUS, 32'h0000_0100);
+    irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "W1C of CORE_RESET after PUSH_DROPPED");
+
+    // CORE_RESET and a completion
+    core_reset_sticky(0, 1);
+    reg_write(REG_CTRL, 3);
+    load_stored(200, 64, random_place(), random_dst(), 200, 0, first);
+    push(first);
+    wait_completions(1, 20_000);
+    cfg_cycles(8);
+    reg_write(REG_CTRL, 2);
+    irq_hold(1, "CORE_RESET holds after IRQ_EN is cleared");
+    cfg_cycles(16);
+    reg_write(REG_CTRL, 3);
+    cfg_cycles(8);
+    reg_write(REG_STATUS, 32'h0000_0100);
+    irq_hold(1, "the completion term holds after the W1C of CORE_RESET");
+    cfg_cycles(16);
+
+    // the specification gives no bound for a pop, so the bench's own allowance of 8 core_clk cycles applies
+    pop(got);
+    irq_expect(0, regs.last_ack_time, 0.0, 8.0 * core_period + 0.02, "COMP_POP of the last completion");
+    reg_write(REG_CTRL, 0);
+    expect_drop = 0;
+    irq_free();
+    finish_checks();
+  endtask
+
+  // each enable set and cleared while its term holds, then set and cleared by two writes in a row
+  task automatic test_irq_enables();
+    int chunk;
+    int rises;
+    realtime first;
+    logic [31:0] status;
+    bit got;
+
+    memory_plain();
+    power_on(40);
+    irq_hold(0, "both enables are 0");
+
+    // PUSH_DROPPED set and a completion queued, both masked
+    core_reset_sticky(1, 0);
+    load_stored(200, 64, random_place(), random_dst(), 200, 0, chunk);
+    push(chunk);
+    wait_completions(1, 20_000);
+    cfg_cycles(8);
+
+    for (int round = 0; round < 2; round++) begin
+      reg_write(REG_CTRL, 1);
+      irq_expect(1, regs.last_ack_time, 0.0, enable_bound(), "IRQ_EN set with a completion queued");
+      cfg_cycles(8);
+      reg_write(REG_CTRL, 0);
+      irq_expect(0, regs.last_ack_time, 0.0, enable_bound(), "IRQ_EN cleared with a completion queued");
+      cfg_cycles(8);
+      reg_write(REG_CTRL, 2);
+      irq_expect(1, regs.last_ack_time, cfg_period, error_bound(),
+                 round == 0 ? "ERR_IRQ_EN set with PUSH_DROPPED set" : "ERR_IRQ_EN set with CORE_RESET set");
+      cfg_cycles(8);
+      reg_write(REG_CTRL, 0);
+      irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "ERR_IRQ_EN cleared with a sticky bit set");
+      cfg_cycles(8);
+
+      // set and cleared again at once: two writes are at least 2 cfg_clk cycles apart
+      if (round == 0) begin
+        rises = irq_rises;
+        irq_free();
+        reg_write(REG_CTRL, 1);
+        first = regs.last_ack_time;
+        reg_write(REG_CTRL, 0);
+        irq_pulse(rises, first, regs.last_ack_time, 0.0, enable_bound(), "IRQ_EN set and cleared in two writes");
+        cfg_cycles(8);
+      end
+      rises = irq_rises;
+      irq_free();
+      reg_write(REG_CTRL, 2);
+      first = regs.last_ack_time;
+      reg_write(REG_CTRL, 0);
+      irq_pulse(rises, first, regs.last_ack_time, cfg_period, error_bound(),
+                "ERR_IRQ_EN set and cleared in two writes");
+      cfg_cycles(8);
+
+      // the second round has CORE_RESET in place of PUSH_DROPPED, and no completion
+      if (round == 0) begin
+        reg_write(REG_STATUS, 32'h0000_0200);
+        pop(got);
+        core_reset_sticky(0, 1);
+        load_stored(200, 64, random_place(), random_dst(), 200, 0, chunk);
+        push(chunk);
+        wait_completions(1, 20_000);
+        cfg_cycles(8);
+      end
+    end
+
+    // enables with no term pending leave irq low
+    pop(got);
+    reg_write(REG_STATUS, 32'h0000_0100);
+    cfg_cycles(8);
+    reg_write(REG_CTRL, 3);
+    irq_hold(0, "both enables are set with no term pending");
+    cfg_cycles(16);
+    reg_write(REG_CTRL, 0);
+    expect_drop = 0;
+    irq_free();
+    finish_checks();
+  endtask
+
+  // W1C of each sticky bit, with irq falling after it
+  task automatic test_irq_clear();
+    logic [31:0] mask;
+    logic [31:0] value;
+
+    memory_plain();
+    power_on(40);
+    reg_write(REG_CTRL, 2);
+    irq_hold(0, "ERR_IRQ_EN is set with no sticky bit");
+    for (int which = 0; which < 3; which++) begin
+      mask = (which == 0) ? 32'h0000_0200 : (which == 1) ? 32'h0000_0100 : 32'h0000_0300;
+      core_reset_sticky(which != 1, which != 0);
+      cfg_cycles(8);
+
+      // writes with 0 in the set bits leave them set
+      reg_write(REG_STATUS, ~mask);
+      reg_write(REG_STATUS, 32'h0000_0000);
+      irq_hold(1, "a STATUS write of 0 to the set sticky bits");
+      cfg_cycles(16);
+      expect_status(32'h0000_0300, mask, "after writes of 0 to the sticky bits");
+
+      value = $urandom;
+      value[9:8] = mask[9:8];
+      reg_write(REG_STATUS, value);
+      irq_expect(0, regs.last_ack_time, 0.0, error_bound(),
+                 (which == 0) ? "W1C of PUSH_DROPPED" : (which == 1) ? "W1C of CORE_RESET" : "W1C of both sticky bits");
+      expect_status(32'h0000_0300, 0, "after the W1C");
+      cfg_cycles(8);
+    end
+    reg_write(REG_CTRL, 0);
+    expect_drop = 0;
+    irq_free();
+    finish_checks();
+  endtask
+
+  // The cfg side sees a core reset three cfg_clk edges after core_rst_n falls (E3): two synchronizer stages and
+  // CORE_RESET's own register. The W1C of CORE_RESET, or a CTRL write that clears ERR_IRQ_EN, lands on E3 - 3
+  // to E3 + 3.
+  task automatic test_irq_clear_sweep();
+    logic [31:0] status;
+    realtime start;
+    realtime landing;
+    bit want_set;
+    bit want_irq;
+
+    memory_plain();
+    power_on(40);
+    for (int variant = 0; variant < 2; variant++) begin
+      for (int step = -3; step <= 3; step++) begin
+        reg_write(REG_CTRL, 2);
+        cfg_cycles(8);
+        expect_status(32'h0000_0B00, 32'h0000_0800, "before a sweep step");
+        irq_hold(0, "no sticky bit before a sweep step");
+        @(posedge cfg_clk);
+        start = $realtime;
+        for (int edge_count = 0; edge_count <= 6; edge_count++) begin
+          if (edge_count == 3 + step) begin
+            op_start(OP_WRITE, (variant == 0) ? REG_STATUS : REG_CTRL, (variant == 0) ? 32'h0000_0100 : 0);
+          end
+          if (edge_count == 2) begin
+            #(cfg_period * (0.3 + 0.4 * real'($urandom_range(1000, 0)) / 1000.0));
+            core_reset_start();
+          end
+          @(posedge cfg_clk);
+        end
+        op_wait();
+        landing = regs.last_ack_time - (start + 5.0 * cfg_period);
+        if (landing > step * cfg_period + 0.01 || landing < step * cfg_period - 0.01) begin
+          fail($sformatf("sweep step %0d: the write landed %0.3f ns from E3", step, landing));
+        end
+        read_status(status);
+        want_set = (variant == 1) || (step <= 0);
+        want_irq = (variant == 0) && (step <= 0);
+        if (status[8] != want_set || status[11]) begin
+          fail($sformatf("sweep %s at step %0d: STATUS %h in the core reset, want CORE_RESET %0d",
+                         (variant == 0) ? "W1C" : "ERR_IRQ_EN clear", step, status, want_set));
+        end
+        #(40.0 - ($realtime - reset_time));
+        core_reset_end(want_irq, $sformatf("sweep step %0d", step));
+        settle(5000);
+        read_status(status);
+        if (status[8] != want_set) begin
+          fail($sformatf("sweep %s at step %0d: STATUS %h after the core reset, want CORE_RESET %0d",
+                         (variant == 0) ? "W1C" : "ERR_IRQ_EN clear", step, status, want_set));
+        end
+        cfg_cycles(16);
+        $display("note: sweep %s at E3 %s %0d: CORE_RESET %0d, irq %b", (variant == 0) ? "W1C" : "ERR_IRQ_EN clear",
+                 (step < 0) ? "-" : "+", (step < 0) ? -step : step, status[8], irq);
+        if (want_irq) begin
+          reg_write(REG_STATUS, 32'h0000_0100);
+          irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "W1C of CORE_RESET after a sweep step");
+        end else begin
+          reg_write(REG_STATUS, 32'h0000_0100);
+        end
+        if (variant == 1) begin
+          reg_write(REG_CTRL, 2);
+          irq_hold(0, "ERR_IRQ_EN set again after CORE_RESET was cleared");
+        end
+        cfg_cycles(8);
+      end
+    end
+    reg_write(REG_CTRL, 0);
+    irq_free();
+    finish_checks();
+  endtask
+
+  // PUSH into a full command queue, PUSH in a core reset, PUSH before the cfg side sees the core ready
+  task automatic test_irq_push_dropped();
+    int staged;
+    logic [31:0] status;
+    logic [39:0] src;
+    logic [39:0] dst;
+
+    memory_plain();
+    power_on(40);
+    reg_write(REG_CTRL, 2);
+    irq_hold(0, "ERR_IRQ_EN is set with no sticky bit");
+
+    // command queue full
+    fill_command_queue();
+    cfg_cycles(8);
+    push_into_full_queue();
+    irq_expect(1, regs.last_ack_time, cfg_period, error_bound(), "PUSH into a full command queue");
+    expect_status(32'h0000_030F, 32'h0000_0200, "after a PUSH into a full command queue");
+    push_into_full_queue();
+    irq_hold(1, "a second PUSH dropped while PUSH_DROPPED is set");
+    cfg_cycles(8);
+    reg_write(REG_STATUS, 32'h0000_0200);
+    irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "W1C of PUSH_DROPPED");
+    reg_write(REG_CTRL, 3);
+    irq_hold(0, "both enables are set with no term pending");
+    push_into_full_queue();
+    irq_expect(1, regs.last_ack_time, cfg_period, error_bound(), "PUSH into a full command queue, IRQ_EN set");
+    reg_write(REG_STATUS, 32'h0000_0200);
+    irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "W1C of PUSH_DROPPED, IRQ_EN set");
+    reg_write(REG_CTRL, 2);
+    memory.r_hold_slices = 0;
+    irq_free();
+    run(held_chunks, 50_000);
+    irq_hold(0, "ERR_IRQ_EN is set with no sticky bit");
+
+    // Core held in reset: the irq register is in reset too, so irq rises only when the core domain leaves it
+    // (Resets), not within the bound of the Interrupt table.
+    core_reset_sticky(1, 0);
+    cfg_cycles(8);
+    reg_write(REG_STATUS, 32'h0000_0200);
+    irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "W1C of PUSH_DROPPED after the core reset");
+
+    // PUSH acknowledged at the first cfg_clk edge after the core domain leaves reset, with CORE_READY still 0
+    core_reset_start();
+    cfg_cycles(4);
+    reg_write(REG_STATUS, 32'h0000_0100);
+    load_stored(512, 64, random_place(), random_dst(), 512, 0, staged);
+    src = scoreboard.chunk_src[staged];
+    dst = scoreboard.chunk_dst[staged];
+    reg_write(REG_SRC_LO, src[31:0]);
+    reg_write(REG_SRC_HI, {24'd0, src[39:32]});
+    reg_write(REG_SRC_LEN, 32'(scoreboard.chunk_src_len[staged]));
+    reg_write(REG_DST_LO, dst[31:0]);
+    reg_write(REG_DST_HI, {24'd0, dst[39:32]});
+    reg_write(REG_DST_LEN, 32'(scoreboard.chunk_dst_len[staged]));
+    reg_write(REG_TAG, {16'd0, scoreboard.chunk_tag[staged]});
+    expect_status(32'h0000_0B00, 0, "in a core reset after the W1C of CORE_RESET");
+    if ($realtime - reset_time < 40.0) begin
+      #(40.0 - ($realtime - reset_time));
+    end
+    expect_drop = 1;
+    @(posedge cfg_clk);
+    op_start(OP_WRITE, REG_PUSH, 0);
+    @(posedge cfg_clk);
+    #0.2;
+    core_reset_end(0, "PUSH_DROPPED is not yet set");
+    op_wait();
+    irq_expect(1, regs.last_ack_time, cfg_period, error_bound(), "PUSH dropped before CORE_READY");
+    read_status(status);
+    if (status[9:8] != 2'b10) begin
+      fail($sformatf("STATUS %h after a PUSH before CORE_READY, want PUSH_DROPPED alone", status));
+    end
+    if (status[9]) begin
+      scoreboard.dropped(staged);
+    end else begin
+      scoreboard.pushed(staged);
+    end
+    settle(5000);
+    reg_write(REG_STATUS, 32'h0000_0200);
+    irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "W1C of PUSH_DROPPED after CORE_READY");
+    reg_write(REG_CTRL, 0);
+    expect_drop = 0;
+    irq_free();
+    small_chunk_check();
+    finish_checks();
+  endtask
+
+  // core reset alone in mid-traffic, both enables set
+  task automatic test_irq_reset_core();
+    int old [$];
+    int again [$];
+    logic [31:0] status;
+    realtime length;
+
+    memory_plain();
+    power_on(40);
+    reg_write(REG_CTRL, 3);
+    memory.w_ready_pct = 25;
+    load_stored(128, 64, random_place(), random_dst(), 128, 0, new_chunk);
+    old.push_back(new_chunk);
+    load_case("offset_16384", new_chunk);
+    old.push_back(new_chunk);
+    load_case("no_matches", new_chunk);
+    old.push_back(new_chunk);
+    load_case("few_literals", new_chunk);
+    old.push_back(new_chunk);
+    load_case("odd_size", new_chunk);
+    old.push_back(new_chunk);
+    load_case("short_tokens", new_chunk);
+    old.push_back(new_chunk);
+    foreach (old[i]) begin
+      push(old[i]);
+    end
+    wait_completions(1, 50_000);
+    core_cycles(5);
+    if (irq !== 1) begin
+      fail($sformatf("irq is %b with IRQ_EN set and a completion queued", irq));
+    end
+    if (memory.outstanding() == 0) begin
+      fail("no AXI transaction open at the core reset");
+    end
+
+    #(real'($urandom_range(999, 0)) / 1000.0);
+    length = 32.0 + real'($urandom_range(16000, 0)) / 1000.0;
+    core_reset_start();
+    cfg_cycles(4);
+    read_status(status);
+    if (status[11] || !status[8] || status[7:4] != 0) begin
+      fail($sformatf("STATUS %h in a core reset, want CORE_READY 0, CORE_RESET 1, no completion", status));
+    end
+    #(length - ($realtime - reset_time));
+
+    // a STATUS read starts with the release, so it is acknowledged in the first cycles after it
+    op_start(OP_STATUS, 0, 0);
+    core_reset_end(1, "CORE_RESET is set with ERR_IRQ_EN set");
+    op_wait();
+    if (!op_result[8]) begin
+      fail($sformatf("STATUS %h right after a core reset, want CORE_RESET", op_result));
+    end
+    settle(5000);
+    expect_status(32'h0000_0BFF, 32'h0000_0908, "after a core reset");
+    memory.w_ready_pct = 100;
+    cfg_cycles(8);
+    reg_write(REG_STATUS, 32'h0000_0100);
+    irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "W1C of CORE_RESET after the core reset");
+
+    // software queues again every chunk without a completion
+    irq_free();
+    foreach (old[i]) begin
+      if (scoreboard.chunk_case[old[i]] >= 0) begin
+        load_index(scoreboard.chunk_case[old[i]], random_place(), random_dst(), new_chunk);
+      end else begin
+        load_stored(128, 64, random_place(), random_dst(), 128, 0, new_chunk);
+      end
+      again.push_back(new_chunk);
+    end
+    run(again, 150_000);
+    reg_write(REG_CTRL, 0);
+    finish_checks();
+  endtask
+
+  // cfg reset alone with both enables set, completions queued, PUSH_DROPPED set and chunks running, asserted at
+  // four phases of the cfg_clk cycle
+  task automatic test_irq_reset_cfg();
+    int fresh [$];
+    int running [$];
+    realtime length;
+
+    memory_plain();
+    power_on(40);
+    for (int trial = 0; trial < 4; trial++) begin
+      irq_hold(0, "both enables are 0");
+      core_reset_sticky(1, 0);
+      fresh.delete();
+      load_stored(100, 64, random_place(), random_dst(), 100, 0, new_chunk);
+      fresh.push_back(new_chunk);
+      load_stored(200, 64, random_place(), random_dst(), 200, 0, new_chunk);
+      fresh.push_back(new_chunk);
+      foreach (fresh[i]) begin
+        push(fresh[i]);
+      end
+      wait_completions(2, 20_000);
+      memory.w_ready_pct = 25;
+      running.delete();
+      if (trial == 0) begin
+        load_case("offset_16384", new_chunk);
+        running.push_back(new_chunk);
+        load_case("no_matches", new_chunk);
+        running.push_back(new_chunk);
+      end else begin
+        load_stored(3000, 64, random_place(), random_dst(), 3000, 0, new_chunk);
+        running.push_back(new_chunk);
+        load_stored(2000, 64, random_place(), random_dst(), 2000, 0, new_chunk);
+        running.push_back(new_chunk);
+      end
+      foreach (running[i]) begin
+        push(running[i]);
+      end
+      foreach (running[i]) begin
+        wait_fetching(running[i], 20_000);
+      end
+      reg_write(REG_CTRL, 3);
+      irq_expect(1, regs.last_ack_time, 0.0, enable_bound(), "both enables set with both terms pending");
+      cfg_cycles(8);
+      if (memory.outstanding() == 0) begin
+        $display("note: trial %0d: no AXI transaction open at the cfg reset", trial);
+      end
+
+      @(posedge cfg_clk);
+      #(cfg_period * (real'(trial) + 0.05 + 0.9 * real'($urandom_range(1000, 0)) / 1000.0) / 4.0);
+      length = 32.0 + real'($urandom_range(8000, 0)) / 1000.0;
+      reset_assert(RESET_CFG);
+      irq_expect(0, reset_time, 0.0, error_bound(),
+                 $sformatf("cfg_rst_n asserted in quarter %0d of the cycle", trial));
+      irq_hold(0, "after a cfg reset, until software sets an enable");
+      #(length - ($realtime - reset_time));
+      reset_release(RESET_CFG);
+
+      // access in the first cycle after the reset
+      expect_read(REG_CTRL, 32'hFFFF_FFFF, 0);
+      expect_status(32'h0000_03F0, 0, "after a cfg reset");
+      expect_read(REG_COMP_HEAD, 32'hFFFF_FFFF, 0);
+      memory.w_ready_pct = 100;
+      settle(100_000);
+      cfg_cycles(16);
+      reg_write(REG_CTRL, 3);
+      irq_hold(0, "both enables set again with no term pending");
+      cfg_cycles(16);
+      reg_write(REG_CTRL, 0);
+    end
+
+    // the next completion raises irq again
+    irq_free();
+    reg_write(REG_CTRL, 1);
+    load_stored(300, 64, random_place(), random_dst(), 300, 0, new_chunk);
+    run_one(new_chunk, 20_000);
+    reg_write(REG_CTRL, 0);
+    expect_drop = 0;
+    finish_checks();
+  endtask
+
+  // both resets together at their minimum length: at power-on from the flops' start state, then from traffic
+  task automatic test_irq_reset_both();
+    logic [31:0] status;
+    int enables;
+
+    memory_plain();
+    memory.r_latency_min = 4;
+    memory.r_latency_max = 12;
+    @(posedge core_clk);
+    #0.001;
+    if (irq !== 0) begin
+      fail($sformatf("irq is %b after the first core_clk edge of the power-on reset", irq));
+    end
+    irq_hold(0, "both resets at power-on");
+    power_on(32);
+    expect_read(REG_CTRL, 32'hFFFF_FFFF, 0);
+    expect_status(32'h0000_0300, 0, "after the power-on reset");
+
+    for (int trial = 0; trial < 6; trial++) begin
+      enables = int'($urandom_range(3, 0));
+      if (trial == 0) begin
+        enables = 3;
+      end
+      reg_write(REG_CTRL, 32'(enables));
+      irq_free();
+      if (trial % 2 == 0) begin
+        core_reset_sticky(1'($urandom_range(1, 0)), 1);
+        irq_free();
+      end
+      for (int i = 0; i < 6; i++) begin
+        load_stored(64 + int'($urandom_range(3000, 0)), 64, random_place(), random_dst(), 4096, 0, new_chunk);
+        push(new_chunk);
+      end
+      core_cycles(int'($urandom_range(3000, 50)));
+      #(real'($urandom_range(999, 0)) / 1000.0);
+      $display("note: trial %0d: both resets with CTRL %0d, irq %b", trial, enables, irq);
+      irq_free();
+      reset_assert(RESET_BOTH);
+      @(posedge core_clk);
+      #0.001;
+      if (irq !== 0) begin
+        fail($sformatf("irq is %b after the first core_clk edge of both resets", irq));
+      end
+      irq_hold(0, "both resets");
+      #(32.0 - ($realtime - reset_time));
+      reset_release(RESET_BOTH);
+
+      // access in the first cycle after the resets
+      expect_read(REG_CTRL, 32'hFFFF_FFFF, 0);
+      expect_status(32'h0000_03F0, 0, "right after both resets");
+      settle(5000);
+      expect_status(32'h0000_03FF, 32'h0000_0008, "after both resets");
+      expect_read(REG_COMP_HEAD, 32'hFFFF_FFFF, 0);
+      cfg_cycles(16);
+      irq_free();
+      reg_write(REG_CTRL, 1);
+      small_chunk_check();
+    end
+    reg_write(REG_CTRL, 0);
+    expect_drop = 0;
+    finish_checks();
+  endtask
diff -ruN a/tb/lzd_tb_tests.svh b/tb/lzd_tb_tests.svh
--- a/tb/lzd_tb_tests.svh
+++ b/tb/lzd_tb_tests.svh
@@ -1312,7 +1312,7 @@
       reg_write(REG_TAG, value);
       expect_read(REG_TAG, 32'hFFFF_FFFF, {16'd0, value[15:0]});
       reg_write(REG_CTRL, {value[31:1], 1'b1});
-      expect_read(REG_CTRL, 32'hFFFF_FFFF, 1);
+      expect_read(REG_CTRL, 32'hFFFF_FFFF, {30'd0, value[1], 1'b1});
       reg_write(REG_ID, value);
       expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
       reg_write(REG_CONFIG, value);
@@ -1340,7 +1340,7 @@
     end
     reg_write(16'h0009, 0);
     reg_write(16'h1008, 0);
-    expect_read(REG_CTRL, 32'hFFFF_FFFF, 1);
+    expect_read(REG_CTRL, 32'hFFFF_FFFF, {30'd0, value[1], 1'b1});
     reg_write(16'h0011, 32'hFFFF_FFFF);
     reg_write(16'h2010, 32'hFFFF_FFFF);
     expect_read(REG_SRC_LO, 32'hFFFF_FFFF, value);
