--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -89,7 +89,7 @@
     wire       write_frame_rows = write_index == INDEX_FRAME_ROWS;
     wire       write_fraction_frames = write_index == INDEX_FRACTION_FRAMES;
     wire       write_scratch = write_index == INDEX_SCRATCH;
-    wire       write_event_flags = write_index == INDEX_EVENT_FLAGS;
+    wire       write_event_flags = write_index[9:1] == INDEX_EVENT_FLAGS[9:1];
     wire       write_locked = locked & (write_frame_rows | write_fraction_frames);
     wire       write_error = write_locked | ~(write_control | write_frame_rows | write_fraction_frames | write_scratch | write_event_flags);
 
