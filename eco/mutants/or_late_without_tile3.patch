--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -313,7 +313,7 @@
     // in the first, while clear_seen has not yet taken clear_pending; an event in either cycle
     // keeps its flag.
     wire       clear_write = write_accept & write_event_flags & s_axi_wstrb[0];
-    wire [2:0] event_now = {|tile_overflow, |tile_late, |tile_stall};
+    wire [2:0] event_now = {|tile_overflow, |(tile_late & 4'b0111), |tile_stall};
     wire [2:0] clear_now = event_clear & {3{~clear_seen}};
 
     always @(posedge axi_clk or negedge axi_core_rst_n) begin
