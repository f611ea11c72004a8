diff -ruN a/tb/lzd_tb.sv b/tb/lzd_tb.sv
--- a/tb/lzd_tb.sv
+++ b/tb/lzd_tb.sv
@@ -338,7 +338,7 @@
       irq_enable_time = $realtime;
       irq_idle = 0;
       if (!data[0] && !data[1]) begin
-        irq_monitor.expect_level(0, $realtime + (error_irq_enable ? cfg_period : 0.0) + 4.0 * core_period + 0.01);
+        irq_monitor.expect_level(0, $realtime + cfg_period + 4.0 * core_period + 0.01);
       end else begin
         irq_monitor.forget();
       end
@@ -365,13 +365,13 @@
     if (!irq_enable || error_irq_enable) begin
       return;
     end
-    start = irq_enable_time + 4.0 * core_period + 0.01;
+    start = irq_enable_time + cfg_period + 4.0 * core_period + 0.01;
     if (count > 0) begin
       irq_monitor.expect_level(1, ($realtime > start) ? $realtime : start);
       irq_idle = 0;
     end else if (scoreboard.live() == 0) begin
-      if (last_pop_time + 8.0 * core_period > start) begin
-        start = last_pop_time + 8.0 * core_period;
+      if (last_pop_time + cfg_period + 4.0 * core_period > start) begin
+        start = last_pop_time + cfg_period + 4.0 * core_period;
       end
       irq_monitor.expect_level(0, ($realtime > start) ? $realtime : start);
       irq_idle = 1;
@@ -892,6 +892,8 @@
         test_reset_cfg();
         irq_next_test();
         test_irq_reset_cfg();
+        irq_next_test();
+        test_irq_reset_cfg_completion();
       end
       "reset_core": begin
         test_reset_core();
@@ -899,6 +901,8 @@
         test_irq_reset_core();
         irq_next_test();
         test_irq_clear_sweep();
+        irq_next_test();
+        test_irq_reset_core_pending();
       end
       "reset_min": begin
         test_reset_min();
@@ -916,6 +920,8 @@
         test_irq_enables();
         irq_next_test();
         test_irq_clear();
+        irq_next_test();
+        test_irq_swap();
       end
       "stored_and_small": test_stored_and_small();
       "random": test_random();
@@ -928,6 +934,9 @@
       "irq_reset_core": test_irq_reset_core();
       "irq_reset_cfg": test_irq_reset_cfg();
       "irq_reset_both": test_irq_reset_both();
+      "irq_swap": test_irq_swap();
+      "irq_reset_core_pending": test_irq_reset_core_pending();
+      "irq_reset_cfg_completion": test_irq_reset_cfg_completion();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     verdict();
diff -ruN a/tb/lzd_tb_irq_tests.svh b/tb/lzd_tb_irq_tests.svh
--- a/tb/lzd_tb_irq_tests.svh
+++ b/tb/lzd_tb_irq_tests.svh
@@ -1,7 +1,9 @@
   // irq edges, and a level that irq must hold over core_clk cycles
   realtime irq_change_time = 0;
   realtime irq_rise_time = 0;
+  realtime irq_fall_time = 0;
   int irq_rises = 0;
+  int irq_falls = 0;
   bit irq_hold_on = 0;
   bit irq_hold_level = 0;
   bit irq_hold_reported = 0;
@@ -14,6 +16,10 @@
       irq_rise_time = $realtime;
       irq_rises++;
     end
+    if (irq === 1'b0) begin
+      irq_fall_time = $realtime;
+      irq_falls++;
+    end
   end
 
   // judged at each core_clk edge before irq updates, so a check covers the cycle that the edge ends
@@ -35,12 +41,8 @@
     irq_hold_on = 0;
   endfunction
 
-  // Bounds of the specification, counted from the cfg_clk edge at which a register takes its new value. The
-  // clocks run on a 1 ps grid, so each bound gets 20 ps of slack.
-  function automatic realtime enable_bound();
-    return 4.0 * core_period + 0.02;
-  endfunction
-
+  // Bound of the specification for both terms, counted from the cfg_clk edge at which a register takes its new
+  // value. The clocks run on a 1 ps grid, so the bound gets 20 ps of slack.
   function automatic realtime error_bound();
     return cfg_period + 4.0 * core_period + 0.02;
   endfunction
@@ -299,10 +301,10 @@
 
     // completion term alone
     reg_write(REG_CTRL, 1);
-    irq_expect(1, regs.last_ack_time, 0.0, enable_bound(), "IRQ_EN set with a completion queued");
+    irq_expect(1, regs.last_ack_time, cfg_period, error_bound(), "IRQ_EN set with a completion queued");
     cfg_cycles(8);
     reg_write(REG_CTRL, 0);
-    irq_expect(0, regs.last_ack_time, 0.0, enable_bound(), "IRQ_EN cleared with a completion queued");
+    irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "IRQ_EN cleared with a completion queued");
     cfg_cycles(8);
 
     // error term from PUSH_DROPPED alone, beside a completion that IRQ_EN 0 masks
