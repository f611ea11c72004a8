diff -ruN a/rtl/top/lzd_irq.sv b/rtl/top/lzd_irq.sv
--- a/rtl/top/lzd_irq.sv
+++ b/rtl/top/lzd_irq.sv
@@ -3,6 +3,7 @@
   input  logic       rst_n,
   input  logic       irq_enable,
   input  logic [3:0] completion_level,
+  input  logic       error_pending,
   output logic       irq
 );
 
@@ -10,7 +11,7 @@
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= irq_enable && completion_level != 4'd0;
+      irq <= (irq_enable && completion_level != 4'd0) || error_pending;
     end
   end
 
diff -ruN a/rtl/top/lzd_reg_file.sv b/rtl/top/lzd_reg_file.sv
--- a/rtl/top/lzd_reg_file.sv
+++ b/rtl/top/lzd_reg_file.sv
@@ -16,6 +16,7 @@
   input  logic [3:0]   slice_busy,
   input  logic         draining,
   output logic         irq_enable,
+  output logic         error_pending,
 
   // command queue, write side
   output logic         command_push,
@@ -69,6 +70,7 @@
   logic        core_alive_before;
   logic        push_request;
   logic [31:0] status_value;
+  logic        error_irq_enable;
 
   // ack one cycle after the request, never twice in a row
   always_ff @(posedge clk) begin
@@ -134,6 +136,7 @@
       source_high <= 8'd0;
       destination_high <= 8'd0;
       irq_enable <= 1'b0;
+      error_irq_enable <= 1'b0;
     end else begin
       if (write && reg_addr == ADDR_SRC_HI) begin
         source_high <= reg_wdata[7:0];
@@ -143,6 +146,7 @@
       end
       if (write && reg_addr == ADDR_CTRL) begin
         irq_enable <= reg_wdata[0];
+        error_irq_enable <= reg_wdata[1];
       end
     end
   end
@@ -171,6 +175,15 @@
     end
   end
 
+  // the error term of irq, from the registered sticky bits, is the only signal that crosses
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_pending <= 1'b0;
+    end else begin
+      error_pending <= error_irq_enable && (push_dropped_flag || core_reset_flag);
+    end
+  end
+
   assign status_value = {16'd0, slice_busy, core_alive, draining, push_dropped_flag, core_reset_flag,
                          completion_level, 4'd8 - command_level};
 
@@ -179,7 +192,7 @@
     case (reg_addr)
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CONFIG: read_value = CONFIG_VALUE;
-      ADDR_CTRL: read_value = {31'd0, irq_enable};
+      ADDR_CTRL: read_value = {30'd0, error_irq_enable, irq_enable};
       ADDR_STATUS: read_value = status_value;
       ADDR_SRC_LO: read_value = source_low;
       ADDR_SRC_HI: read_value = {24'd0, source_high};
diff -ruN a/rtl/top/lzd_top.sv b/rtl/top/lzd_top.sv
--- a/rtl/top/lzd_top.sv
+++ b/rtl/top/lzd_top.sv
@@ -79,6 +79,8 @@
   logic       cfg_alive;
   logic       irq_enable;
   logic       irq_enable_core;
+  logic       error_pending;
+  logic       error_pending_core;
   logic [3:0] slice_busy;
   logic [3:0] slice_busy_cfg;
   logic       draining;
@@ -185,6 +187,12 @@
     .sync_out(irq_enable_core)
   );
 
+  lzd_sync #(.WIDTH(1)) u_sync_error_pending (
+    .clk(core_clk),
+    .async_in(error_pending),
+    .sync_out(error_pending_core)
+  );
+
   lzd_sync #(.WIDTH(4)) u_sync_slice_busy (
     .clk(cfg_clk),
     .async_in(slice_busy),
@@ -212,6 +220,7 @@
     .slice_busy(slice_busy_cfg),
     .draining(draining_cfg),
     .irq_enable(irq_enable),
+    .error_pending(error_pending),
     .command_push(command_push),
     .command_data(command_data),
     .command_full(command_full),
@@ -322,6 +331,7 @@
     .rst_n(core_reset_n),
     .irq_enable(irq_enable_core),
     .completion_level(completion_level_core),
+    .error_pending(error_pending_core),
     .irq(irq)
   );
 
