--- a/rtl/ttp_ingest.sv
+++ b/rtl/ttp_ingest.sv
@@ -402,7 +402,10 @@
       end else begin
         delta[node] = scaled[node][15:0];
       end
-      touched[node] = ~tag_q[6].load & (scaled[node] > $signed({7'd0, cfg_q.touch_threshold}));
+      // No saturated delta is above the largest threshold, so it flags no node even where the
+      // scaled value, taken before saturation, is above it.
+      touched[node] = ~tag_q[6].load & (scaled[node] > $signed({7'd0, cfg_q.touch_threshold}))
+                      & ~(&cfg_q.touch_threshold);
     end
   end
 
