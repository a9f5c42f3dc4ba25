// Context manager of the top.
// We capture the burst markers, keep the leaf and slot of every subcarrier and
// hand each live leaf one of the eight master-loop slots, which it keeps while
// any of its subcarriers is live. A new leaf that gets the slot due in the
// cycle after its marker is served in that cycle, from the marker register.
// Each subcarrier also has a small state machine that flushes, closes and
// reopens its regional clock gate when the configuration disables or enables it.
module ctx_manager
  import tracker_pkg::SUBCARRIERS;
  import tracker_pkg::CTX_NONE;
  import tracker_pkg::CTX_START;
  import tracker_pkg::CTX_END;
  import tracker_pkg::CTX_FLUSH;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  mrk_valid,
  input  logic [7:0]  mrk_start,
  input  logic [55:0] mrk_leaf,
  input  logic [7:0]  sc_enable,

  output logic [15:0] ctx_cmd,
  output logic [55:0] ctx_leaf,

  output logic [7:0]  sc_live,
  output logic [55:0] sc_leaf,
  output logic [7:0]  sc_live_next,
  output logic [55:0] sc_leaf_next,
  output logic [7:0]  sc_clear,

  output logic [7:0]  srv_take,
  output logic        srv_bypass,
  output logic        srv_valid,
  output logic [6:0]  srv_leaf,

  output logic [7:0]  gate_enable,
  output logic [7:0]  sc_on
);

  localparam int SLOTS = 8;

  typedef enum logic [1:0] {
    GATE_ON = 2'd0,
    GATE_FLUSH = 2'd1,
    GATE_OFF = 2'd2,
    GATE_OPENING = 2'd3
  } gate_state_t;

  // Marker register
  logic [7:0] mark_valid;
  logic [7:0] mark_start;
  logic [6:0] mark_leaf [SUBCARRIERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= '0;
      mark_start <= '0;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        mark_leaf[s] <= '0;
      end
    end else begin
      mark_valid <= mrk_valid;
      mark_start <= mrk_start;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        mark_leaf[s] <= mrk_leaf[7*s +: 7];
      end
    end
  end

  // Copy for the tables, kept apart by synthesis so it can be placed by the slot table
  logic [7:0] table_mark_valid;
  logic [7:0] table_mark_start;
  logic [6:0] table_mark_leaf [SUBCARRIERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_mark_valid <= '0;
      table_mark_start <= '0;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        table_mark_leaf[s] <= '0;
      end
    end else begin
      table_mark_valid <= mrk_valid;
      table_mark_start <= mrk_start;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        table_mark_leaf[s] <= mrk_leaf[7*s +: 7];
      end
    end
  end

  // Gate state machines
  gate_state_t gate_state [SUBCARRIERS];
  logic [3:0] gate_count [SUBCARRIERS];
  logic [7:0] gate_enable_q;
  logic [7:0] gate_on;
  logic [7:0] disable_now;
  logic [7:0] flush_now;

  always_comb begin
    for (int s = 0; s < SUBCARRIERS; s++) begin
      gate_on[s] = gate_state[s] == GATE_ON;
      disable_now[s] = gate_on[s] & ~sc_enable[s];
      flush_now[s] = (gate_state[s] == GATE_FLUSH) & (gate_count[s] == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable_q <= '1;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        gate_state[s] <= GATE_ON;
        gate_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SUBCARRIERS; s++) begin
        case (gate_state[s])
          GATE_ON: begin
            if (!sc_enable[s]) begin
              gate_state[s] <= GATE_FLUSH;
              gate_count[s] <= 4'd15;
            end
          end
          GATE_FLUSH: begin
            if (gate_count[s] == 4'd0) begin
              gate_state[s] <= GATE_OFF;
              gate_enable_q[s] <= 1'b0;
            end else begin
              gate_count[s] <= gate_count[s] - 4'd1;
            end
          end
          GATE_OFF: begin
            if (sc_enable[s]) begin
              gate_state[s] <= GATE_OPENING;
              gate_count[s] <= 4'd3;
              gate_enable_q[s] <= 1'b1;
            end
          end
          default: begin
            if (gate_count[s] == 4'd0) begin
              gate_state[s] <= GATE_ON;
            end else begin
              gate_count[s] <= gate_count[s] - 4'd1;
            end
          end
        endcase
      end
    end
  end

  assign gate_enable = gate_enable_q;
  assign sc_on = gate_on;

  // Accepted markers and partition commands
  logic [7:0] accept;
  logic [7:0] start;

  always_comb begin
    for (int s = 0; s < SUBCARRIERS; s++) begin
      accept[s] = mark_valid[s] & gate_on[s] & sc_enable[s];
      start[s] = accept[s] & mark_start[s];
      if (flush_now[s]) begin
        ctx_cmd[2*s +: 2] = CTX_FLUSH;
      end else if (start[s]) begin
        ctx_cmd[2*s +: 2] = CTX_START;
      end else if (accept[s]) begin
        ctx_cmd[2*s +: 2] = CTX_END;
      end else begin
        ctx_cmd[2*s +: 2] = CTX_NONE;
      end
      ctx_leaf[7*s +: 7] = mark_leaf[s];
    end
  end

  assign sc_clear = accept | disable_now;

  // Accepted markers for the tables
  logic [7:0] table_accept;
  logic [7:0] table_start;
  logic [7:0] table_clear;

  always_comb begin
    for (int s = 0; s < SUBCARRIERS; s++) begin
      table_accept[s] = table_mark_valid[s] & gate_on[s] & sc_enable[s];
      table_start[s] = table_accept[s] & table_mark_start[s];
    end
  end

  assign table_clear = table_accept | disable_now;

  // Subcarrier and slot tables
  logic [7:0] live;
  logic [6:0] leaf [SUBCARRIERS];
  logic [2:0] leaf_slot [SUBCARRIERS];
  logic [2:0] cur;
  logic [SLOTS-1:0] slot_busy;
  logic [6:0] slot_leaf [SLOTS];

  // Slot of each start marker's leaf, if it already holds one
  logic [SLOTS-1:0] mark_match [SUBCARRIERS];
  logic [7:0] held;
  logic [2:0] held_slot [SUBCARRIERS];

  always_comb begin
    for (int s = 0; s < SUBCARRIERS; s++) begin
      held_slot[s] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        mark_match[s][k] = slot_busy[k] & (slot_leaf[k] == table_mark_leaf[s]);
        held_slot[s] = held_slot[s] | ({3{mark_match[s][k]}} & 3'(k));
      end
      held[s] = |mark_match[s];
    end
  end

  // Requests, one per new leaf
  logic [7:0] same_leaf [SUBCARRIERS];
  logic [7:0] request;

  always_comb begin
    for (int s = 0; s < SUBCARRIERS; s++) begin
      for (int r = 0; r < SUBCARRIERS; r++) begin
        if (r < s) begin
          same_leaf[s][r] = table_start[r] & (table_mark_leaf[r] == table_mark_leaf[s]);
        end else begin
          same_leaf[s][r] = 1'b0;
        end
      end
      request[s] = table_start[s] & ~held[s] & ~(|same_leaf[s]);
    end
  end

  // Slots kept after this cycle's markers
  logic [SLOTS-1:0] keep;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      keep[k] = 1'b0;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        keep[k] = keep[k] | (table_start[s] & mark_match[s][k]);
        keep[k] = keep[k] | (live[s] & ~table_clear[s] & (leaf_slot[s] == 3'(k)));
      end
      keep[k] = keep[k] & slot_busy[k];
    end
  end

  // Rank matching. The free slot at service position p (counted from cur)
  // takes the request whose rank in subcarrier order equals the number of free
  // slots ahead of it. Both ranks are short popcounts, so no chain of
  // priority encoders forms.
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] ahead [SLOTS];
  logic [2:0] free_rank [SLOTS];
  logic [2:0] request_rank [SUBCARRIERS];
  logic [7:0] grant [SLOTS];
  logic [SLOTS-1:0] granted;
  logic [6:0] granted_leaf [SLOTS];
  logic [2:0] grant_slot [SUBCARRIERS];

  always_comb begin
    free = ~keep;
    for (int k = 0; k < SLOTS; k++) begin
      for (int j = 0; j < SLOTS; j++) begin
        ahead[k][j] = 3'(j - 32'(cur)) < 3'(k - 32'(cur));
      end
      free_rank[k] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        free_rank[k] = free_rank[k] + 3'(free[j] & ahead[k][j]);
      end
    end
    for (int s = 0; s < SUBCARRIERS; s++) begin
      request_rank[s] = '0;
      for (int r = 0; r < s; r++) begin
        request_rank[s] = request_rank[s] + 3'(request[r]);
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      granted_leaf[k] = '0;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        grant[k][s] = free[k] & request[s] & (free_rank[k] == request_rank[s]);
        granted_leaf[k] = granted_leaf[k] | ({7{grant[k][s]}} & table_mark_leaf[s]);
      end
      granted[k] = |grant[k];
    end
    for (int s = 0; s < SUBCARRIERS; s++) begin
      grant_slot[s] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        grant_slot[s] = grant_slot[s] | ({3{grant[k][s]}} & 3'(k));
      end
    end
  end

  // Slot of every start marker after allocation. A repeated start for a leaf
  // takes the slot granted to the lowest subcarrier with that leaf.
  logic [2:0] start_slot [SUBCARRIERS];

  always_comb begin
    for (int s = 0; s < SUBCARRIERS; s++) begin
      start_slot[s] = held_slot[s];
      if (!held[s]) begin
        start_slot[s] = request[s] ? grant_slot[s] : 3'd0;
        for (int r = 0; r < s; r++) begin
          start_slot[s] = start_slot[s] | ({3{same_leaf[s][r] & request[r]}} & grant_slot[r]);
        end
      end
    end
  end

  // Subcarrier state after this cycle's markers
  logic [7:0] live_next;
  logic [6:0] leaf_next [SUBCARRIERS];

  always_comb begin
    for (int s = 0; s < SUBCARRIERS; s++) begin
      if (disable_now[s]) begin
        live_next[s] = 1'b0;
      end else if (table_accept[s]) begin
        live_next[s] = table_mark_start[s];
      end else begin
        live_next[s] = live[s];
      end
      leaf_next[s] = table_start[s] ? table_mark_leaf[s] : leaf[s];
    end
  end

  // Table update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur <= '0;
      live <= '0;
      slot_busy <= '0;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        leaf[s] <= '0;
        leaf_slot[s] <= '0;
      end
      for (int k = 0; k < SLOTS; k++) begin
        slot_leaf[k] <= '0;
      end
    end else begin
      cur <= cur + 3'd1;
      slot_busy <= keep | granted;
      for (int k = 0; k < SLOTS; k++) begin
        if (granted[k]) begin
          slot_leaf[k] <= granted_leaf[k];
        end
      end
      live <= live_next;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        leaf[s] <= leaf_next[s];
        if (table_start[s]) begin
          leaf_slot[s] <= start_slot[s];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SUBCARRIERS; s++) begin
      sc_leaf[7*s +: 7] = leaf[s];
      sc_leaf_next[7*s +: 7] = leaf_next[s];
    end
  end

  assign sc_live = live;
  assign sc_live_next = live_next;

  // Service of this cycle. Slot cur is always first in service order, so a
  // request takes it by bypass exactly when it is free and some request exists,
  // and then the lowest request is the one.
  logic [6:0] first_leaf;

  always_comb begin
    first_leaf = '0;
    for (int s = SUBCARRIERS - 1; s >= 0; s--) begin
      if (request[s]) begin
        first_leaf = table_mark_leaf[s];
      end
    end
  end

  assign srv_bypass = free[cur] & (|request);
  assign srv_valid = srv_bypass | slot_busy[cur];
  assign srv_leaf = srv_bypass ? first_leaf : slot_leaf[cur];

  // A live subcarrier's leaf always holds a busy slot, so slot_busy[cur] need
  // not be checked here, which keeps the combiner's sum path short.
  always_comb begin
    for (int s = 0; s < SUBCARRIERS; s++) begin
      srv_take[s] = live[s] & (leaf_slot[s] == cur);
    end
  end

endmodule
