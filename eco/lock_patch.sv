// Release 1.1 logic on release 1.0's routed top. Every port is a net of the
// layout: partition pins, register outputs (most by their inverted QN, since
// the scan flops have no Q) and the D nets of the spine lock copy and of read
// data bits 7:0. We keep the master-value flag, the last cycle's start and
// LOCK_LOST for each subcarrier, and put one gate on each D net.
module lock_patch
  import tracker_pkg::CTX_START;
(
  input  logic        clk,
  input  logic        rst_n,

  // Partition pins
  input  logic [15:0] ctx_cmd,
  input  logic [55:0] ctx_leaf,
  input  logic [7:0]  dif_valid,
  input  logic [55:0] dif_leaf,
  input  logic [7:0]  sts_lock,

  // Context manager registers, the leaves inverted
  input  logic [7:0]  sc_live,
  input  logic [55:0] sc_leaf_n,

  // Command builder registers, inverted
  input  logic [7:0]  refresh_n,
  input  logic [7:0]  lock_n,

  // Register file registers, inverted
  input  logic        pending_n,
  input  logic        write_held_n,
  input  logic [9:0]  addr_held_n,
  input  logic [7:0]  wdata_held_n,
  input  logic        status_busy_n,
  input  logic [2:0]  status_count_n,

  // D nets of the lock copy and of read data bits 7:0, before and after
  input  logic [7:0]  lock_d,
  input  logic [7:0]  rdata_d,
  output logic [7:0]  lock_d_patched,
  output logic [7:0]  rdata_d_patched
);

  localparam logic [9:0] ADDR_LOCK_LOST = 10'h009;
  localparam logic [5:0] PAGES_STATUS = 6'h01;
  localparam logic [2:0] STATUS_LAST = 3'd5;

  logic [55:0] sc_leaf;
  logic [7:0] refresh;
  logic [7:0] lock;
  logic [9:0] addr_held;
  logic [7:0] wdata_held;
  logic write_enable;
  logic status_page;
  logic read_load;
  logic lost_selected;
  logic [7:0] lock_clear;
  logic [7:0] start;
  logic [7:0] other_start;
  logic [7:0] loaded;
  logic [7:0] master;
  logic [7:0] live_terms;
  logic [7:0] lost;
  logic [7:0] lost_read;
  logic [7:0] leaf_master;
  logic [7:0] start_seen;
  logic [7:0] lock_lost;

  assign sc_leaf = ~sc_leaf_n;
  assign refresh = ~refresh_n;
  assign lock = ~lock_n;
  assign addr_held = ~addr_held_n;
  assign wdata_held = ~wdata_held_n;

  // Register file terms, as reg_file forms them
  assign write_enable = !pending_n && !write_held_n;
  assign status_page = (addr_held[9:4] == PAGES_STATUS);
  assign read_load = (!pending_n && write_held_n && !status_page) || (!status_busy_n && (~status_count_n == STATUS_LAST));
  assign lost_selected = read_load && (addr_held == ADDR_LOCK_LOST);
  assign lock_clear = {8{write_enable && (addr_held == ADDR_LOCK_LOST)}} & wdata_held;

  // Live-leaf terms of this cycle
  // The lock copy's old D already holds sts_lock and the reset, so its gate
  // takes the remaining terms.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      start[s] = ctx_cmd[2 * s +: 2] == CTX_START;
      other_start[s] = start[s] && (ctx_leaf[7 * s +: 7] != sc_leaf[7 * s +: 7]);
      loaded[s] = dif_valid[s] && (dif_leaf[7 * s +: 7] == sc_leaf[7 * s +: 7]);
      master[s] = leaf_master[s] || refresh[s];
      live_terms[s] = sc_live[s] && loaded[s] && master[s];
      lost[s] = lock[s] && !start_seen[s] && sc_live[s] && loaded[s] && !sts_lock[s];
      lost_read[s] = rst_n && lost_selected && lock_lost[s];
    end
  end

  // Master values of the live leaf, clear before set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_master <= '0;
      start_seen <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (other_start[s]) begin
          leaf_master[s] <= 1'b0;
        end else if (refresh[s]) begin
          leaf_master[s] <= 1'b1;
        end
      end
      start_seen <= start;
    end
  end

  // LOCK_LOST, set before clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_lost <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (lost[s]) begin
          lock_lost[s] <= 1'b1;
        end else if (lock_clear[s]) begin
          lock_lost[s] <= 1'b0;
        end
      end
    end
  end

  // One gate on each D net
  // They are cells of their own, so that synthesis folds no other term into
  // them and each old D net reaches one new input.
  for (genvar s = 0; s < 8; s++) begin : gen_gates
    AND2x2_ASAP7_75t_R u_lock_gate (
      .A (lock_d[s]),
      .B (live_terms[s]),
      .Y (lock_d_patched[s])
    );

    OR2x2_ASAP7_75t_R u_read_gate (
      .A (rdata_d[s]),
      .B (lost_read[s]),
      .Y (rdata_d_patched[s])
    );
  end

endmodule
