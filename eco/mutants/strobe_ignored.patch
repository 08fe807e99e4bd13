--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -312,7 +312,7 @@
     // A clear register holds for both core cycles of the next AXI cycle, so the clear acts only
     // in the first, while clear_seen has not yet taken clear_pending; an event in either cycle
     // keeps its flag.
-    wire       clear_write = write_accept & write_event_flags & s_axi_wstrb[0];
+    wire       clear_write = write_accept & write_event_flags;
     wire [2:0] event_now = {|tile_overflow, |tile_late, |tile_stall};
     wire [2:0] clear_now = event_clear & {3{~clear_seen}};
 
