// Command builder. Each subcarrier holds the master phase and frequency of
// its leaf, refreshed whenever the master loop writes that leaf back, and
// adds the partition's differential delay and frequency. The sums are
// registered, then loaded into the west command and east output registers.
// Which subcarriers the write stage refreshes is decided a cycle ahead, from the
// service in M2 and the subcarrier state that this cycle's markers leave.
module cmd_builder (
  input  logic         clk,
  input  logic         rst_n,

  // Master loop, M2 and write stage
  input  logic         m2_valid,
  input  logic [6:0]   m2_leaf,
  input  logic [23:0]  wb_phase,
  input  logic [23:0]  wb_freq,

  // Subcarrier state after this cycle's markers
  input  logic [7:0]   sc_live_next,
  input  logic [55:0]  sc_leaf_next,

  // Partitions
  input  logic [127:0] dif_delay,
  input  logic [127:0] dif_freq,
  input  logic [7:0]   sts_lock,

  // Outputs
  output logic [191:0] cmd_delay,
  output logic [191:0] cmd_freq,
  output logic [7:0]   crx_lock,
  output logic [151:0] crx_freq
);

  logic [191:0] phase;
  logic [191:0] freq;
  logic [191:0] phase_next;
  logic [191:0] freq_next;
  logic [191:0] sum_delay;
  logic [191:0] sum_freq;
  logic [7:0] lock;
  logic [7:0] refresh;

  // Subcarriers of the leaf that reaches the write stage at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        refresh[s] <= m2_valid && sc_live_next[s] && (sc_leaf_next[7 * s +: 7] == m2_leaf);
      end
    end
  end

  // Master state after the write stage
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      phase_next[24 * s +: 24] = refresh[s] ? wb_phase : phase[24 * s +: 24];
      freq_next[24 * s +: 24] = refresh[s] ? wb_freq : freq[24 * s +: 24];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      freq <= '0;
    end else begin
      phase <= phase_next;
      freq <= freq_next;
    end
  end

  // Sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_delay <= '0;
      sum_freq <= '0;
      lock <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        sum_delay[24 * s +: 24] <= phase_next[24 * s +: 24] + {{8{dif_delay[16 * s + 15]}}, dif_delay[16 * s +: 16]};
        sum_freq[24 * s +: 24] <= freq_next[24 * s +: 24] + {{8{dif_freq[16 * s + 15]}}, dif_freq[16 * s +: 16]};
      end
      lock <= sts_lock;
    end
  end

  // West and east output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_delay <= '0;
      cmd_freq <= '0;
      crx_lock <= '0;
      crx_freq <= '0;
    end else begin
      cmd_delay <= sum_delay;
      cmd_freq <= sum_freq;
      crx_lock <= lock;
      for (int s = 0; s < 8; s++) begin
        crx_freq[19 * s +: 19] <= sum_freq[24 * s + 5 +: 19];
      end
    end
  end

endmodule
