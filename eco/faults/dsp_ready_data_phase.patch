deliberate test bug: DR-4, the slave no longer checks the dsp side's ready flag in the data phase, so a transfer issued during a dsp reset raises its request and is refused one wait state later, from the wait state's own check

--- a/build/eco/src/rtl/top/ahb_slave.sv
+++ b/build/eco/src/rtl/top/ahb_slave.sv
@@ -119,9 +119,6 @@
         DATA: begin
           if (!settle[2]) begin
             state <= DATA;
-          end else if (!dsp_ok) begin
-            state <= ERROR1;
-            ahb_hresp <= 1'b1;
           end else if (!ack_sync) begin
             state <= WAIT;
             req <= 1'b1;
