--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -91,7 +91,7 @@
     wire       write_scratch = write_index == INDEX_SCRATCH;
     wire       write_event_flags = write_index == INDEX_EVENT_FLAGS;
     wire       write_locked = locked & (write_frame_rows | write_fraction_frames);
-    wire       write_error = write_locked | ~(write_control | write_frame_rows | write_fraction_frames | write_scratch | write_event_flags);
+    wire       write_error = write_locked | ~(write_control | write_frame_rows | write_fraction_frames | write_scratch);
 
     always @(posedge axi_clk or negedge axi_rst_n) begin
         if (!axi_rst_n) begin
