--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -186,7 +186,7 @@
                 INDEX_FRACTIONS:       read_word = fractions;
                 INDEX_EVENTS:          read_word = events;
                 INDEX_OUT_STALLS:      read_word = out_stalls;
-                INDEX_EVENT_FLAGS:     read_word = {29'd0, event_flags};
+                INDEX_EVENT_FLAGS:     begin read_word = {29'd0, event_flags}; read_error = 1'b1; end
                 default:               read_error = 1'b1;
             endcase
         end
