// Skew of the loaded leaf, following its delay integrator at each master update
module skew_estimator
  import tracker_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 mst_valid,
  input  logic [LEAF_BITS-1:0] mst_leaf,

  input  logic                 word_loaded,
  input  logic [LEAF_BITS-1:0] word_leaf,
  input  logic signed [15:0]   dt_coarse,
  input  logic signed [15:0]   word_skew,
  input  logic [3:0]           cfg_skew_shift,

  output logic signed [15:0]   skew,
  output logic signed [15:0]   sts_skew
);

  logic                 master_valid;
  logic [LEAF_BITS-1:0] master_leaf;
  logic                 follow;
  logic signed [16:0]   difference;
  logic signed [16:0]   step;
  logic signed [15:0]   skew_next;

  // Master strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      master_valid <= 1'b0;
    end else begin
      master_valid <= mst_valid;
    end
  end

  always_ff @(posedge clk) begin
    master_leaf <= mst_leaf;
  end

  // Follow the delay integrator
  assign follow = master_valid && word_loaded && (master_leaf == word_leaf);
  assign difference = 17'(dt_coarse) - 17'(word_skew);
  assign step = difference >>> cfg_skew_shift;

  // The sum lies between the old skew and asr(dt, 4), so it needs no clamp.
  assign skew_next = 16'(17'(word_skew) + step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew <= '0;
      sts_skew <= '0;
    end else begin
      skew <= follow ? skew_next : word_skew;
      sts_skew <= skew;
    end
  end

endmodule
