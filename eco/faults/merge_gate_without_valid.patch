--- a/rtl/row_merge.v
+++ b/rtl/row_merge.v
@@ -374,7 +374,7 @@
 
     clock_gate u_merge_gate (
         .clk         (clk),
-        .enable      (~stall & (load | merge_valid)),
+        .enable      (~stall & load),
         .test_enable (scan_en),
         .gated_clk   (merge_clk)
     );
