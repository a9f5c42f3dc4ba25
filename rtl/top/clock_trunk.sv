// Clock roots, regional gates and reset synchronizers. Both roots select
// scan_clk in test mode. The dsp trunk feeds nine regional gates, one per
// partition and one for the top logic, whose enable is tied high. The dsp
// reset is synchronized once and then registered separately for the top and
// for each partition, all on gclk_top, so that every part leaves reset at the
// same edge.
module clock_trunk (
  input  logic       dsp_clk,
  input  logic       hclk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       dsp_rst_n,
  input  logic       hclk_rst_n,
  input  logic [7:0] gate_enable,
  output logic [7:0] gclk_sc,
  output logic       gclk_top,
  output logic       hclk_root,
  output logic       rst_top_n,
  output logic [7:0] rst_sc_n,
  output logic       hclk_rst_sync_n
);

  logic dsp_root;
  logic dsp_rst_sync_n;

  // Clock roots
  clock_mux u_dsp_mux (
    .clk0    (dsp_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (dsp_root)
  );

  clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (hclk_root)
  );

  // Regional gates
  clock_gate u_gate_top (
    .clk_in      (dsp_root),
    .enable      (1'b1),
    .test_enable (scan_en),
    .clk_out     (gclk_top)
  );

  clock_gate u_gate_sc0 (
    .clk_in      (dsp_root),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .clk_out     (gclk_sc[0])
  );

  clock_gate u_gate_sc1 (
    .clk_in      (dsp_root),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .clk_out     (gclk_sc[1])
  );

  clock_gate u_gate_sc2 (
    .clk_in      (dsp_root),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .clk_out     (gclk_sc[2])
  );

  clock_gate u_gate_sc3 (
    .clk_in      (dsp_root),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .clk_out     (gclk_sc[3])
  );

  clock_gate u_gate_sc4 (
    .clk_in      (dsp_root),
    .enable      (gate_enable[4]),
    .test_enable (scan_en),
    .clk_out     (gclk_sc[4])
  );

  clock_gate u_gate_sc5 (
    .clk_in      (dsp_root),
    .enable      (gate_enable[5]),
    .test_enable (scan_en),
    .clk_out     (gclk_sc[5])
  );

  clock_gate u_gate_sc6 (
    .clk_in      (dsp_root),
    .enable      (gate_enable[6]),
    .test_enable (scan_en),
    .clk_out     (gclk_sc[6])
  );

  clock_gate u_gate_sc7 (
    .clk_in      (dsp_root),
    .enable      (gate_enable[7]),
    .test_enable (scan_en),
    .clk_out     (gclk_sc[7])
  );

  // Reset synchronizers
  reset_sync u_dsp_reset_sync (
    .clk         (gclk_top),
    .rst_async_n (dsp_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (dsp_rst_sync_n)
  );

  reset_sync u_hclk_reset_sync (
    .clk         (hclk_root),
    .rst_async_n (hclk_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (hclk_rst_sync_n)
  );

  // Reset distribution, one register for the top and one per partition.
  // Synthesis must keep these equal registers apart, because each is placed
  // beside the logic it resets.
  always_ff @(posedge gclk_top) begin
    rst_top_n <= dsp_rst_sync_n;
    rst_sc_n <= {8{dsp_rst_sync_n}};
  end

endmodule
