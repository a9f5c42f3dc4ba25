deliberate test bug: the dsp reset clears the read data register again, so a read whose acknowledge is already in the slave's synchronizer when the reset falls ends OKAY with zero

--- a/build/eco/src/rtl/top/reg_file.sv
+++ b/build/eco/src/rtl/top/reg_file.sv
@@ -335,7 +335,9 @@
   // Read data, held for the AHB side until the next read. It has no reset,
   // because the slave can still take it before it sees a dsp reset.
   always_ff @(posedge clk) begin
-    if (read_enable || status_done) begin
+    if (!rst_n) begin
+      ack_rdata <= '0;
+    end else if (read_enable || status_done) begin
       ack_rdata <= read_word;
     end
   end
