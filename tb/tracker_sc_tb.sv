// Self-checking testbench of the tracker_sc partition
`timescale 1ns/1ps

module tracker_sc_tb;

  localparam int MAX_RECORDS = 8192;
  localparam int ROWS = 4096;
  localparam int STIM_TOKENS = 14;
  localparam int EXP_TOKENS = 13;
  localparam int DETAIL_LIMIT = 30;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic [255:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic [1:0] ctx_cmd = '0;
  logic [6:0] ctx_leaf = '0;
  logic mst_valid = 1'b0;
  logic [6:0] mst_leaf = '0;
  logic err_valid;
  logic [6:0] err_leaf;
  logic [15:0] err_timing;
  logic [15:0] err_freq;
  logic dif_valid;
  logic [6:0] dif_leaf;
  logic [15:0] dif_delay;
  logic [15:0] dif_freq;
  logic [3:0] cfg_dif_kp = '0;
  logic [3:0] cfg_dif_kt = '0;
  logic [3:0] cfg_dif_kf = '0;
  logic [3:0] cfg_skew_shift = '0;
  logic [11:0] cfg_lock_thresh = '0;
  logic [7:0] cfg_lock_count = '0;
  logic [31:0] sts_symbols;
  logic sts_lock;
  logic [15:0] sts_skew;

  tracker_sc dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .ctx_cmd(ctx_cmd),
    .ctx_leaf(ctx_leaf),
    .mst_valid(mst_valid),
    .mst_leaf(mst_leaf),
    .err_valid(err_valid),
    .err_leaf(err_leaf),
    .err_timing(err_timing),
    .err_freq(err_freq),
    .dif_valid(dif_valid),
    .dif_leaf(dif_leaf),
    .dif_delay(dif_delay),
    .dif_freq(dif_freq),
    .cfg_dif_kp(cfg_dif_kp),
    .cfg_dif_kt(cfg_dif_kt),
    .cfg_dif_kf(cfg_dif_kf),
    .cfg_skew_shift(cfg_skew_shift),
    .cfg_lock_thresh(cfg_lock_thresh),
    .cfg_lock_count(cfg_lock_count),
    .sts_symbols(sts_symbols),
    .sts_lock(sts_lock),
    .sts_skew(sts_skew)
  );

  string test_name;
  real period_ns = 0.941;
  int errors = 0;
  int details = 0;
  int compared_cycles = 0;

  logic [255:0] rows [0:ROWS-1];
  logic [31:0] stim [0:STIM_TOKENS*MAX_RECORDS-1];
  logic [31:0] expected [0:EXP_TOKENS*MAX_RECORDS-1];
  int record_count = 0;

  // Loop bounds read from an array keep the simulator from unrolling the
  // bench's loops
  int loop_limit [0:16];

  function automatic void fail(string message);
    errors++;
    if (details < DETAIL_LIMIT) begin
      $error("%s", message);
      details++;
    end else if (details == DETAIL_LIMIT) begin
      $error("further mismatches not printed");
      details++;
    end
  endfunction

  function automatic logic [31:0] stim_token(int record, int token);
    return stim[record*STIM_TOKENS + token];
  endfunction

  function automatic logic [31:0] exp_token(int record, int token);
    return expected[record*EXP_TOKENS + token];
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  task automatic load_case(string name);
    string base;
    int exp_count;
    base = {"tests/cases/sc_", name};
    for (int i = 0; i < STIM_TOKENS*MAX_RECORDS; i++) stim[i] = '1;
    for (int i = 0; i < EXP_TOKENS*MAX_RECORDS; i++) expected[i] = '1;
    $readmemh("tests/cases/rows.hex", rows);
    $readmemh({base, ".stim"}, stim);
    $readmemh({base, ".exp"}, expected);
    record_count = -1;
    for (int r = 0; r < MAX_RECORDS; r++) begin
      if (stim_token(r, 0) == 32'hffff_ffff) begin
        record_count = r;
        break;
      end
      if (stim_token(r, 0) != 32'(r) || exp_token(r, 0) != 32'(r)) begin
        fail($sformatf("%s: record %0d has lines %0d and %0d", base, r, stim_token(r, 0), exp_token(r, 0)));
        break;
      end
    end
    exp_count = -1;
    for (int r = 0; r < MAX_RECORDS; r++) begin
      if (exp_token(r, 0) == 32'hffff_ffff) begin
        exp_count = r;
        break;
      end
    end
    if (record_count <= 0 || exp_count != record_count)
      fail($sformatf("%s: cannot read the vectors (%0d stimulus and %0d expected records)",
                     base, record_count, exp_count));
    else
      $display("case %s: %0d records", name, record_count);
  endtask

  task automatic apply_record(int r);
    rst_n = !stim_token(r, 1)[0];
    smp_valid = stim_token(r, 2)[0];
    smp_data = rows[stim_token(r, 3)[11:0]];
    ctx_cmd = stim_token(r, 4)[1:0];
    ctx_leaf = stim_token(r, 5)[6:0];
    mst_valid = stim_token(r, 6)[0];
    mst_leaf = stim_token(r, 7)[6:0];
    cfg_dif_kp = stim_token(r, 8)[3:0];
    cfg_dif_kt = stim_token(r, 9)[3:0];
    cfg_dif_kf = stim_token(r, 10)[3:0];
    cfg_skew_shift = stim_token(r, 11)[3:0];
    cfg_lock_thresh = stim_token(r, 12)[11:0];
    cfg_lock_count = stim_token(r, 13)[7:0];
  endtask

  // The specification leaves the error fields free while err_valid is low.
  // After a flush the word and dif_leaf keep their values, so they are
  // compared in every cycle.

  task automatic check_field(int r, string name, logic [31:0] seen, logic [31:0] want);
    if (seen !== want)
      fail($sformatf("cycle %0d: %s = %0h, expected %0h", r, name, seen, want));
  endtask

  task automatic compare_record(int r);
    bit want_err_valid;
    bit want_dif_valid;
    if (!exp_token(r, 1)[0]) return;
    compared_cycles++;
    want_err_valid = exp_token(r, 2)[0];
    want_dif_valid = exp_token(r, 6)[0];
    check_field(r, "err_valid", 32'(err_valid), 32'(want_err_valid));
    if (want_err_valid) begin
      check_field(r, "err_leaf", 32'(err_leaf), exp_token(r, 3));
      check_field(r, "err_timing", 32'(err_timing), exp_token(r, 4));
      check_field(r, "err_freq", 32'(err_freq), exp_token(r, 5));
    end
    check_field(r, "dif_valid", 32'(dif_valid), 32'(want_dif_valid));
    check_field(r, "dif_leaf", 32'(dif_leaf), exp_token(r, 7));
    check_field(r, "dif_delay", 32'(dif_delay), exp_token(r, 8));
    check_field(r, "dif_freq", 32'(dif_freq), exp_token(r, 9));
    check_field(r, "sts_skew", 32'(sts_skew), exp_token(r, 12));
    check_field(r, "sts_symbols", sts_symbols, exp_token(r, 10));
    check_field(r, "sts_lock", 32'(sts_lock), exp_token(r, 11));
    check_field(r, "scan_out", 32'(scan_out), 32'h0);

    // consistency the specification states outright
    if (err_valid && (!dif_valid || err_leaf !== dif_leaf))
      fail($sformatf("cycle %0d: errors of leaf %0d leave while leaf %0d is loaded (dif_valid %b)",
                     r, err_leaf, dif_leaf, dif_valid));
    if (sts_lock && !dif_valid)
      fail($sformatf("cycle %0d: sts_lock without a loaded leaf", r));
  endtask

  task automatic run_case(string name);
    load_case(name);
    if (errors != 0) return;
    for (int r = 0; r < record_count; r++) begin
      @(negedge clk);
      compare_record(r);
      apply_record(r);
    end
    @(negedge clk);
    smp_valid = 1'b0;
    ctx_cmd = '0;
    mst_valid = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // Own stream after the vectors: one leaf live throughout, samples chosen to
  // reach every branch of the detectors, and every output predicted here
  //--------------------------------------------------------------------------
  localparam int OWN_CYCLES = 800;
  localparam int OWN_START = 4;
  localparam logic [6:0] OWN_LEAF = 7'd42;

  logic [255:0] own_data [OWN_CYCLES];
  bit own_valid [OWN_CYCLES];
  logic [3:0] own_kp [OWN_CYCLES];
  logic [3:0] own_kt [OWN_CYCLES];
  logic [3:0] own_kf [OWN_CYCLES];
  logic [11:0] own_thresh [OWN_CYCLES];
  logic [7:0] own_count [OWN_CYCLES];
  bit own_quiet [OWN_CYCLES];

  function automatic longint saturate(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic int field(logic [255:0] data, int pol, int k, int part);
    logic [7:0] byte_value;
    byte_value = data[128*pol + 16*k + 8*part +: 8];
    return int'($signed(byte_value));
  endfunction

  // symbol j of a polarization: -1 is sample 6 of the history, else sample 2j
  function automatic int symbol(logic [255:0] data, logic [255:0] history, int pol, int j, int part);
    return (j < 0) ? field(history, pol, 6, part) : field(data, pol, 2*j, part);
  endfunction

  function automatic int timing_error(logic [255:0] data, logic [255:0] history);
    longint sum;
    sum = 0;
    for (int pol = 0; pol < loop_limit[2]; pol++) begin
      for (int j = 0; j < tracker_pkg::TED_SYMBOLS; j++) begin
        for (int part = 0; part < loop_limit[2]; part++) begin
          int mid;
          mid = (j == 0) ? field(history, pol, 7, part) : field(data, pol, 2*j - 1, part);
          sum += mid * (symbol(data, history, pol, j, part) - symbol(data, history, pol, j - 1, part));
        end
      end
    end
    return int'(saturate(sum >>> 4, 16));
  endfunction

  function automatic int frequency_error(logic [255:0] data, logic [255:0] history);
    int angles [8] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81};
    longint re;
    longint im;
    longint x;
    longint y;
    longint z;
    longint next_x;
    re = 0;
    im = 0;
    for (int pol = 0; pol < loop_limit[2]; pol++) begin
      for (int j = 0; j < loop_limit[4]; j++) begin
        re += symbol(data, history, pol, j, 0) * symbol(data, history, pol, j - 1, 0)
            + symbol(data, history, pol, j, 1) * symbol(data, history, pol, j - 1, 1);
        im += symbol(data, history, pol, j, 1) * symbol(data, history, pol, j - 1, 0)
            - symbol(data, history, pol, j, 0) * symbol(data, history, pol, j - 1, 1);
      end
    end
    if (re < 0) begin
      x = -re;
      y = -im;
      z = (im >= 0) ? 32768 : -32768;
    end else begin
      x = re;
      y = im;
      z = 0;
    end
    for (int i = 0; i < loop_limit[8]; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
        z = z + angles[i];
      end else begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
        z = z - angles[i];
      end
      x = next_x;
    end
    z = z & 64'hFFFF;
    return int'((z >= 32768) ? z - 65536 : z);
  endfunction

  // Sample sets that reach the corners of both detectors
  function automatic logic [255:0] own_sample(int kind);
    logic [255:0] data;
    logic [7:0] level_i;
    logic [7:0] level_q;
    level_i = 8'($urandom);
    level_q = 8'($urandom);
    for (int pol = 0; pol < loop_limit[2]; pol++) begin
      for (int k = 0; k < loop_limit[8]; k++) begin
        case (kind)
          0: data[128*pol + 16*k +: 16] = 16'h0;
          1: data[128*pol + 16*k +: 16] = {level_q, level_i};
          2: data[128*pol + 16*k +: 16] = (k % 4 < 2) ? {level_q, level_i} : {-level_q, -level_i};
          3: data[128*pol + 16*k +: 16] = 16'($urandom);
          4: data[128*pol + 16*k +: 16] = {8'($urandom_range(8, 0) - 4), 8'($urandom_range(8, 0) - 4)};
          5: data[128*pol + 16*k +: 16] = (k % 2 == 0) ? 16'h8080 : 16'h7F7F;
          6: data[128*pol + 16*k +: 16] = (k % 4 < 2) ? 16'h0080 : 16'h0000;
          9: data[128*pol + 16*k +: 16] = 16'h0510;
          // symbols 100 and 20 in phase, transitions -50 and 50: t_err 2000, f_err 73
          8: data[128*pol + 16*k +: 16] = (k % 2 == 0) ? ((k % 4 == 0) ? 16'd100 : 16'd20)
                                                       : ((k % 4 == 1) ? 16'h00CE : 16'h0032);
          default: data[128*pol + 16*k +: 16] = {level_q, 8'($urandom_range(3, 0))};
        endcase
      end
    end
    return data;
  endfunction

  task automatic run_own_stream();
    logic [255:0] history;
    int dt;
    int df;
    int lock;
    int symbols [OWN_CYCLES + 8];
    bit want_err [OWN_CYCLES + 8];
    int want_t [OWN_CYCLES + 8];
    int want_f [OWN_CYCLES + 8];
    int want_delay [OWN_CYCLES + 8];
    int want_freq [OWN_CYCLES + 8];
    bit want_lock [OWN_CYCLES + 8];
    int total;
    int kind;

    // stimulus: sample kind held for a few cycles, settings changed in quiet gaps
    kind = 0;
    for (int c = 0; c < OWN_CYCLES; c++) begin
      if (c % 5 == 0) kind = $urandom_range(7, 0);

      // lock thresholds equal to the errors of a steady pattern
      if (c >= 160 && c < 320) kind = 9;
      if (c >= 320 && c < 480) kind = 8;
      own_quiet[c] = (c % 160) >= 150;
      own_valid[c] = !own_quiet[c] && ($urandom_range(4, 0) != 0);
      own_data[c] = own_sample(kind);
      if (c % 160 == 0) begin
        own_kp[c] = 4'($urandom);
        own_kt[c] = 4'($urandom);
        own_kf[c] = 4'($urandom);
        own_thresh[c] = 12'($urandom_range(4095, 0));
        own_count[c] = 8'($urandom_range(6, 0));
        if (c == 160) own_thresh[c] = 12'd73;
        if (c == 320) own_thresh[c] = 12'd2000;
        if (c == 160 || c == 320) own_count[c] = 8'd1;
      end else begin
        own_kp[c] = own_kp[c-1];
        own_kt[c] = own_kt[c-1];
        own_kf[c] = own_kf[c-1];
        own_thresh[c] = own_thresh[c-1];
        own_count[c] = own_count[c-1];
      end
    end

    // expected outputs of cycle e+8 from sample e
    history = '0;
    dt = 0;
    df = 0;
    lock = 0;
    total = 0;
    for (int c = 0; c < OWN_CYCLES + 8; c++) begin
      want_err[c] = 1'b0;
      want_delay[c] = 0;
      want_freq[c] = 0;
      want_lock[c] = 1'b0;
      symbols[c] = 0;
    end
    for (int e = 0; e < OWN_CYCLES; e++) begin
      int t_err;
      int f_err;
      int p_t;
      int p_f;
      bit update;
      int cfg;
      t_err = timing_error(own_data[e], history);
      f_err = frequency_error(own_data[e], history);
      if (own_valid[e]) history = own_data[e];
      update = own_valid[e] && e >= OWN_START;
      if (update) total += 4;
      if (e + 3 < OWN_CYCLES + 8) symbols[e + 3] = total;
      cfg = (e + 5 < OWN_CYCLES) ? e + 5 : OWN_CYCLES - 1;
      p_t = 0;
      p_f = 0;
      if (update) begin
        dt = int'(saturate(longint'(dt) + (t_err >>> own_kt[cfg]), 20));
        df = int'(saturate(longint'(df) + (f_err >>> own_kf[cfg]), 20));
        if (t_err < int'(own_thresh[cfg]) && -t_err < int'(own_thresh[cfg]) &&
            f_err < int'(own_thresh[cfg]) && -f_err < int'(own_thresh[cfg]))
          lock = (lock < 255) ? lock + 1 : 255;
        else
          lock = 0;
        p_t = t_err >>> own_kp[cfg];
        p_f = f_err >>> own_kp[cfg];
      end
      want_err[e + 8] = update;
      want_t[e + 8] = t_err;
      want_f[e + 8] = f_err;
      want_delay[e + 8] = int'(saturate(longint'(dt >>> 4) + p_t, 16));
      want_freq[e + 8] = int'(saturate(longint'(df >>> 4) + p_f, 16));
      want_lock[e + 8] = e >= OWN_START && lock >= int'(own_count[cfg]);
    end
    for (int c = 1; c < OWN_CYCLES + 8; c++) if (symbols[c] < symbols[c-1]) symbols[c] = symbols[c-1];

    // synchronous reset, then the stream with one start marker
    @(negedge clk);
    rst_n = 1'b0;
    smp_valid = 1'b0;
    ctx_cmd = '0;
    mst_valid = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    for (int c = 0; c < OWN_CYCLES + 8; c++) begin
      int cfg;
      if (c > 0) @(negedge clk);
      cfg = (c < OWN_CYCLES) ? c : OWN_CYCLES - 1;
      compared_cycles++;
      check_field(c, "own stream err_valid", 32'(err_valid), 32'(want_err[c]));
      if (want_err[c]) begin
        check_field(c, "own stream err_leaf", 32'(err_leaf), 32'(OWN_LEAF));
        check_field(c, "own stream err_timing", 32'(err_timing), 32'(want_t[c]) & 32'hFFFF);
        check_field(c, "own stream err_freq", 32'(err_freq), 32'(want_f[c]) & 32'hFFFF);
      end
      check_field(c, "own stream dif_valid", 32'(dif_valid), 32'(c >= OWN_START + 8));
      if (c >= OWN_START + 8) check_field(c, "own stream dif_leaf", 32'(dif_leaf), 32'(OWN_LEAF));
      check_field(c, "own stream dif_delay", 32'(dif_delay), 32'(want_delay[c]) & 32'hFFFF);
      check_field(c, "own stream dif_freq", 32'(dif_freq), 32'(want_freq[c]) & 32'hFFFF);
      if (c < 8 || !own_quiet[c - 8] || own_quiet[cfg])
        check_field(c, "own stream sts_lock", 32'(sts_lock), 32'(want_lock[c]));
      check_field(c, "own stream sts_skew", 32'(sts_skew), 32'h0);
      check_field(c, "own stream sts_symbols", sts_symbols, 32'(symbols[c]));
      if (c < OWN_CYCLES) begin
        smp_valid = own_valid[c];
        smp_data = own_data[c];
        ctx_cmd = (c == OWN_START + 1) ? 2'd1 : 2'd0;
        ctx_leaf = (c == OWN_START + 1) ? OWN_LEAF : 7'($urandom);
        mst_valid = 1'b0;
        mst_leaf = 7'($urandom);
        cfg_dif_kp = own_kp[c];
        cfg_dif_kt = own_kt[c];
        cfg_dif_kf = own_kf[c];
        cfg_lock_thresh = own_thresh[c];
        cfg_lock_count = own_count[c];
      end else begin
        smp_valid = 1'b0;
      end
    end
  endtask

  real watchdog_ns;

  initial begin
    for (int i = 0; i <= 16; i++) loop_limit[i] = i;
    if (!$value$plusargs("test=%s", test_name)) test_name = "stream";
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "stream", "context", "reset", "consecutive": begin
        run_case(test_name);
        if (errors == 0) run_own_stream();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", compared_cycles);
    $display("%0d cycles compared, %0d errors", compared_cycles, errors);
    if (errors == 0 && compared_cycles > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1;
    watchdog_ns = 100000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $error("watchdog: run did not finish within %0.0f ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
