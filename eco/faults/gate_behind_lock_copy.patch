deliberate test bug: DR-18, the live-leaf terms gate the east register behind the lock copy, so the copy of sts_lock is one cycle older than the terms that name the new leaf

--- a/build/eco/src/rtl/top/cmd_builder.sv
+++ b/build/eco/src/rtl/top/cmd_builder.sv
@@ -152,7 +152,7 @@
         sum_delay[24 * s +: 24] <= phase_next[24 * s +: 24] + {{8{dif_delay[16 * s + 15]}}, dif_delay[16 * s +: 16]};
         sum_freq[24 * s +: 24] <= freq_next[24 * s +: 24] + {{8{dif_freq[16 * s + 15]}}, dif_freq[16 * s +: 16]};
       end
-      lock <= live;
+      lock <= sts_lock;
     end
   end
 
@@ -166,7 +166,7 @@
     end else begin
       cmd_delay <= sum_delay;
       cmd_freq <= sum_freq;
-      crx_lock <= lock;
+      crx_lock <= lock & sc_live & loaded & master;
       for (int s = 0; s < 8; s++) begin
         crx_freq[19 * s +: 19] <= sum_freq[24 * s + 5 +: 19];
       end
