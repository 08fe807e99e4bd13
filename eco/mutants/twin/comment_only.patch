--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -307,7 +307,7 @@
         .count   (out_stalls)
     );
 
-    // event flags
+    // event flags of the tiles
     // The write data are registered on axi_clk, so that no AXI input reaches a core_clk register.
     // A clear register holds for both core cycles of the next AXI cycle, so the clear acts only
     // in the first, while clear_seen has not yet taken clear_pending; an event in either cycle
