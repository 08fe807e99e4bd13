--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -321,7 +321,7 @@
             event_clear <= 3'd0;
             clear_pending <= 1'b0;
         end else begin
-            event_clear <= {3{clear_write}} & s_axi_wdata[2:0];
+            event_clear <= {3{clear_write}};
             clear_pending <= clear_write;
         end
     end
