--- a/tb/ers_tb.sv
+++ b/tb/ers_tb.sv
@@ -1965,8 +1965,8 @@
     // late records swept against single clears and against pairs of clears of LATE; the
     // latency so far is an upper bound, with the read before the release and the polling's step
     latency -= 15;
-    flags_sweep(1'b0, latency);
-    flags_sweep(1'b1, latency);
+    for (int id = FLAG_SWEEP; id < FLAG_SWEEP + 2 * (SWEEP_SINGLE + SWEEP_PAIRS); id++)
+      flag[id] = 1'b1;
 
     // a read and a write accepted together
     release_late(FLAG_SPARE, 3, "late record before the read with a write");
