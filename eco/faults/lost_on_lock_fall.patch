deliberate test bug: DR-19, LOCK_LOST sets when crx_lock falls while the subcarrier is live and no start is accepted in that cycle, which a leaf change and an end followed by a restart also do

--- a/build/eco/src/rtl/top/cmd_builder.sv
+++ b/build/eco/src/rtl/top/cmd_builder.sv
@@ -103,7 +103,7 @@
       loaded[s] = dif_valid[s] && (dif_leaf[7 * s +: 7] == sc_leaf[7 * s +: 7]);
       master[s] = leaf_master[s] || refresh[s];
       live[s] = sts_lock[s] && sc_live[s] && loaded[s] && master[s];
-      lost[s] = lock[s] && !start_seen[s] && sc_live[s] && loaded[s] && !sts_lock[s];
+      lost[s] = crx_lock[s] && !lock[s] && sc_live[s] && !start[s];
     end
   end
 
