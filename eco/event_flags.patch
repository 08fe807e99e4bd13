--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -55,6 +55,7 @@
     localparam [9:0] INDEX_FRACTIONS = 10'h006;
     localparam [9:0] INDEX_EVENTS = 10'h007;
     localparam [9:0] INDEX_OUT_STALLS = 10'h008;
+    localparam [9:0] INDEX_EVENT_FLAGS = 10'h00A;
 
     reg         write_ready;
     reg         read_ready;
@@ -65,6 +66,10 @@
     reg         locked;
     reg  [31:0] read_word;
     reg         read_error;
+    reg  [2:0]  event_clear;
+    reg         clear_pending;
+    reg         clear_seen;
+    reg  [2:0]  event_flags;
 
     wire [31:0] fractions;
     wire [31:0] events;
@@ -84,8 +89,9 @@
     wire       write_frame_rows = write_index == INDEX_FRAME_ROWS;
     wire       write_fraction_frames = write_index == INDEX_FRACTION_FRAMES;
     wire       write_scratch = write_index == INDEX_SCRATCH;
+    wire       write_event_flags = write_index == INDEX_EVENT_FLAGS;
     wire       write_locked = locked & (write_frame_rows | write_fraction_frames);
-    wire       write_error = write_locked | ~(write_control | write_frame_rows | write_fraction_frames | write_scratch);
+    wire       write_error = write_locked | ~(write_control | write_frame_rows | write_fraction_frames | write_scratch | write_event_flags);
 
     always @(posedge axi_clk or negedge axi_rst_n) begin
         if (!axi_rst_n) begin
@@ -180,6 +186,7 @@
                 INDEX_FRACTIONS:       read_word = fractions;
                 INDEX_EVENTS:          read_word = events;
                 INDEX_OUT_STALLS:      read_word = out_stalls;
+                INDEX_EVENT_FLAGS:     read_word = {29'd0, event_flags};
                 default:               read_error = 1'b1;
             endcase
         end
@@ -300,6 +307,35 @@
         .count   (out_stalls)
     );
 
+    // event flags
+    // The write data are registered on axi_clk, so that no AXI input reaches a core_clk register.
+    // A clear register holds for both core cycles of the next AXI cycle, so the clear acts only
+    // in the first, while clear_seen has not yet taken clear_pending; an event in either cycle
+    // keeps its flag.
+    wire       clear_write = write_accept & write_event_flags & s_axi_wstrb[0];
+    wire [2:0] event_now = {|tile_overflow, |tile_late, |tile_stall};
+    wire [2:0] clear_now = event_clear & {3{~clear_seen}};
+
+    always @(posedge axi_clk or negedge axi_core_rst_n) begin
+        if (!axi_core_rst_n) begin
+            event_clear <= 3'd0;
+            clear_pending <= 1'b0;
+        end else begin
+            event_clear <= {3{clear_write}} & s_axi_wdata[2:0];
+            clear_pending <= clear_write;
+        end
+    end
+
+    always @(posedge core_clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            clear_seen <= 1'b0;
+            event_flags <= 3'd0;
+        end else begin
+            clear_seen <= clear_pending;
+            event_flags <= event_now | (event_flags & ~clear_now);
+        end
+    end
+
     genvar t;
     generate
         for (t = 0; t < 4; t = t + 1) begin : g_tile