@@ -394,9 +396,8 @@
     irq_hold(1, "the completion term holds after the W1C of CORE_RESET");
     cfg_cycles(16);
 
-    // the specification gives no bound for a pop, so the bench's own allowance of 8 core_clk cycles applies
     pop(got);
-    irq_expect(0, regs.last_ack_time, 0.0, 8.0 * core_period + 0.02, "COMP_POP of the last completion");
+    irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "COMP_POP of the last completion");
     reg_write(REG_CTRL, 0);
     expect_drop = 0;
     irq_free();
@@ -424,10 +425,10 @@
 
     for (int round = 0; round < 2; round++) begin
       reg_write(REG_CTRL, 1);
-      irq_expect(1, regs.last_ack_time, 0.0, enable_bound(), "IRQ_EN set with a completion queued");
+      irq_expect(1, regs.last_ack_time, cfg_period, error_bound(), "IRQ_EN set with a completion queued");
       cfg_cycles(8);
       reg_write(REG_CTRL, 0);
-      irq_expect(0, regs.last_ack_time, 0.0, enable_bound(), "IRQ_EN cleared with a completion queued");
+      irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "IRQ_EN cleared with a completion queued");
       cfg_cycles(8);
       reg_write(REG_CTRL, 2);
       irq_expect(1, regs.last_ack_time, cfg_period, error_bound(),
@@ -444,7 +445,8 @@
         reg_write(REG_CTRL, 1);
         first = regs.last_ack_time;
         reg_write(REG_CTRL, 0);
-        irq_pulse(rises, first, regs.last_ack_time, 0.0, enable_bound(), "IRQ_EN set and cleared in two writes");
+        irq_pulse(rises, first, regs.last_ack_time, cfg_period, error_bound(),
+                  "IRQ_EN set and cleared in two writes");
         cfg_cycles(8);
       end
       rises = irq_rises;
@@ -789,7 +791,7 @@
         wait_fetching(running[i], 20_000);
       end
       reg_write(REG_CTRL, 3);
-      irq_expect(1, regs.last_ack_time, 0.0, enable_bound(), "both enables set with both terms pending");
+      irq_expect(1, regs.last_ack_time, cfg_period, error_bound(), "both enables set with both terms pending");
       cfg_cycles(8);
       if (memory.outstanding() == 0) begin
         $display("note: trial %0d: no AXI transaction open at the cfg reset", trial);
@@ -890,3 +892,233 @@
     expect_drop = 0;
     finish_checks();
   endtask
+
+  // core_clk rising edges, for the phase at which a register write lands
+  localparam int PHASE_BINS = 16;
+
+  realtime core_rise_time = 0;
+  realtime core_rise_period = 0;
+
+  always @(posedge core_clk) begin
+    core_rise_period = $realtime - core_rise_time;
+    core_rise_time = $realtime;
+  end
+
+  function automatic int core_phase_ps(input realtime at);
+    longint offset;
+    longint period;
+    offset = longint'((at - core_rise_time) * 1000.0);
+    period = longint'(core_rise_period * 1000.0);
+    return int'(((offset % period) + period) % period);
+  endfunction
+
+  function automatic int phase_bin(input realtime at);
+    return core_phase_ps(at) * PHASE_BINS / int'(core_rise_period * 1000.0);
+  endfunction
+
+  // A write that starts at a cfg_clk edge lands two edges later, so the write waits for the edge whose landing
+  // falls in the bin. irq must not change from before the write until the next one.
+  task automatic swap_at(input int bin, input logic [31:0] value, input string what);
+    int rises;
+    int falls;
+    int waited;
+    int phase;
+    realtime landed;
+    @(posedge cfg_clk);
+    waited = 0;
+    while (phase_bin($realtime + 2.0 * cfg_period) != bin && waited < 64) begin
+      @(posedge cfg_clk);
+      waited++;
+    end
+    rises = irq_rises;
+    falls = irq_falls;
+    irq_hold(1, what);
+    reg_write(REG_CTRL, value);
+    landed = regs.last_ack_time;
+    phase = core_phase_ps(landed);
+    if (phase_bin(landed) != bin) begin
+      fail($sformatf("%s landed %0d ps after a core_clk edge, outside bin %0d", what, phase, bin));
+    end
+    cfg_cycles(4);
+    expect_read(REG_CTRL, 32'hFFFF_FFFF, value);
+    if (irq_falls != falls || irq_rises != rises) begin
+      fail($sformatf("irq fell %0.3f ns after the %s at %0d ps after a core_clk edge and rose %0.3f ns later",
+                     irq_fall_time - landed, what, phase, irq_rise_time - irq_fall_time));
+    end else begin
+      $display("note: %s at %0d ps after a core_clk edge: irq held", what, phase);
+    end
+  endtask
+
+  // CTRL writes that swap the enables while both terms hold, in both directions, each landing in every bin of the
+  // core_clk period
+  task automatic test_irq_swap();
+    int chunk;
+    bit got;
+
+    memory_plain();
+    power_on(40);
+    irq_hold(0, "both enables are 0");
+
+    // PUSH_DROPPED set and a completion queued
+    core_reset_sticky(1, 0);
+    load_stored(200, 64, random_place(), random_dst(), 200, 0, chunk);
+    push(chunk);
+    wait_completions(1, 20_000);
+    reg_write(REG_CTRL, 1);
+    irq_expect(1, regs.last_ack_time, cfg_period, error_bound(), "IRQ_EN set with a completion queued");
+
+    for (int bin = 0; bin < PHASE_BINS; bin++) begin
+      swap_at(bin, 2, "CTRL write that clears IRQ_EN and sets ERR_IRQ_EN");
+      swap_at(bin, 1, "CTRL write that clears ERR_IRQ_EN and sets IRQ_EN");
+    end
+    expect_status(32'h0000_03F0, 32'h0000_0210, "after the swaps");
+
+    pop(got);
+    irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "COMP_POP after the swaps");
+    reg_write(REG_CTRL, 2);
+    irq_expect(1, regs.last_ack_time, cfg_period, error_bound(), "ERR_IRQ_EN set after the swaps");
+    reg_write(REG_STATUS, 32'h0000_0200);
+    irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "W1C of PUSH_DROPPED after the swaps");
+    reg_write(REG_CTRL, 0);
+    expect_drop = 0;
+    irq_free();
+    finish_checks();
+  endtask
+
+  // Core reset alone with both enables set and a completion pending, which the reset takes away. irq rises after
+  // the reset from CORE_RESET, or stays low where CORE_RESET was cleared in the reset, and then follows the next
+  // completion with no CTRL write in between.
+  task automatic test_irq_reset_core_pending();
+    int chunk;
+    int rises;
+    bit got;
+    logic [31:0] status;
+    realtime length;
+    realtime empty_read;
+    realtime latest_change;
+    realtime pushed_at;
+
+    memory_plain();
+    power_on(40);
+    reg_write(REG_CTRL, 3);
+    for (int round = 0; round < 2; round++) begin
+      irq_free();
+      load_stored(300, 64, random_place(), random_dst(), 300, 0, chunk);
+      push(chunk);
+      wait_completions(1, 20_000);
+      irq_hold(1, "a completion is queued with both enables set");
+      cfg_cycles(8);
+
+      #(real'($urandom_range(999, 0)) / 1000.0);
+      length = 32.0 + real'($urandom_range(16000, 0)) / 1000.0;
+      core_reset_start();
+      cfg_cycles(4);
+      read_status(status);
+      if (status[11] || !status[8] || status[7:4] != 0) begin
+        fail($sformatf("STATUS %h in a core reset, want CORE_READY 0, CORE_RESET 1, no completion", status));
+      end
+      // the clear reaches error_pending a cfg_clk cycle after its write, and the reset outlasts that
+      if (round == 1) begin
+        reg_write(REG_STATUS, 32'h0000_0100);
+        cfg_cycles(2);
+      end
+      if ($realtime - reset_time < length) begin
+        #(length - ($realtime - reset_time));
+      end
+      core_reset_end(round == 0, (round == 0) ? "CORE_RESET is set with ERR_IRQ_EN set"
+                                              : "CORE_RESET was cleared in the core reset");
+      settle(5000);
+      expect_read(REG_CTRL, 32'hFFFF_FFFF, 3);
+      expect_status(32'h0000_0BF0, (round == 0) ? 32'h0000_0900 : 32'h0000_0800, "after the core reset");
+      if (round == 0) begin
+        reg_write(REG_STATUS, 32'h0000_0100);
+        irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "W1C of CORE_RESET after the core reset");
+      end
+      cfg_cycles(8);
+
+      // The count changes after the last STATUS read that shows none, and at least a cfg_clk cycle before the
+      // sample of the read that shows the completion.
+      load_stored(300, 64, random_place(), random_dst(), 300, 0, chunk);
+      rises = irq_rises;
+      irq_free();
+      push(chunk);
+      empty_read = regs.last_ack_time;
+      pushed_at = $realtime;
+      forever begin
+        read_status(status);
+        if (status[7:4] != 0 || $realtime - pushed_at > 20_000) begin
+          break;
+        end
+        empty_read = regs.last_ack_time;
+      end
+      latest_change = regs.last_ack_time - 2.0 * cfg_period;
+      if (irq !== 1 || irq_rises != rises + 1) begin
+        fail($sformatf("irq is %b and rose %0d times after the first completion of a core reset, want one rise",
+                       irq, irq_rises - rises));
+      end else if (irq_rise_time <= empty_read || irq_rise_time > latest_change + error_bound()) begin
+        fail($sformatf("irq rose %0.3f ns after the latest count change, bound %0.3f ns, %0.3f ns after an empty read",
+                       irq_rise_time - latest_change, error_bound(), irq_rise_time - empty_read));
+      end else begin
+        $display("note: first completion after a core reset: irq rose %0.3f ns after the last read of no completion",
+                 irq_rise_time - empty_read);
+      end
+      irq_hold(1, "a completion is queued with IRQ_EN set after a core reset");
+      cfg_cycles(8);
+      pop(got);
+      irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "COMP_POP after the core reset");
+    end
+    reg_write(REG_CTRL, 0);
+    irq_free();
+    finish_checks();
+  endtask
+
+  // Cfg reset alone with both enables set and both terms pending. The reset clears both enables at once, so a
+  // completion after it leaves irq low until IRQ_EN is set again.
+  task automatic test_irq_reset_cfg_completion();
+    int chunk;
+    bit got;
+    realtime length;
+
+    memory_plain();
+    power_on(40);
+    irq_hold(0, "both enables are 0");
+    core_reset_sticky(1, 0);
+    load_stored(300, 64, random_place(), random_dst(), 300, 0, chunk);
+    push(chunk);
+    wait_completions(1, 20_000);
+    reg_write(REG_CTRL, 3);
+    irq_expect(1, regs.last_ack_time, cfg_period, error_bound(), "both enables set with both terms pending");
+    cfg_cycles(8);
+
+    @(posedge cfg_clk);
+    #(cfg_period * (0.05 + 0.9 * real'($urandom_range(1000, 0)) / 1000.0));
+    length = 32.0 + real'($urandom_range(8000, 0)) / 1000.0;
+    reset_assert(RESET_CFG);
+    irq_expect(0, reset_time, 0.0, error_bound(), "cfg_rst_n asserted with both terms pending");
+    irq_hold(0, "CTRL is 0 after a cfg reset");
+    #(length - ($realtime - reset_time));
+    reset_release(RESET_CFG);
+    expect_read(REG_CTRL, 32'hFFFF_FFFF, 0);
+    settle(5000);
+    expect_status(32'h0000_03F0, 0, "after the cfg reset");
+
+    // a completion with CTRL at 0, then ERR_IRQ_EN with no sticky bit left
+    load_stored(300, 64, random_place(), random_dst(), 300, 0, chunk);
+    push(chunk);
+    wait_completions(1, 20_000);
+    irq_hold(0, "a completion after a cfg reset, CTRL 0");
+    cfg_cycles(16);
+    reg_write(REG_CTRL, 2);
+    irq_hold(0, "ERR_IRQ_EN set after a cfg reset, no sticky bit");
+    cfg_cycles(16);
+
+    reg_write(REG_CTRL, 3);
+    irq_expect(1, regs.last_ack_time, cfg_period, error_bound(), "IRQ_EN set after a cfg reset, a completion queued");
+    cfg_cycles(8);
+    pop(got);
+    irq_expect(0, regs.last_ack_time, 0.0, error_bound(), "COMP_POP after the cfg reset");
+    reg_write(REG_CTRL, 0);
+    expect_drop = 0;
+    irq_free();
+    finish_checks();
+  endtask
diff -ruN a/tb/lzd_tb_tests.svh b/tb/lzd_tb_tests.svh
--- a/tb/lzd_tb_tests.svh
+++ b/tb/lzd_tb_tests.svh
@@ -1272,11 +1272,11 @@
       fail($sformatf("STATUS %h with a rejected descriptor behind a full completion queue, want 8 entries", status));
     end
 
-    // IRQ_EN follows within 4 core cycles both ways
+    // IRQ_EN follows within a cfg_clk cycle and 4 core cycles both ways
     reg_write(REG_CTRL, 0);
     core_cycles(20);
     reg_write(REG_CTRL, 1);
-    irq_monitor.expect_level(1, irq_enable_time + 4.0 * core_period + 0.01);
+    irq_monitor.expect_level(1, irq_enable_time + cfg_period + 4.0 * core_period + 0.01);
     core_cycles(20);
     run(chunks, 50_000);
 
