// Scan shift through the chains of the placed tracker_top netlist
`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 36;
  localparam int MAX_LENGTH = 2048;

  logic scan_clk = 1'b0;
  logic [35:0] scan_in = '0;
  wire  [35:0] scan_out;
  int lengths [CHAINS];
  int shifts;
  int checked;
  int errors;
  int chain_errors [CHAINS];
  logic [2*MAX_LENGTH-1:0] sent [CHAINS];

  // test_mode puts scan_clk on both roots. dsp_clk, hclk and the functional
  // inputs stay low.
  tracker_top dut (
    .dsp_clk       (1'b0),
    .dsp_rst_n     (1'b0),
    .hclk          (1'b0),
    .hclk_rst_n    (1'b0),
    .smp_data      ('0),
    .smp_valid     ('0),
    .mrk_valid     ('0),
    .mrk_start     ('0),
    .mrk_leaf      ('0),
    .cmd_delay     (),
    .cmd_freq      (),
    .crx_lock      (),
    .crx_freq      (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b0),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_clk      (scan_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // A chain of L SDFH stages gives back each bit L cycles later, inverted
  // once per stage. Chains without a +length are not checked.
  initial begin
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        lengths[chain] = 0;
      end else if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $fatal(1, "unusable +length%0d", chain);
      end
      shifts = lengths[chain] > shifts ? lengths[chain] : shifts;
    end
    if (shifts == 0) begin
      $fatal(1, "no chain lengths given");
    end
    shifts = 2 * shifts;
    checked = 0;
    errors = 0;
    chain_errors = '{default: 0};

    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(1);
        scan_in[chain] = sent[chain][cycle];
      end
      #0.5 scan_clk = 1'b1;
      #0.5 scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (lengths[chain] > 0 && cycle + 1 >= lengths[chain]) begin
          logic expected;
          expected = sent[chain][cycle + 1 - lengths[chain]] ^ lengths[chain][0];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            chain_errors[chain]++;
            if (errors <= 10) begin
              $display("chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle + 1, scan_out[chain], expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] > 0) begin
        $display("chain %0d: %0d flops, %0d bits wrong", chain, lengths[chain], chain_errors[chain]);
      end
    end
    $display("scan shift: %0d bits checked over %0d shifts, %0d wrong", checked, shifts, errors);
    if (errors > 0 || checked == 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
