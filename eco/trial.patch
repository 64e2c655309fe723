diff --git a/rtl/rim_regs.sv b/rtl/rim_regs.sv
index 6e419a6..226772e 100644
--- a/rtl/rim_regs.sv
+++ b/rtl/rim_regs.sv
@@ -89,6 +89,7 @@ module rim_regs
   logic [7:0]                     copy_occasions_done;
   logic [7:0]                     copy_ignored;
   logic [OCCASION_CYCLE_BITS-1:0] copy_occasion_cycles;
+  logic                           error_seen;
 
   logic                           candidates_clock;
   logic                           scale_clock;
@@ -212,6 +213,15 @@ module rim_regs
     end
   end
 
+  // STATUS.ERROR, sticky until the register reset
+  always_ff @(posedge pclk) begin
+    if (reset) begin
+      error_seen <= 1'b0;
+    end else if (apb_pslverr) begin
+      error_seen <= 1'b1;
+    end
+  end
+
   // read data
   always_comb begin
     read_value = 32'd0;
@@ -225,8 +235,8 @@ module rim_regs
       read_value = {30'd0, control_probe, control_enable};
     end
     if (at_status) begin
-      read_value = {8'd0, copy_ignored, copy_occasions_done, 3'd0, copy_conflict, copy_overflow, !core_ready, copy_busy,
-                    copy_enabled};
+      read_value = {7'd0, error_seen, copy_ignored, copy_occasions_done, 3'd0, copy_conflict, copy_overflow, !core_ready,
+                    copy_busy, copy_enabled};
     end
     if (at_candidates) begin
       read_value = {28'd0, candidates};
