diff -ruN a/rtl/top/lzd_irq.sv b/rtl/top/lzd_irq.sv
--- a/rtl/top/lzd_irq.sv
+++ b/rtl/top/lzd_irq.sv
@@ -1,8 +1,6 @@
 module lzd_irq (
   input  logic       clk,
   input  logic       rst_n,
-  input  logic       irq_enable,
-  input  logic [3:0] completion_level,
   input  logic       error_pending,
   output logic       irq
 );
@@ -11,7 +9,7 @@
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= (irq_enable && completion_level != 4'd0) || error_pending;
+      irq <= error_pending;
     end
   end
 
diff -ruN a/rtl/top/lzd_reg_file.sv b/rtl/top/lzd_reg_file.sv
--- a/rtl/top/lzd_reg_file.sv
+++ b/rtl/top/lzd_reg_file.sv
@@ -15,7 +15,6 @@
   input  logic         core_alive,
   input  logic [3:0]   slice_busy,
   input  logic         draining,
-  output logic         irq_enable,
   output logic         error_pending,
 
   // command queue, write side
@@ -70,6 +69,7 @@
   logic        core_alive_before;
   logic        push_request;
   logic [31:0] status_value;
+  logic        irq_enable;
   logic        error_irq_enable;
 
   // ack one cycle after the request, never twice in a row
@@ -175,12 +175,14 @@
     end
   end
 
-  // the error term of irq, from the registered sticky bits, is the only signal that crosses
+  // Both terms of irq cross as this one level. Two synchronizers can settle a core_clk cycle apart, so terms
+  // that crossed apart would drop irq at a CTRL write that swaps the enables.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_pending <= 1'b0;
     end else begin
-      error_pending <= error_irq_enable && (push_dropped_flag || core_reset_flag);
+      error_pending <= (irq_enable && !completion_empty)
+                       || (error_irq_enable && (push_dropped_flag || core_reset_flag));
     end
   end
 
diff -ruN a/rtl/top/lzd_top.sv b/rtl/top/lzd_top.sv
--- a/rtl/top/lzd_top.sv
+++ b/rtl/top/lzd_top.sv
@@ -77,8 +77,6 @@
   // state carried across the clock domains
   logic       core_alive;
   logic       cfg_alive;
-  logic       irq_enable;
-  logic       irq_enable_core;
   logic       error_pending;
   logic       error_pending_core;
   logic [3:0] slice_busy;
@@ -102,7 +100,6 @@
   logic          completion_push;
   logic [38:0]   completion_data;
   logic          completion_full;
-  logic [3:0]    completion_level_core;
   logic [311:0]  completion_storage;
   logic [3:0]    completion_write_gray;
   logic [3:0]    completion_read_gray;
@@ -181,12 +178,6 @@
     .sync_out(cfg_alive)
   );
 
-  lzd_sync #(.WIDTH(1)) u_sync_irq_enable (
-    .clk(core_clk),
-    .async_in(irq_enable),
-    .sync_out(irq_enable_core)
-  );
-
   lzd_sync #(.WIDTH(1)) u_sync_error_pending (
     .clk(core_clk),
     .async_in(error_pending),
@@ -219,7 +210,6 @@
     .core_alive(core_alive),
     .slice_busy(slice_busy_cfg),
     .draining(draining_cfg),
-    .irq_enable(irq_enable),
     .error_pending(error_pending),
     .command_push(command_push),
     .command_data(command_data),
@@ -320,7 +310,7 @@
     .push(completion_push),
     .push_data(completion_data),
     .full(completion_full),
-    .level(completion_level_core),
+    .level(),
     .storage(completion_storage),
     .write_pointer_gray(completion_write_gray),
     .read_pointer_gray(completion_read_gray)
@@ -329,8 +319,6 @@
   lzd_irq u_irq (
     .clk(core_clk),
     .rst_n(core_reset_n),
-    .irq_enable(irq_enable_core),
-    .completion_level(completion_level_core),
     .error_pending(error_pending_core),
     .irq(irq)
   );
