deliberate test bug: the hclk reset clears the held address, direction and write data again, so a request that the dsp side copies after the reset edge is performed as a read of address 0

--- a/build/eco/src/rtl/top/ahb_slave.sv
+++ b/build/eco/src/rtl/top/ahb_slave.sv
@@ -158,7 +158,10 @@
   // Held request. These words have no reset, because the dsp side can still
   // copy them for a few dsp cycles after an hclk reset has dropped the request.
   always_ff @(posedge hclk) begin
-    if (accept && !bad) begin
+    if (!rst_n) begin
+      req_addr <= '0;
+      req_write <= 1'b0;
+    end else if (accept && !bad) begin
       req_addr <= ahb_haddr[11:2];
       req_write <= ahb_hwrite;
     end
@@ -167,7 +170,9 @@
   // Write data arrives in the data phase and is held steady by the master
   // until the transfer ends.
   always_ff @(posedge hclk) begin
-    if ((state == DATA) && req_write) begin
+    if (!rst_n) begin
+      req_wdata <= '0;
+    end else if ((state == DATA) && req_write) begin
       req_wdata <= ahb_hwdata[27:0];
     end
   end
