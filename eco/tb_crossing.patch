diff --git a/tb/tracker_top_tb.sv b/tb/tracker_top_tb.sv
index 8826f8c..342a6fb 100644
--- a/tb/tracker_top_tb.sv
+++ b/tb/tracker_top_tb.sv
@@ -3306,6 +3306,246 @@ module tracker_top_tb;
     drive_quiet();
   endtask
 
+  //--------------------------------------------------------------------------
+  // Held words of the AHB crossing against a reset of one side
+  //--------------------------------------------------------------------------
+  localparam logic [31:0] HELD_MST_LOOP = 32'h0A0B_0C0D;
+  localparam logic [31:0] CUT_MST_LOOP = 32'h0305_0A06;
+  localparam logic [31:0] SC_STATE_IDLE = 32'h0000_FFFF;
+  localparam real SWEEP_STEP_NS = 0.1;
+  localparam real SWEEP_FIRST_NS = 0.04;
+  localparam int PHASE_BINS = 10;
+  localparam int REQUEST_OFFSETS = 25;
+
+  int dsp_period_ps = 0;
+
+  // Time in ps from an instant to the next rising edge of dsp_clk
+  function automatic int dsp_phase_ps(input realtime when);
+    longint offset;
+    offset = longint'((when - dsp_rise_time) * 1000.0) % longint'(dsp_period_ps);
+    if (offset < 0) offset += longint'(dsp_period_ps);
+    return dsp_period_ps - int'(offset);
+  endfunction
+
+  function automatic int phase_bin(input int phase);
+    return ((phase - 1) * PHASE_BINS) / dsp_period_ps;
+  endfunction
+
+  // dsp reset a set time after the next address phase is accepted, held
+  // five dsp cycles
+  bit crossing_dsp_busy = 1'b0;
+  real crossing_dsp_after = 0.0;
+
+  initial begin
+    forever begin
+      wait (crossing_dsp_busy);
+      wait (ahb_hsel && ahb_htrans[1]);
+      @(posedge hclk);
+      #(crossing_dsp_after);
+      dsp_rst_n = 1'b0;
+      seg_cycle = -1;
+      repeat (5) @(negedge dsp_clk);
+      dsp_rst_n = 1'b1;
+      release_edges = 3;
+      crossing_dsp_busy = 1'b0;
+    end
+  end
+
+  // hclk reset a set time after the request of the next transfer rises, at
+  // the edge after its address phase, held five falling edges
+  bit crossing_hclk_busy = 1'b0;
+  real crossing_hclk_after = 0.0;
+  int crossing_request_phase = 0;
+
+  initial begin
+    forever begin
+      wait (crossing_hclk_busy);
+      wait (ahb_hsel && ahb_htrans[1]);
+      @(posedge hclk);
+      @(posedge hclk);
+      crossing_request_phase = dsp_phase_ps($realtime);
+      #(crossing_hclk_after);
+      hclk_rst_n = 1'b0;
+      repeat (5) @(negedge hclk);
+      hclk_rst_n = 1'b1;
+      crossing_hclk_busy = 1'b0;
+    end
+  end
+
+  // dsp reset swept over the data phase of one transfer and a little past
+  // it. An OKAY read carries the value held before the reset. Afterwards
+  // MST_LOOP must be back at its reset value, which also shows that no
+  // write was performed after the reset.
+  task automatic dsp_reset_sweep(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
+                                 input logic [31:0] held);
+    logic [31:0] rdata;
+    int resp;
+    int points;
+    int okay;
+    int refused;
+    real span;
+    real after;
+    string kind;
+    string what;
+    string where;
+    kind = write ? "write to" : "read of";
+    what = $sformatf("dsp reset in the data phase of a %s 0x%03h", kind, addr);
+
+    // undisturbed data phase, from the edge that accepts the address to the one that ends it
+    repeat (4) @(negedge hclk);
+    log_accept.delete();
+    log_response.delete();
+    log_error.delete();
+    log_on = 1'b1;
+    ahb_single(write, addr, 3'd2, wdata, rdata, resp);
+    repeat (2) @(negedge hclk);
+    log_on = 1'b0;
+    if (resp != RESP_OKAY || log_accept.size() != 1 || (!write && rdata !== held)) begin
+      fail($sformatf("%s: undisturbed transfer gave response %0d and 0x%08h", what, resp, rdata));
+      return;
+    end
+    span = HCLK_PERIOD_NS * (log_response[0] + 1 - log_accept[0]);
+    if (write) reg_write(REG_MST_LOOP, HELD_MST_LOOP);
+
+    points = int'(span / SWEEP_STEP_NS) + 5;
+    okay = 0;
+    refused = 0;
+    for (int i = 0; i < points; i++) begin
+      after = SWEEP_FIRST_NS + SWEEP_STEP_NS * i;
+      where = $sformatf("%s, %0.2f ns after its address phase", what, after);
+      repeat (4) @(negedge hclk);
+      crossing_dsp_after = after;
+      crossing_dsp_busy = 1'b1;
+      ahb_single(write, addr, 3'd2, wdata, rdata, resp);
+      wait (!crossing_dsp_busy);
+      if (resp == RESP_OKAY) okay++;
+      else if (resp == RESP_ERROR) refused++;
+      else fail($sformatf("%s: no response", where));
+      if (!write && resp == RESP_OKAY && rdata !== held)
+        fail($sformatf("%s: OKAY with 0x%08h, expected 0x%08h", where, rdata, held));
+
+      // served again, then restored
+      while (seg_cycle < DSP_READY_CYCLE) @(negedge dsp_clk);
+      repeat (4) @(negedge hclk);
+      reg_expect(REG_MST_LOOP, MST_LOOP_RESET, '1, where);
+      reg_write(REG_MST_LOOP, HELD_MST_LOOP);
+    end
+    $display("crossing: %s, %0d points from %0.2f to %0.2f ns (data phase %0.1f ns): %0d OKAY, %0d ERROR",
+             what, points, SWEEP_FIRST_NS, SWEEP_FIRST_NS + SWEEP_STEP_NS * (points - 1), span, okay, refused);
+  endtask
+
+  // Read-write registers and the values the bench last wrote to them
+  logic [11:0] known_addr [5] = '{REG_SC_ENABLE, REG_MST_LOOP, REG_MST_GEAR, REG_DIF_LOOP, REG_LOCK};
+  logic [31:0] known_value [5];
+
+  task automatic set_known(input logic [11:0] addr, input logic [31:0] value);
+    for (int k = 0; k < loop_limit[5]; k++)
+      if (known_addr[k] == addr) known_value[k] = value;
+  endtask
+
+  task automatic check_known(input string what);
+    for (int k = 0; k < loop_limit[5]; k++) reg_expect(known_addr[k], known_value[k], '1, what);
+  endtask
+
+  // Waits for a falling edge of hclk from which the next transfer raises
+  // its request at an edge whose next dsp edge is in the given bin. The
+  // transfer is driven at the following falling edge, so its request rises
+  // two and a half hclk periods from now.
+  task automatic wait_for_dsp_phase(input int bin, input string what);
+    int tries;
+    tries = 0;
+    @(negedge hclk);
+    while (phase_bin(dsp_phase_ps($realtime + 2.5 * HCLK_PERIOD_NS)) != bin && tries < 100) begin
+      @(negedge hclk);
+      tries++;
+    end
+    if (tries >= 100) fail($sformatf("%s: no hclk edge found in phase bin %0d", what, bin));
+  endtask
+
+  // hclk reset swept over the first hclk cycle after the request rises, at
+  // each tenth of the dsp period between that edge and the next dsp edge.
+  // The words are copied at the third dsp edge after the request, which
+  // falls after the reset edge when that first dsp edge comes late. A write
+  // whose request has risen must be performed, and every other register is
+  // checked after each phase bin, since only the target is written again.
+  task automatic hclk_reset_sweep(input bit write, input logic [11:0] addr, input logic [31:0] mask,
+                                  input logic [31:0] old_base, input logic [31:0] new_base);
+    logic [31:0] rdata;
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    int resp;
+    int late;
+    int performed;
+    real after;
+    string kind;
+    string what;
+    string where;
+    kind = write ? "write to" : "read of";
+    what = $sformatf("hclk reset after the request of a %s 0x%03h", kind, addr);
+    late = 0;
+    performed = 0;
+    for (int bin = 0; bin < loop_limit[PHASE_BINS]; bin++) begin
+      for (int i = 0; i < loop_limit[REQUEST_OFFSETS]; i++) begin
+        old_value = (old_base + 32'(bin * REQUEST_OFFSETS + i)) & mask;
+        new_value = (new_base + 32'(bin * REQUEST_OFFSETS + i)) & mask;
+        after = SWEEP_FIRST_NS + SWEEP_STEP_NS * i;
+        where = $sformatf("%s, %0.2f ns after it, dsp phase bin %0d", what, after, bin);
+        if (write) reg_write(addr, old_value);
+        repeat (3) @(negedge hclk);
+        wait_for_dsp_phase(bin, where);
+        crossing_hclk_after = after;
+        crossing_hclk_busy = 1'b1;
+        ahb_single(write, addr, 3'd2, new_value, rdata, resp);
+        wait (!crossing_hclk_busy);
+        @(negedge hclk);
+        if (phase_bin(crossing_request_phase) != bin)
+          fail($sformatf("%s: request rose %0d ps before a dsp edge, outside the bin", where, crossing_request_phase));
+        if (crossing_request_phase + 2 * dsp_period_ps > int'(HCLK_PERIOD_NS * 1000.0)) late++;
+        if (resp == RESP_ERROR) fail($sformatf("%s: ERROR response", where));
+        if (!write && resp == RESP_OKAY && rdata !== HELD_MST_LOOP)
+          fail($sformatf("%s: OKAY with 0x%08h, expected 0x%08h", where, rdata, HELD_MST_LOOP));
+
+        // performed once, since its request had risen
+        if (write) begin
+          reg_read(addr, data);
+          register_checks++;
+          if (data === new_value) performed++;
+          else
+            fail($sformatf("%s: register read 0x%08h, expected 0x%08h", where, data, new_value));
+          set_known(addr, data);
+        end
+      end
+      check_known($sformatf("%s, after dsp phase bin %0d", what, bin));
+    end
+    $display("crossing: %s, %0d points at %0d dsp phases, %0d with the copy edge after the reset edge%s",
+             what, PHASE_BINS * REQUEST_OFFSETS, PHASE_BINS, late,
+             write ? $sformatf(", write performed at %0d", performed) : "");
+  endtask
+
+  task automatic run_crossing_resets();
+    realtime first;
+    @(posedge dsp_clk);
+    first = $realtime;
+    @(posedge dsp_clk);
+    dsp_period_ps = int'(($realtime - first) * 1000.0);
+
+    // dsp reset during a read and a write
+    reg_write(REG_MST_LOOP, HELD_MST_LOOP);
+    dsp_reset_sweep(1'b0, REG_MST_LOOP, 32'h0, HELD_MST_LOOP);
+    dsp_reset_sweep(1'b0, REG_SC_STATE, 32'h0, SC_STATE_IDLE);
+    dsp_reset_sweep(1'b1, REG_MST_LOOP, CUT_MST_LOOP, HELD_MST_LOOP);
+
+    // hclk reset just after a request rises
+    known_value = '{32'h0000_00FF, HELD_MST_LOOP, MST_GEAR_RESET, DIF_LOOP_RESET, LOCK_RESET};
+    check_known("before the hclk resets");
+    hclk_reset_sweep(1'b1, REG_MST_GEAR, MST_GEAR_MASK, 32'h0000_0100, 32'h0000_0800);
+    hclk_reset_sweep(1'b1, REG_LOCK, LOCK_MASK, 32'h0011_0000, 32'h0022_0000);
+    hclk_reset_sweep(1'b0, REG_MST_LOOP, '1, 32'h0, 32'h0);
+    wait_dsp_cycles(80);
+    check_known("no cut request performed later");
+  endtask
+
   //--------------------------------------------------------------------------
   // Main
   //--------------------------------------------------------------------------
@@ -3332,6 +3572,16 @@ module tracker_top_tb;
     end
   end
 
+  initial begin
+    wait (phase == PHASE_MAIN);
+    if (test_name == "crossing_resets") begin
+      dsp_reset(6, 1'b1);
+      measure_error_window();
+      run_crossing_resets();
+      phase = PHASE_DONE;
+    end
+  end
+
   // Work beside the vector stream, one process each
   bit vectors_started = 1'b0;
   int side_parts_done = 0;
@@ -3357,7 +3607,7 @@ module tracker_top_tb;
 
   initial begin
     wait (phase == PHASE_MAIN);
-    if (test_name != "ahb") begin
+    if (test_name != "ahb" && test_name != "crossing_resets") begin
       load_case(case_name);
       load_regs(case_name);
       load_case_extras(case_name);
@@ -3442,7 +3692,8 @@ module tracker_top_tb;
     repeat (3) @(negedge hclk);
 
     case (test_name)
-      "ahb", "workload", "markers", "multi", "backtoback", "latency", "gating", "resets", "consecutive", "lock", "lost": begin
+      "ahb", "workload", "markers", "multi", "backtoback", "latency", "gating", "resets", "consecutive", "lock", "lost",
+      "crossing_resets": begin
         phase = PHASE_MAIN;
         wait (phase == PHASE_DONE);
       end
