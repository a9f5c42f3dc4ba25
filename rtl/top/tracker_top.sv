// Top of the tracker with the clock trunk, the shared units on gclk_top, the
// AHB register slave and the eight subcarrier partitions
module tracker_top (
  // Clocks and resets
  input  logic          dsp_clk,
  input  logic          dsp_rst_n,
  input  logic          hclk,
  input  logic          hclk_rst_n,

  // Samples and markers
  input  logic [2047:0] smp_data,
  input  logic [7:0]    smp_valid,
  input  logic [7:0]    mrk_valid,
  input  logic [7:0]    mrk_start,
  input  logic [55:0]   mrk_leaf,

  // Commands and carrier recovery
  output logic [191:0]  cmd_delay,
  output logic [191:0]  cmd_freq,
  output logic [7:0]    crx_lock,
  output logic [151:0]  crx_freq,

  // AHB-Lite
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  // Test
  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  // The top's own chains are stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]   scan_out
);

  // Clocks and resets
  logic [7:0] gclk_sc;
  logic gclk_top;
  logic hclk_root;
  logic rst_top_n;
  logic [7:0] rst_sc_n;
  logic hclk_rst_sync_n;

  // Context manager
  logic [15:0] ctx_cmd;
  logic [55:0] ctx_leaf;
  logic [7:0] sc_live;
  logic [55:0] sc_leaf;
  logic [7:0] sc_live_next;
  logic [55:0] sc_leaf_next;
  logic [7:0] sc_clear;
  logic [7:0] srv_take;
  logic srv_bypass;
  logic srv_valid;
  logic [6:0] srv_leaf;
  logic [7:0] gate_enable;
  logic [7:0] sc_on;

  // Combiner and master loop
  logic [22:0] sum_timing;
  logic [22:0] sum_freq;
  logic [3:0] sum_count;
  logic m2_valid;
  logic [6:0] m2_leaf;
  logic wb_valid;
  logic [6:0] wb_leaf;
  logic [23:0] wb_phase;
  logic [23:0] wb_freq;

  // Partition outputs
  logic [7:0] err_valid;
  logic [55:0] err_leaf;
  logic [127:0] err_timing;
  logic [127:0] err_freq;
  logic [7:0] dif_valid;
  logic [55:0] dif_leaf;
  logic [127:0] dif_delay;
  logic [127:0] dif_freq;
  logic [255:0] sts_symbols;
  logic [7:0] sts_lock;
  logic [127:0] sts_skew;

  // Status rows
  logic status_snap;
  logic status_select_valid;
  logic status_select_status;
  logic [2:0] status_select_subcarrier;
  logic [127:0] status_chain;

  // Configuration
  logic [7:0] sc_enable;
  logic [4:0] cfg_mst_kp;
  logic [4:0] cfg_mst_ki;
  logic [4:0] cfg_mst_ratio;
  logic [3:0] cfg_mst_gear_max;
  logic [11:0] cfg_mst_gear_len;
  logic [3:0] cfg_dif_kp;
  logic [3:0] cfg_dif_kt;
  logic [3:0] cfg_dif_kf;
  logic [3:0] cfg_skew_shift;
  logic [11:0] cfg_lock_thresh;
  logic [7:0] cfg_lock_count;

  clock_trunk u_clock_trunk (
    .dsp_clk         (dsp_clk),
    .hclk            (hclk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .dsp_rst_n       (dsp_rst_n),
    .hclk_rst_n      (hclk_rst_n),
    .gate_enable     (gate_enable),
    .gclk_sc         (gclk_sc),
    .gclk_top        (gclk_top),
    .hclk_root       (hclk_root),
    .rst_top_n       (rst_top_n),
    .rst_sc_n        (rst_sc_n),
    .hclk_rst_sync_n (hclk_rst_sync_n)
  );

  ctx_manager u_ctx_manager (
    .clk          (gclk_top),
    .rst_n        (rst_top_n),
    .mrk_valid    (mrk_valid),
    .mrk_start    (mrk_start),
    .mrk_leaf     (mrk_leaf),
    .sc_enable    (sc_enable),
    .ctx_cmd      (ctx_cmd),
    .ctx_leaf     (ctx_leaf),
    .sc_live      (sc_live),
    .sc_leaf      (sc_leaf),
    .sc_live_next (sc_live_next),
    .sc_leaf_next (sc_leaf_next),
    .sc_clear     (sc_clear),
    .srv_take     (srv_take),
    .srv_bypass   (srv_bypass),
    .srv_valid    (srv_valid),
    .srv_leaf     (srv_leaf),
    .gate_enable  (gate_enable),
    .sc_on        (sc_on)
  );

  err_combiner u_err_combiner (
    .clk        (gclk_top),
    .rst_n      (rst_top_n),
    .err_valid  (err_valid),
    .err_leaf   (err_leaf),
    .err_timing (err_timing),
    .err_freq   (err_freq),
    .sc_live    (sc_live),
    .sc_leaf    (sc_leaf),
    .sc_clear   (sc_clear),
    .srv_take   (srv_take),
    .srv_bypass (srv_bypass),
    .sum_timing (sum_timing),
    .sum_freq   (sum_freq),
    .sum_count  (sum_count)
  );

  master_loop u_master_loop (
    .clk          (gclk_top),
    .rst_n        (rst_top_n),
    .srv_valid    (srv_valid),
    .srv_leaf     (srv_leaf),
    .sum_timing   (sum_timing),
    .sum_freq     (sum_freq),
    .sum_count    (sum_count),
    .cfg_kp       (cfg_mst_kp),
    .cfg_ki       (cfg_mst_ki),
    .cfg_ratio    (cfg_mst_ratio),
    .cfg_gear_max (cfg_mst_gear_max),
    .cfg_gear_len (cfg_mst_gear_len),
    .m2_valid     (m2_valid),
    .m2_leaf      (m2_leaf),
    .wb_valid     (wb_valid),
    .wb_leaf      (wb_leaf),
    .wb_phase     (wb_phase),
    .wb_freq      (wb_freq)
  );

  cmd_builder u_cmd_builder (
    .clk          (gclk_top),
    .rst_n        (rst_top_n),
    .m2_valid     (m2_valid),
    .m2_leaf      (m2_leaf),
    .wb_phase     (wb_phase),
    .wb_freq      (wb_freq),
    .sc_live_next (sc_live_next),
    .sc_leaf_next (sc_leaf_next),
    .dif_delay    (dif_delay),
    .dif_freq     (dif_freq),
    .sts_lock     (sts_lock),
    .cmd_delay    (cmd_delay),
    .cmd_freq     (cmd_freq),
    .crx_lock     (crx_lock),
    .crx_freq     (crx_freq)
  );

  ahb_regs u_ahb_regs (
    .hclk                     (hclk_root),
    .hclk_rst_n               (hclk_rst_sync_n),
    .clk                      (gclk_top),
    .rst_n                    (rst_top_n),
    .ahb_hsel                 (ahb_hsel),
    .ahb_haddr                (ahb_haddr),
    .ahb_htrans               (ahb_htrans),
    .ahb_hwrite               (ahb_hwrite),
    .ahb_hsize                (ahb_hsize),
    .ahb_hwdata               (ahb_hwdata),
    .ahb_hready               (ahb_hready),
    .ahb_hrdata               (ahb_hrdata),
    .ahb_hreadyout            (ahb_hreadyout),
    .ahb_hresp                (ahb_hresp),
    .sc_enable                (sc_enable),
    .cfg_mst_kp               (cfg_mst_kp),
    .cfg_mst_ki               (cfg_mst_ki),
    .cfg_mst_ratio            (cfg_mst_ratio),
    .cfg_mst_gear_max         (cfg_mst_gear_max),
    .cfg_mst_gear_len         (cfg_mst_gear_len),
    .cfg_dif_kp               (cfg_dif_kp),
    .cfg_dif_kt               (cfg_dif_kt),
    .cfg_dif_kf               (cfg_dif_kf),
    .cfg_skew_shift           (cfg_skew_shift),
    .cfg_lock_thresh          (cfg_lock_thresh),
    .cfg_lock_count           (cfg_lock_count),
    .gate_enable              (gate_enable),
    .sc_on                    (sc_on),
    .sc_live                  (sc_live),
    .status_snap              (status_snap),
    .status_select_valid      (status_select_valid),
    .status_select_status     (status_select_status),
    .status_select_subcarrier (status_select_subcarrier),
    .status_word              (status_chain[127:96])
  );

  // Status rows, one beside each partition row, chained from south to north

  status_row #(
    .ROW (0)
  ) u_status_row0 (
    .clk               (gclk_top),
    .rst_n             (rst_top_n),
    .snap              (status_snap),
    .select_valid      (status_select_valid),
    .select_status     (status_select_status),
    .select_subcarrier (status_select_subcarrier),
    .sts_symbols       ({sts_symbols[159:128], sts_symbols[31:0]}),
    .sts_skew          ({sts_skew[79:64], sts_skew[15:0]}),
    .dif_leaf          ({dif_leaf[34:28], dif_leaf[6:0]}),
    .dif_valid         ({dif_valid[4], dif_valid[0]}),
    .sts_lock          ({sts_lock[4], sts_lock[0]}),
    .chain_in          (32'h0),
    .chain_out         (status_chain[31:0])
  );

  status_row #(
    .ROW (1)
  ) u_status_row1 (
    .clk               (gclk_top),
    .rst_n             (rst_top_n),
    .snap              (status_snap),
    .select_valid      (status_select_valid),
    .select_status     (status_select_status),
    .select_subcarrier (status_select_subcarrier),
    .sts_symbols       ({sts_symbols[191:160], sts_symbols[63:32]}),
    .sts_skew          ({sts_skew[95:80], sts_skew[31:16]}),
    .dif_leaf          ({dif_leaf[41:35], dif_leaf[13:7]}),
    .dif_valid         ({dif_valid[5], dif_valid[1]}),
    .sts_lock          ({sts_lock[5], sts_lock[1]}),
    .chain_in          (status_chain[31:0]),
    .chain_out         (status_chain[63:32])
  );

  status_row #(
    .ROW (2)
  ) u_status_row2 (
    .clk               (gclk_top),
    .rst_n             (rst_top_n),
    .snap              (status_snap),
    .select_valid      (status_select_valid),
    .select_status     (status_select_status),
    .select_subcarrier (status_select_subcarrier),
    .sts_symbols       ({sts_symbols[223:192], sts_symbols[95:64]}),
    .sts_skew          ({sts_skew[111:96], sts_skew[47:32]}),
    .dif_leaf          ({dif_leaf[48:42], dif_leaf[20:14]}),
    .dif_valid         ({dif_valid[6], dif_valid[2]}),
    .sts_lock          ({sts_lock[6], sts_lock[2]}),
    .chain_in          (status_chain[63:32]),
    .chain_out         (status_chain[95:64])
  );

  status_row #(
    .ROW (3)
  ) u_status_row3 (
    .clk               (gclk_top),
    .rst_n             (rst_top_n),
    .snap              (status_snap),
    .select_valid      (status_select_valid),
    .select_status     (status_select_status),
    .select_subcarrier (status_select_subcarrier),
    .sts_symbols       ({sts_symbols[255:224], sts_symbols[127:96]}),
    .sts_skew          ({sts_skew[127:112], sts_skew[63:48]}),
    .dif_leaf          ({dif_leaf[55:49], dif_leaf[27:21]}),
    .dif_valid         ({dif_valid[7], dif_valid[3]}),
    .sts_lock          ({sts_lock[7], sts_lock[3]}),
    .chain_in          (status_chain[95:64]),
    .chain_out         (status_chain[127:96])
  );

  // Subcarrier partitions

  tracker_sc u_sc0 (
    .clk             (gclk_sc[0]),
    .rst_n           (rst_sc_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .smp_data        (smp_data[255:0]),
    .smp_valid       (smp_valid[0]),
    .ctx_cmd         (ctx_cmd[1:0]),
    .ctx_leaf        (ctx_leaf[6:0]),
    .mst_valid       (wb_valid),
    .mst_leaf        (wb_leaf),
    .err_valid       (err_valid[0]),
    .err_leaf        (err_leaf[6:0]),
    .err_timing      (err_timing[15:0]),
    .err_freq        (err_freq[15:0]),
    .dif_valid       (dif_valid[0]),
    .dif_leaf        (dif_leaf[6:0]),
    .dif_delay       (dif_delay[15:0]),
    .dif_freq        (dif_freq[15:0]),
    .cfg_dif_kp      (cfg_dif_kp),
    .cfg_dif_kt      (cfg_dif_kt),
    .cfg_dif_kf      (cfg_dif_kf),
    .cfg_skew_shift  (cfg_skew_shift),
    .cfg_lock_thresh (cfg_lock_thresh),
    .cfg_lock_count  (cfg_lock_count),
    .sts_symbols     (sts_symbols[31:0]),
    .sts_lock        (sts_lock[0]),
    .sts_skew        (sts_skew[15:0])
  );

  tracker_sc u_sc1 (
    .clk             (gclk_sc[1]),
    .rst_n           (rst_sc_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .smp_data        (smp_data[511:256]),
    .smp_valid       (smp_valid[1]),
    .ctx_cmd         (ctx_cmd[3:2]),
    .ctx_leaf        (ctx_leaf[13:7]),
    .mst_valid       (wb_valid),
    .mst_leaf        (wb_leaf),
    .err_valid       (err_valid[1]),
    .err_leaf        (err_leaf[13:7]),
    .err_timing      (err_timing[31:16]),
    .err_freq        (err_freq[31:16]),
    .dif_valid       (dif_valid[1]),
    .dif_leaf        (dif_leaf[13:7]),
    .dif_delay       (dif_delay[31:16]),
    .dif_freq        (dif_freq[31:16]),
    .cfg_dif_kp      (cfg_dif_kp),
    .cfg_dif_kt      (cfg_dif_kt),
    .cfg_dif_kf      (cfg_dif_kf),
    .cfg_skew_shift  (cfg_skew_shift),
    .cfg_lock_thresh (cfg_lock_thresh),
    .cfg_lock_count  (cfg_lock_count),
    .sts_symbols     (sts_symbols[63:32]),
    .sts_lock        (sts_lock[1]),
    .sts_skew        (sts_skew[31:16])
  );

  tracker_sc u_sc2 (
    .clk             (gclk_sc[2]),
    .rst_n           (rst_sc_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .smp_data        (smp_data[767:512]),
    .smp_valid       (smp_valid[2]),
    .ctx_cmd         (ctx_cmd[5:4]),
    .ctx_leaf        (ctx_leaf[20:14]),
    .mst_valid       (wb_valid),
    .mst_leaf        (wb_leaf),
    .err_valid       (err_valid[2]),
    .err_leaf        (err_leaf[20:14]),
    .err_timing      (err_timing[47:32]),
    .err_freq        (err_freq[47:32]),
    .dif_valid       (dif_valid[2]),
    .dif_leaf        (dif_leaf[20:14]),
    .dif_delay       (dif_delay[47:32]),
    .dif_freq        (dif_freq[47:32]),
    .cfg_dif_kp      (cfg_dif_kp),
    .cfg_dif_kt      (cfg_dif_kt),
    .cfg_dif_kf      (cfg_dif_kf),
    .cfg_skew_shift  (cfg_skew_shift),
    .cfg_lock_thresh (cfg_lock_thresh),
    .cfg_lock_count  (cfg_lock_count),
    .sts_symbols     (sts_symbols[95:64]),
    .sts_lock        (sts_lock[2]),
    .sts_skew        (sts_skew[47:32])
  );

  tracker_sc u_sc3 (
    .clk             (gclk_sc[3]),
    .rst_n           (rst_sc_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .smp_data        (smp_data[1023:768]),
    .smp_valid       (smp_valid[3]),
    .ctx_cmd         (ctx_cmd[7:6]),
    .ctx_leaf        (ctx_leaf[27:21]),
    .mst_valid       (wb_valid),
    .mst_leaf        (wb_leaf),
    .err_valid       (err_valid[3]),
    .err_leaf        (err_leaf[27:21]),
    .err_timing      (err_timing[63:48]),
    .err_freq        (err_freq[63:48]),
    .dif_valid       (dif_valid[3]),
    .dif_leaf        (dif_leaf[27:21]),
    .dif_delay       (dif_delay[63:48]),
    .dif_freq        (dif_freq[63:48]),
    .cfg_dif_kp      (cfg_dif_kp),
    .cfg_dif_kt      (cfg_dif_kt),
    .cfg_dif_kf      (cfg_dif_kf),
    .cfg_skew_shift  (cfg_skew_shift),
    .cfg_lock_thresh (cfg_lock_thresh),
    .cfg_lock_count  (cfg_lock_count),
    .sts_symbols     (sts_symbols[127:96]),
    .sts_lock        (sts_lock[3]),
    .sts_skew        (sts_skew[63:48])
  );

  tracker_sc u_sc4 (
    .clk             (gclk_sc[4]),
    .rst_n           (rst_sc_n[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .smp_data        (smp_data[1279:1024]),
    .smp_valid       (smp_valid[4]),
    .ctx_cmd         (ctx_cmd[9:8]),
    .ctx_leaf        (ctx_leaf[34:28]),
    .mst_valid       (wb_valid),
    .mst_leaf        (wb_leaf),
    .err_valid       (err_valid[4]),
    .err_leaf        (err_leaf[34:28]),
    .err_timing      (err_timing[79:64]),
    .err_freq        (err_freq[79:64]),
    .dif_valid       (dif_valid[4]),
    .dif_leaf        (dif_leaf[34:28]),
    .dif_delay       (dif_delay[79:64]),
    .dif_freq        (dif_freq[79:64]),
    .cfg_dif_kp      (cfg_dif_kp),
    .cfg_dif_kt      (cfg_dif_kt),
    .cfg_dif_kf      (cfg_dif_kf),
    .cfg_skew_shift  (cfg_skew_shift),
    .cfg_lock_thresh (cfg_lock_thresh),
    .cfg_lock_count  (cfg_lock_count),
    .sts_symbols     (sts_symbols[159:128]),
    .sts_lock        (sts_lock[4]),
    .sts_skew        (sts_skew[79:64])
  );

  tracker_sc u_sc5 (
    .clk             (gclk_sc[5]),
    .rst_n           (rst_sc_n[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .smp_data        (smp_data[1535:1280]),
    .smp_valid       (smp_valid[5]),
    .ctx_cmd         (ctx_cmd[11:10]),
    .ctx_leaf        (ctx_leaf[41:35]),
    .mst_valid       (wb_valid),
    .mst_leaf        (wb_leaf),
    .err_valid       (err_valid[5]),
    .err_leaf        (err_leaf[41:35]),
    .err_timing      (err_timing[95:80]),
    .err_freq        (err_freq[95:80]),
    .dif_valid       (dif_valid[5]),
    .dif_leaf        (dif_leaf[41:35]),
    .dif_delay       (dif_delay[95:80]),
    .dif_freq        (dif_freq[95:80]),
    .cfg_dif_kp      (cfg_dif_kp),
    .cfg_dif_kt      (cfg_dif_kt),
    .cfg_dif_kf      (cfg_dif_kf),
    .cfg_skew_shift  (cfg_skew_shift),
    .cfg_lock_thresh (cfg_lock_thresh),
    .cfg_lock_count  (cfg_lock_count),
    .sts_symbols     (sts_symbols[191:160]),
    .sts_lock        (sts_lock[5]),
    .sts_skew        (sts_skew[95:80])
  );

  tracker_sc u_sc6 (
    .clk             (gclk_sc[6]),
    .rst_n           (rst_sc_n[6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .smp_data        (smp_data[1791:1536]),
    .smp_valid       (smp_valid[6]),
    .ctx_cmd         (ctx_cmd[13:12]),
    .ctx_leaf        (ctx_leaf[48:42]),
    .mst_valid       (wb_valid),
    .mst_leaf        (wb_leaf),
    .err_valid       (err_valid[6]),
    .err_leaf        (err_leaf[48:42]),
    .err_timing      (err_timing[111:96]),
    .err_freq        (err_freq[111:96]),
    .dif_valid       (dif_valid[6]),
    .dif_leaf        (dif_leaf[48:42]),
    .dif_delay       (dif_delay[111:96]),
    .dif_freq        (dif_freq[111:96]),
    .cfg_dif_kp      (cfg_dif_kp),
    .cfg_dif_kt      (cfg_dif_kt),
    .cfg_dif_kf      (cfg_dif_kf),
    .cfg_skew_shift  (cfg_skew_shift),
    .cfg_lock_thresh (cfg_lock_thresh),
    .cfg_lock_count  (cfg_lock_count),
    .sts_symbols     (sts_symbols[223:192]),
    .sts_lock        (sts_lock[6]),
    .sts_skew        (sts_skew[111:96])
  );

  tracker_sc u_sc7 (
    .clk             (gclk_sc[7]),
    .rst_n           (rst_sc_n[7]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .smp_data        (smp_data[2047:1792]),
    .smp_valid       (smp_valid[7]),
    .ctx_cmd         (ctx_cmd[15:14]),
    .ctx_leaf        (ctx_leaf[55:49]),
    .mst_valid       (wb_valid),
    .mst_leaf        (wb_leaf),
    .err_valid       (err_valid[7]),
    .err_leaf        (err_leaf[55:49]),
    .err_timing      (err_timing[127:112]),
    .err_freq        (err_freq[127:112]),
    .dif_valid       (dif_valid[7]),
    .dif_leaf        (dif_leaf[55:49]),
    .dif_delay       (dif_delay[127:112]),
    .dif_freq        (dif_freq[127:112]),
    .cfg_dif_kp      (cfg_dif_kp),
    .cfg_dif_kt      (cfg_dif_kt),
    .cfg_dif_kf      (cfg_dif_kf),
    .cfg_skew_shift  (cfg_skew_shift),
    .cfg_lock_thresh (cfg_lock_thresh),
    .cfg_lock_count  (cfg_lock_count),
    .sts_symbols     (sts_symbols[255:224]),
    .sts_lock        (sts_lock[7]),
    .sts_skew        (sts_skew[127:112])
  );

  // Top chains
  assign scan_out[35:32] = 4'b0000;

endmodule
