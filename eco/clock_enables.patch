--- a/rtl/out_stream.v
+++ b/rtl/out_stream.v
@@ -34,6 +34,7 @@
     wire take_queue = out_free & (queued != 2'd0);
     wire take_read = out_free & (queued == 2'd0) & read_valid;
     wire queue_read = read_valid & ~take_read;
+    wire out_next = take_queue | take_read;
 
     // queue0 is the head
     wire queue0_load = (take_queue & (queued == 2'd2)) | (queue_read & ((queued == 2'd0) | ((queued == 2'd1) & take_queue)));
@@ -46,7 +47,7 @@
 
     clock_gate u_out_gate (
         .clk         (clk),
-        .enable      (out_free),
+        .enable      (out_free & (out_valid | out_next)),
         .test_enable (scan_en),
         .gated_clk   (out_clk)
     );
@@ -71,7 +72,7 @@
             out_data <= 64'd0;
             out_last <= 1'b0;
         end else begin
-            out_valid <= take_queue | take_read;
+            out_valid <= out_next;
             if (take_queue) begin
                 {out_last, out_data} <= queue0;
             end else if (take_read) begin
--- a/rtl/rice_encoder.v
+++ b/rtl/rice_encoder.v
@@ -89,7 +89,9 @@
         end
     end
 
-    wire advance = ~stall;
+    // the stages load only while a word arrives or is held, because their
+    // registers are read with the word's valid bit alone
+    wire advance = ~stall & (in_valid | run_valid | out_valid);
     wire run_clk;
 
     clock_gate u_run_gate (
--- a/rtl/row_merge.v
+++ b/rtl/row_merge.v
@@ -172,22 +172,25 @@
         end
     end
 
-    // the job banks load without waiting for the decision, which only sets the valid bits
+    // the job banks' data does not wait for the decision, which sets only the valid bits and the enables
     wire job0_clk;
     wire job1_clk;
     wire job0_load = job_done | ~job0_valid;
+    wire job0_valid_next = job0_load ? (job1_valid | push) : job0_valid;
+    wire job1_valid_next = (push & job0_valid & ~job_done) ? 1'b1 : job_done ? 1'b0 : job1_valid;
 
-    // the bank also opens while empty, so that its enable waits for no report from the tiles
+    // a bank opens only while it holds a job or takes one, because its
+    // contents are read with its valid bit alone
     clock_gate u_job0_gate (
         .clk         (clk),
-        .enable      (issue | ~job0_valid),
+        .enable      ((issue | ~job0_valid) & (job0_valid | job0_valid_next)),
         .test_enable (scan_en),
         .gated_clk   (job0_clk)
     );
 
     clock_gate u_job1_gate (
         .clk         (clk),
-        .enable      (~job1_valid),
+        .enable      (~job1_valid & job1_valid_next),
         .test_enable (scan_en),
         .gated_clk   (job1_clk)
     );
@@ -229,14 +232,8 @@
             job0_valid <= 1'b0;
             job1_valid <= 1'b0;
         end else begin
-            if (job0_load) begin
-                job0_valid <= job1_valid | push;
-            end
-            if (push & job0_valid & ~job_done) begin
-                job1_valid <= 1'b1;
-            end else if (job_done) begin
-                job1_valid <= 1'b0;
-            end
+            job0_valid <= job0_valid_next;
+            job1_valid <= job1_valid_next;
         end
     end
 
@@ -377,7 +374,7 @@
 
     clock_gate u_merge_gate (
         .clk         (clk),
-        .enable      (~stall),
+        .enable      (~stall & (load | merge_valid)),
         .test_enable (scan_en),
         .gated_clk   (merge_clk)
     );
