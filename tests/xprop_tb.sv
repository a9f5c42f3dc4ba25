// Four-state reset check of tracker_top with idle inputs
`timescale 1ns/1ps

module xprop_tb;

  localparam real DSP_PERIOD_NS = 0.941;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  logic dsp_clk = 1'b0;
  logic hclk = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic hclk_rst_n = 1'b0;

  wire [191:0] cmd_delay;
  wire [191:0] cmd_freq;
  wire [7:0] crx_lock;
  wire [151:0] crx_freq;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [35:0] scan_out;

  // Every input idle, and the bus parked with HREADY high
  tracker_top dut (
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_rst_n),
    .hclk          (hclk),
    .hclk_rst_n    (hclk_rst_n),
    .smp_data      ('0),
    .smp_valid     ('0),
    .mrk_valid     ('0),
    .mrk_start     ('0),
    .mrk_leaf      ('0),
    .cmd_delay     (cmd_delay),
    .cmd_freq      (cmd_freq),
    .crx_lock      (crx_lock),
    .crx_freq      (crx_freq),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #(DSP_PERIOD_NS / 2) dsp_clk = ~dsp_clk;
  always #(HCLK_PERIOD_NS / 2) hclk = ~hclk;

  // Checks start in cycle 0 of each domain and never stop
  bit dsp_armed = 1'b0;
  bit hclk_armed = 1'b0;
  int dsp_checked = 0;
  int hclk_checked = 0;
  int unknowns = 0;

  task automatic report(input string name, input int bits);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("unknown: %s has %0d X or Z bits at %0.3f ns", name, bits, $realtime);
    end
  endtask

  function automatic int unknown_bits(input logic [191:0] value);
    int count = 0;
    for (int i = 0; i < 192; i++) begin
      if ($isunknown(value[i])) count++;
    end
    return count;
  endfunction

  // Outputs are sampled in the middle of each cycle of their clock
  always @(negedge dsp_clk) begin
    if (dsp_armed) begin
      dsp_checked++;
      if ($isunknown(cmd_delay)) report("cmd_delay", unknown_bits(cmd_delay));
      if ($isunknown(cmd_freq)) report("cmd_freq", unknown_bits(cmd_freq));
      if ($isunknown(crx_lock)) report("crx_lock", unknown_bits({184'b0, crx_lock}));
      if ($isunknown(crx_freq)) report("crx_freq", unknown_bits({40'b0, crx_freq}));
      if ($isunknown(scan_out)) report("scan_out", unknown_bits({156'b0, scan_out}));
    end
  end

  always @(negedge hclk) begin
    if (hclk_armed) begin
      hclk_checked++;
      if ($isunknown(ahb_hrdata)) report("ahb_hrdata", unknown_bits({160'b0, ahb_hrdata}));
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", 1);
      if ($isunknown(ahb_hresp)) report("ahb_hresp", 1);
    end
  end

  // The dsp logic leaves reset at the third rising edge after dsp_rst_n
  // rises, and the AHB slave at the second after hclk_rst_n rises.
  task automatic release_dsp();
    @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    repeat (3) @(posedge dsp_clk);
    dsp_armed = 1'b1;
  endtask

  task automatic release_hclk();
    @(negedge hclk);
    hclk_rst_n = 1'b1;
    repeat (2) @(posedge hclk);
    hclk_armed = 1'b1;
  endtask

  initial begin
    // Power-up with both resets held
    repeat (RESET_CYCLES) @(posedge hclk);
    fork
      release_dsp();
      release_hclk();
    join
    repeat (IDLE_CYCLES) @(posedge dsp_clk);

    // dsp reset alone, asserted between edges
    #(DSP_PERIOD_NS / 3) dsp_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge dsp_clk);
    release_dsp();
    repeat (IDLE_CYCLES) @(posedge dsp_clk);

    // hclk reset alone
    #(HCLK_PERIOD_NS / 3) hclk_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    release_hclk();
    repeat (IDLE_CYCLES) @(posedge dsp_clk);

    $display("xprop: %0d dsp cycles and %0d hclk cycles checked, %0d unknown samples", dsp_checked, hclk_checked, unknowns);
    if (unknowns == 0 && dsp_checked > 0 && hclk_checked > 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
