--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -332,7 +332,7 @@
             event_flags <= 3'd0;
         end else begin
             clear_seen <= clear_pending;
-            event_flags <= event_now | (event_flags & ~clear_now);
+            event_flags <= axi_rst_n ? event_now | (event_flags & ~clear_now) : 3'd0;
         end
     end
 
