--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -328,14 +328,20 @@
 
     always @(posedge core_clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
-            clear_seen <= 1'b0;
             event_flags <= 3'd0;
         end else begin
-            clear_seen <= clear_pending;
             event_flags <= event_now | (event_flags & ~clear_now);
         end
     end
 
+    always @(negedge core_clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            clear_seen <= 1'b0;
+        end else begin
+            clear_seen <= clear_pending;
+        end
+    end
+
     genvar t;
     generate
         for (t = 0; t < 4; t = t + 1) begin : g_tile
