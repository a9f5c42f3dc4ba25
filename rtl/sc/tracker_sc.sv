// Subcarrier partition of the tracker, placed once per subcarrier.
// Samples of both polarizations give a Gardner timing error and a CORDIC
// frequency error every cycle, tagged with the leaf of their burst. The errors
// drive the differential loops of the leaf that is loaded, whose word is
// swapped with the partition's context SRAM when the burst's leaf changes.
module tracker_sc
  import tracker_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Scan is stitched in the layout flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           scan_out,

  input  logic [255:0]         smp_data,
  input  logic                 smp_valid,

  input  logic [1:0]           ctx_cmd,
  input  logic [LEAF_BITS-1:0] ctx_leaf,
  input  logic                 mst_valid,
  input  logic [LEAF_BITS-1:0] mst_leaf,

  output logic                 err_valid,
  output logic [LEAF_BITS-1:0] err_leaf,
  output logic [15:0]          err_timing,
  output logic [15:0]          err_freq,

  output logic                 dif_valid,
  output logic [LEAF_BITS-1:0] dif_leaf,
  output logic [15:0]          dif_delay,
  output logic [15:0]          dif_freq,

  input  logic [3:0]           cfg_dif_kp,
  input  logic [3:0]           cfg_dif_kt,
  input  logic [3:0]           cfg_dif_kf,
  input  logic [3:0]           cfg_skew_shift,
  input  logic [11:0]          cfg_lock_thresh,
  input  logic [7:0]           cfg_lock_count,

  output logic [31:0]          sts_symbols,
  output logic                 sts_lock,
  output logic [15:0]          sts_skew
);

  logic [159:0]         symbols;
  logic [32*TED_SYMBOLS-1:0] middles;
  logic [1:0]           cmd1;
  logic [LEAF_BITS-1:0] leaf1;
  logic [LEAF_BITS-1:0] tag1;
  logic                 valid1;

  logic signed [15:0]   t_err;
  logic signed [15:0]   f_err;

  logic [LEAF_BITS-1:0] tag5;
  logic [63:0]          word;
  logic                 word_loaded;
  logic [LEAF_BITS-1:0] word_leaf;
  logic                 update;
  logic                 loaded;

  logic signed [19:0]   dt;
  logic signed [19:0]   df;
  logic signed [15:0]   skew;
  logic [7:0]           lock;

  assign scan_out = '0;

  // Front end
  sample_frontend u_frontend (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .ctx_cmd     (ctx_cmd),
    .ctx_leaf    (ctx_leaf),
    .symbols     (symbols),
    .middles     (middles),
    .cmd1        (cmd1),
    .leaf1       (leaf1),
    .tag1        (tag1),
    .valid1      (valid1),
    .sts_symbols (sts_symbols)
  );

  // Detectors
  gardner_ted u_gardner (
    .clk     (clk),
    .symbols (symbols[32*(TED_SYMBOLS+1)-1:0]),
    .middles (middles),
    .t_err   (t_err)
  );

  freq_detector u_freq (
    .clk     (clk),
    .symbols (symbols),
    .f_err   (f_err)
  );

  // Context and loops
  sc_context u_context (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd1        (cmd1),
    .leaf1       (leaf1),
    .tag1        (tag1),
    .valid1      (valid1),
    .live_word   ({lock, skew, df, dt}),
    .tag5        (tag5),
    .word        (word),
    .word_loaded (word_loaded),
    .word_leaf   (word_leaf),
    .update      (update),
    .loaded      (loaded),
    .dif_valid   (dif_valid),
    .dif_leaf    (dif_leaf)
  );

  diff_loops u_loops (
    .clk             (clk),
    .rst_n           (rst_n),
    .update          (update),
    .t_err           (t_err),
    .f_err           (f_err),
    .tag5            (tag5),
    .word_dt         (word[19:0]),
    .word_df         (word[39:20]),
    .word_lock       (word[63:56]),
    .loaded          (loaded),
    .cfg_dif_kp      (cfg_dif_kp),
    .cfg_dif_kt      (cfg_dif_kt),
    .cfg_dif_kf      (cfg_dif_kf),
    .cfg_lock_thresh (cfg_lock_thresh),
    .cfg_lock_count  (cfg_lock_count),
    .dt              (dt),
    .df              (df),
    .lock            (lock),
    .err_valid       (err_valid),
    .err_leaf        (err_leaf),
    .err_timing      (err_timing),
    .err_freq        (err_freq),
    .dif_delay       (dif_delay),
    .dif_freq        (dif_freq),
    .sts_lock        (sts_lock)
  );

  skew_estimator u_skew (
    .clk            (clk),
    .rst_n          (rst_n),
    .mst_valid      (mst_valid),
    .mst_leaf       (mst_leaf),
    .word_loaded    (word_loaded),
    .word_leaf      (word_leaf),
    .dt_coarse      (word[19:4]),
    .word_skew      (word[55:40]),
    .cfg_skew_shift (cfg_skew_shift),
    .skew           (skew),
    .sts_skew       (sts_skew)
  );

endmodule
