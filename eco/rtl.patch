diff --git a/rtl/top/ahb_regs.sv b/rtl/top/ahb_regs.sv
index 5f6e4ad..78d3fb5 100644
--- a/rtl/top/ahb_regs.sv
+++ b/rtl/top/ahb_regs.sv
@@ -36,6 +36,10 @@ module ahb_regs (
   input  logic [7:0]   sc_on,
   input  logic [7:0]   sc_live,
 
+  // LOCK_LOST register in the command builder
+  input  logic [7:0]   lock_lost,
+  output logic [7:0]   lock_clear,
+
   // Status rows
   output logic         status_snap,
   output logic         status_select_valid,
@@ -102,6 +106,8 @@ module ahb_regs (
     .gate_enable              (gate_enable),
     .sc_on                    (sc_on),
     .sc_live                  (sc_live),
+    .lock_lost                (lock_lost),
+    .lock_clear               (lock_clear),
     .status_snap              (status_snap),
     .status_select_valid      (status_select_valid),
     .status_select_status     (status_select_status),
diff --git a/rtl/top/cmd_builder.sv b/rtl/top/cmd_builder.sv
index 4b947e3..69b54ea 100644
--- a/rtl/top/cmd_builder.sv
+++ b/rtl/top/cmd_builder.sv
@@ -4,7 +4,12 @@
 // registered, then loaded into the west command and east output registers.
 // Which subcarriers the write stage refreshes is decided a cycle ahead, from the
 // service in M2 and the subcarrier state that this cycle's markers leave.
-module cmd_builder (
+// The lock goes east only while the live leaf is both the partition's loaded
+// leaf and the owner of the held master values, and a lock that falls while
+// that leaf stays live and loaded sets the subcarrier's LOCK_LOST bit.
+module cmd_builder
+  import tracker_pkg::CTX_START;
+(
   input  logic         clk,
   input  logic         rst_n,
 
@@ -14,15 +19,27 @@ module cmd_builder (
   input  logic [23:0]  wb_phase,
   input  logic [23:0]  wb_freq,
 
+  // Partition commands and subcarrier state of this cycle
+  input  logic [15:0]  ctx_cmd,
+  input  logic [55:0]  ctx_leaf,
+  input  logic [7:0]   sc_live,
+  input  logic [55:0]  sc_leaf,
+
   // Subcarrier state after this cycle's markers
   input  logic [7:0]   sc_live_next,
   input  logic [55:0]  sc_leaf_next,
 
   // Partitions
+  input  logic [7:0]   dif_valid,
+  input  logic [55:0]  dif_leaf,
   input  logic [127:0] dif_delay,
   input  logic [127:0] dif_freq,
   input  logic [7:0]   sts_lock,
 
+  // LOCK_LOST register
+  input  logic [7:0]   lock_clear,
+  output logic [7:0]   lock_lost,
+
   // Outputs
   output logic [191:0] cmd_delay,
   output logic [191:0] cmd_freq,
@@ -38,6 +55,14 @@ module cmd_builder (
   logic [191:0] sum_freq;
   logic [7:0] lock;
   logic [7:0] refresh;
+  logic [7:0] start;
+  logic [7:0] other_start;
+  logic [7:0] loaded;
+  logic [7:0] master;
+  logic [7:0] live;
+  logic [7:0] lost;
+  logic [7:0] leaf_master;
+  logic [7:0] start_seen;
 
   // Subcarriers of the leaf that reaches the write stage at the next edge
   always_ff @(posedge clk) begin
@@ -68,6 +93,54 @@ module cmd_builder (
     end
   end
 
+  // Live-leaf lock and its loss
+  // The replacement of this cycle counts towards master, because the sums
+  // loaded at this edge already take the write stage's values.
+  always_comb begin
+    for (int s = 0; s < 8; s++) begin
+      start[s] = ctx_cmd[2 * s +: 2] == CTX_START;
+      other_start[s] = start[s] && (ctx_leaf[7 * s +: 7] != sc_leaf[7 * s +: 7]);
+      loaded[s] = dif_valid[s] && (dif_leaf[7 * s +: 7] == sc_leaf[7 * s +: 7]);
+      master[s] = leaf_master[s] || refresh[s];
+      live[s] = sts_lock[s] && sc_live[s] && loaded[s] && master[s];
+      lost[s] = lock[s] && !start_seen[s] && sc_live[s] && loaded[s] && !sts_lock[s];
+    end
+  end
+
+  // Master values of the live leaf
+  // A refresh in the cycle of another leaf's start is still the old leaf's,
+  // so the clear wins.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      leaf_master <= '0;
+      start_seen <= '0;
+    end else begin
+      for (int s = 0; s < 8; s++) begin
+        if (other_start[s]) begin
+          leaf_master[s] <= 1'b0;
+        end else if (refresh[s]) begin
+          leaf_master[s] <= 1'b1;
+        end
+      end
+      start_seen <= start;
+    end
+  end
+
+  // Lock lost inside a burst, set before clear
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lock_lost <= '0;
+    end else begin
+      for (int s = 0; s < 8; s++) begin
+        if (lost[s]) begin
+          lock_lost[s] <= 1'b1;
+        end else if (lock_clear[s]) begin
+          lock_lost[s] <= 1'b0;
+        end
+      end
+    end
+  end
+
   // Sums
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -79,7 +152,7 @@ module cmd_builder (
         sum_delay[24 * s +: 24] <= phase_next[24 * s +: 24] + {{8{dif_delay[16 * s + 15]}}, dif_delay[16 * s +: 16]};
         sum_freq[24 * s +: 24] <= freq_next[24 * s +: 24] + {{8{dif_freq[16 * s + 15]}}, dif_freq[16 * s +: 16]};
       end
-      lock <= sts_lock;
+      lock <= live;
     end
   end
 
diff --git a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
index 3111ca4..f9ec0e0 100644
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -40,6 +40,10 @@ module reg_file (
   input  logic [7:0]   sc_on,
   input  logic [7:0]   sc_live,
 
+  // LOCK_LOST register in the command builder
+  input  logic [7:0]   lock_lost,
+  output logic [7:0]   lock_clear,
+
   // Status rows
   output logic         status_snap,
   output logic         status_select_valid,
@@ -60,6 +64,7 @@ module reg_file (
   localparam logic [9:0] ADDR_DIF_LOOP = 10'h006;
   localparam logic [9:0] ADDR_LOCK = 10'h007;
   localparam logic [9:0] ADDR_CYCLE_SNAP = 10'h008;
+  localparam logic [9:0] ADDR_LOCK_LOST = 10'h009;
   localparam logic [5:0] PAGES_STATUS = 6'h01;
 
   // Edges from a status read to its read data: our select register, the
@@ -213,6 +218,9 @@ module reg_file (
     end
   end
 
+  // Write 1 to clear LOCK_LOST
+  assign lock_clear = {8{write_enable && (addr_held == ADDR_LOCK_LOST)}} & wdata_held[7:0];
+
   // Cycle counter and snapshots
   assign snap = write_enable && (addr_held == ADDR_CTRL) && wdata_held[0];
 
@@ -314,6 +322,9 @@ module reg_file (
         ADDR_CYCLE_SNAP: begin
           read_word = cycle_snap;
         end
+        ADDR_LOCK_LOST: begin
+          read_word[7:0] = lock_lost;
+        end
         default: begin
           read_word = '0;
         end
diff --git a/rtl/top/tracker_top.sv b/rtl/top/tracker_top.sv
index 881722e..1495728 100644
--- a/rtl/top/tracker_top.sv
+++ b/rtl/top/tracker_top.sv
@@ -111,6 +111,10 @@ module tracker_top (
   logic [11:0] cfg_lock_thresh;
   logic [7:0] cfg_lock_count;
 
+  // Lock lost register
+  logic [7:0] lock_lost;
+  logic [7:0] lock_clear;
+
   clock_trunk u_clock_trunk (
     .dsp_clk         (dsp_clk),
     .hclk            (hclk),
@@ -195,11 +199,19 @@ module tracker_top (
     .m2_leaf      (m2_leaf),
     .wb_phase     (wb_phase),
     .wb_freq      (wb_freq),
+    .ctx_cmd      (ctx_cmd),
+    .ctx_leaf     (ctx_leaf),
+    .sc_live      (sc_live),
+    .sc_leaf      (sc_leaf),
     .sc_live_next (sc_live_next),
     .sc_leaf_next (sc_leaf_next),
+    .dif_valid    (dif_valid),
+    .dif_leaf     (dif_leaf),
     .dif_delay    (dif_delay),
     .dif_freq     (dif_freq),
     .sts_lock     (sts_lock),
+    .lock_clear   (lock_clear),
+    .lock_lost    (lock_lost),
     .cmd_delay    (cmd_delay),
     .cmd_freq     (cmd_freq),
     .crx_lock     (crx_lock),
@@ -236,6 +248,8 @@ module tracker_top (
     .gate_enable              (gate_enable),
     .sc_on                    (sc_on),
     .sc_live                  (sc_live),
+    .lock_lost                (lock_lost),
+    .lock_clear               (lock_clear),
     .status_snap              (status_snap),
     .status_select_valid      (status_select_valid),
     .status_select_status     (status_select_status),
