// Scan shift through every chain of the placed tracker_sc netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 1024;

  logic clk = 1'b0;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;
  int lengths [CHAINS];
  int shifts;
  int checked;
  int errors;
  logic [2*MAX_LENGTH-1:0] sent [CHAINS];

  // Functional inputs stay low; only the clock and the chains move.
  tracker_sc dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .smp_data        ('0),
    .smp_valid       (1'b0),
    .ctx_cmd         ('0),
    .ctx_leaf        ('0),
    .mst_valid       (1'b0),
    .mst_leaf        ('0),
    .err_valid       (),
    .err_leaf        (),
    .err_timing      (),
    .err_freq        (),
    .dif_valid       (),
    .dif_leaf        (),
    .dif_delay       (),
    .dif_freq        (),
    .cfg_dif_kp      ('0),
    .cfg_dif_kt      ('0),
    .cfg_dif_kf      ('0),
    .cfg_skew_shift  ('0),
    .cfg_lock_thresh ('0),
    .cfg_lock_count  ('0),
    .sts_symbols     (),
    .sts_lock        (),
    .sts_skew        ()
  );

  // A chain of L SDFH stages gives back each bit L cycles later, inverted
  // once per stage, since every stage passes QN on.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $fatal(1, "no usable +length%0d", chain);
      end
    end
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifts = lengths[chain] > shifts ? lengths[chain] : shifts;
    end
    shifts = 2 * shifts;
    checked = 0;
    errors = 0;

    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(1);
        scan_in[chain] = sent[chain][cycle];
      end
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= lengths[chain]) begin
          logic expected;
          expected = sent[chain][cycle + 1 - lengths[chain]] ^ lengths[chain][0];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle + 1, scan_out[chain], expected);
            end
          end
        end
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
