--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -329,7 +329,6 @@
     always @(posedge core_clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
             clear_seen <= 1'b0;
-            event_flags <= 3'd0;
         end else begin
             clear_seen <= clear_pending;
             event_flags <= event_now | (event_flags & ~clear_now);
