// Self-checking testbench of tracker_top
`timescale 1ns/1ps

module tracker_top_tb;

  localparam int MAX_RECORDS = 8192;
  localparam int ROWS = 4096;
  localparam int STIM_TOKENS = 17;
  localparam int EXP_TOKENS = 6;
  localparam int MEAS_TOKENS = 5;
  localparam int MAX_REGS = 256;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int DETAIL_LIMIT = 30;

  // A sample captured at edge e sets v1 at edge e+1 and is counted by
  // sts_symbols at edge e+2, so a snapshot in cycle w holds the samples of
  // cycles up to w-3.
  localparam int SYMBOL_LAG = 3;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SC_ENABLE = 12'h008;
  localparam logic [11:0] REG_SC_STATE = 12'h00C;
  localparam logic [11:0] REG_MST_LOOP = 12'h010;
  localparam logic [11:0] REG_MST_GEAR = 12'h014;
  localparam logic [11:0] REG_DIF_LOOP = 12'h018;
  localparam logic [11:0] REG_LOCK = 12'h01C;
  localparam logic [11:0] REG_CYCLE_SNAP = 12'h020;
  localparam logic [11:0] REG_SYM_SNAP = 12'h040;
  localparam logic [11:0] REG_SC_STATUS = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h5954_5201;
  localparam logic [31:0] MST_LOOP_RESET = 32'h0406_0804;
  localparam logic [31:0] MST_GEAR_RESET = 32'h0000_0040;
  localparam logic [31:0] DIF_LOOP_RESET = 32'h0000_4886;
  localparam logic [31:0] LOCK_RESET = 32'h0020_0100;
  localparam logic [31:0] MST_LOOP_MASK = 32'h0F1F_1F1F;
  localparam logic [31:0] MST_GEAR_MASK = 32'h0000_0FFF;
  localparam logic [31:0] DIF_LOOP_MASK = 32'h0000_FFFF;
  localparam logic [31:0] LOCK_MASK = 32'h00FF_0FFF;

  // Transfer results
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  // Kinds of bus cycle the driver presents
  localparam int KIND_TRANSFER = 0;
  localparam int KIND_IDLE = 1;
  localparam int KIND_BUSY = 2;
  localparam int KIND_UNSELECTED = 3;
  localparam int KIND_NOT_READY = 4;

  // Ports
  logic dsp_clk = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hclk_rst_n = 1'b0;
  logic [2047:0] smp_data = '0;
  logic [7:0] smp_valid = '0;
  logic [7:0] mrk_valid = '0;
  logic [7:0] mrk_start = '0;
  logic [55:0] mrk_leaf = '0;
  logic [191:0] cmd_delay;
  logic [191:0] cmd_freq;
  logic [7:0] crx_lock;
  logic [151:0] crx_freq;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  // Single slave on the bus, so HREADY is its own HREADYOUT
  logic hready_hold_low = 1'b0;
  assign ahb_hready = hready_hold_low ? 1'b0 : ahb_hreadyout;

  tracker_top dut (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(dsp_rst_n),
    .hclk(hclk),
    .hclk_rst_n(hclk_rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .mrk_valid(mrk_valid),
    .mrk_start(mrk_start),
    .mrk_leaf(mrk_leaf),
    .cmd_delay(cmd_delay),
    .cmd_freq(cmd_freq),
    .crx_lock(crx_lock),
    .crx_freq(crx_freq),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Loop bounds read from an array keep the simulator from unrolling the
  // bench's loops, which would make its build take minutes
  int loop_limit [0:64];

  // Run state
  string test_name;
  string case_name;
  real period_ns = 0.941;
  int errors = 0;
  int details = 0;
  int compared_cycles = 0;

  // Vectors
  logic [255:0] rows [0:ROWS-1];
  logic [63:0] stim [0:STIM_TOKENS*MAX_RECORDS-1];
  logic [191:0] expected [0:EXP_TOKENS*MAX_RECORDS-1];
  logic [31:0] reg_checks [0:3*MAX_REGS-1];
  logic [31:0] meas [0:MEAS_TOKENS*64-1];
  int record_count = 0;
  int exp_count = 0;

  // Cycle within the current reset segment, -1 while in reset
  int seg_cycle = -1;

  // Symbols counted per subcarrier, symbol_total[s][c] for the samples of cycles below c
  int unsigned symbol_total [8][0:MAX_RECORDS];
  bit symbols_known = 1'b0;

  // Output sampled in the middle of each cycle, kept for the latency search
  logic [191:0] seen_delay [0:MAX_RECORDS-1];
  logic [191:0] seen_freq [0:MAX_RECORDS-1];

  // Failures are queued and printed by one process, which keeps the code
  // at each call small. Cycle compare mismatches are printed up to a limit,
  // all other failures always.
  string failures [$];

  function automatic void fail(string message);
    errors++;
    failures.push_back(message);
  endfunction

  initial begin
    forever begin
      string message;
      bit compare;
      wait (failures.size() > 0);
      message = failures.pop_front();
      compare = message.substr(0, 6) == "record " || message.substr(0, 5) == "probe ";
      if (!compare || details < DETAIL_LIMIT) begin
        $error("%s", message);
        if (compare) details++;
      end else if (details == DETAIL_LIMIT) begin
        $error("further mismatches not printed");
        details++;
      end
    end
  end

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) dsp_clk = ~dsp_clk;
  end

  initial begin
    #0.37;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // Set by the reset tasks at the release: cycle 0 begins at the third edge
  int release_edges = 0;

  always @(posedge dsp_clk) begin
    if (release_edges > 0) begin
      release_edges--;
      if (release_edges == 0) seg_cycle = 0;
    end else if (seg_cycle >= 0) begin
      seg_cycle++;
    end
  end

  //--------------------------------------------------------------------------
  // AHB monitor: response protocol and idle state
  //--------------------------------------------------------------------------
  bit monitor_data_phase = 1'b0;
  bit monitor_error_first = 1'b0;
  int hclk_reset_age = 0;

  always @(posedge hclk) begin
    if (!hclk_rst_n) begin
      hclk_reset_age++;
      monitor_data_phase = 1'b0;
      monitor_error_first = 1'b0;
      if (hclk_reset_age > 1 && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("AHB: slave in hclk reset shows hreadyout=%0b hresp=%0b", ahb_hreadyout, ahb_hresp));
    end else begin
      hclk_reset_age = 0;
      if (monitor_data_phase) begin
        if (ahb_hreadyout) begin
          if (monitor_error_first && !ahb_hresp)
            fail("AHB: second cycle of an ERROR response without hresp");
          if (!monitor_error_first && ahb_hresp)
            fail("AHB: ERROR response without its first cycle (hresp with hreadyout high)");
          monitor_data_phase = 1'b0;
          monitor_error_first = 1'b0;
        end else begin
          if (monitor_error_first)
            fail("AHB: ERROR response not completed in its second cycle");
          if (ahb_hresp) monitor_error_first = 1'b1;
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("AHB: idle slave shows hreadyout=%0b hresp=%0b", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        monitor_data_phase = 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // AHB driver: a list of bus cycles, pipelined as AHB-Lite allows
  //--------------------------------------------------------------------------
  int xfer_kind [0:63];
  bit xfer_write [0:63];
  logic [11:0] xfer_addr [0:63];
  logic [2:0] xfer_size [0:63];
  logic [31:0] xfer_wdata [0:63];
  logic [31:0] xfer_rdata [0:63];
  int xfer_resp [0:63];
  int xfer_first_cycle [0:63];
  int xfer_last_cycle [0:63];
  bit ahb_busy = 1'b0;

  task automatic drive_idle_bus();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 12'($urandom);
    ahb_hwrite <= 1'($urandom);
    ahb_hsize <= 3'($urandom);
  endtask

  task automatic bus_server_run(input int count);
    int present;
    int data_index;
    int waits;
    bit next_data;
    int next_index;
    present = 0;
    data_index = -1;
    waits = 0;
    for (int i = 0; i < count; i++) xfer_resp[i] = RESP_ABORTED;
    @(negedge hclk);
    while (present < count || data_index >= 0) begin
      next_data = 1'b0;
      next_index = -1;
      hready_hold_low = 1'b0;

      // hclk reset cuts every transfer short
      if (!hclk_rst_n) begin
        drive_idle_bus();
        break;
      end

      // data phase of this cycle
      if (data_index >= 0) begin
        if (ahb_hreadyout) begin
          xfer_resp[data_index] = ahb_hresp ? RESP_ERROR : RESP_OKAY;
          xfer_rdata[data_index] = ahb_hrdata;
          xfer_last_cycle[data_index] = seg_cycle;
          data_index = -1;
          waits = 0;
        end else begin
          waits++;
          if (waits > 400) begin
            fail($sformatf("AHB: transfer to 0x%03h never completed", xfer_addr[data_index]));
            data_index = -1;
          end
        end
      end

      // address phase sampled at the coming edge
      if (present < count) begin
        ahb_haddr <= xfer_addr[present];
        ahb_hwrite <= xfer_write[present];
        ahb_hsize <= xfer_size[present];
        case (xfer_kind[present])
          KIND_TRANSFER: begin
            ahb_hsel <= 1'b1;
            ahb_htrans <= 2'b10;
          end
          KIND_IDLE: begin
            ahb_hsel <= 1'b1;
            ahb_htrans <= 2'b00;
          end
          KIND_BUSY: begin
            ahb_hsel <= 1'b1;
            ahb_htrans <= 2'b01;
          end
          KIND_UNSELECTED: begin
            ahb_hsel <= 1'b0;
            ahb_htrans <= 2'b10;
          end
          default: begin
            ahb_hsel <= 1'b1;
            ahb_htrans <= 2'b10;
          end
        endcase
        if (xfer_kind[present] == KIND_NOT_READY) begin
          // another slave's data phase holds HREADY low: never accepted
          if (ahb_hreadyout) begin
            hready_hold_low = 1'b1;
            xfer_resp[present] = RESP_OKAY;
            present++;
          end
        end else if (ahb_hreadyout) begin
          xfer_first_cycle[present] = seg_cycle;
          if (xfer_kind[present] == KIND_TRANSFER) begin
            next_data = 1'b1;
            next_index = present;
          end else begin
            xfer_resp[present] = RESP_OKAY;
          end
          present++;
        end
      end else begin
        drive_idle_bus();
      end

      @(negedge hclk);
      if (next_data) begin
        data_index = next_index;
        ahb_hwdata <= xfer_write[next_index] ? xfer_wdata[next_index] : 32'($urandom);
      end
    end
    hready_hold_low = 1'b0;
    drive_idle_bus();
  endtask

  // One process drives the bus, so its code exists once
  bit bus_request = 1'b0;
  int bus_count = 0;

  initial begin
    forever begin
      wait (bus_request);
      bus_server_run(bus_count);
      bus_request = 1'b0;
    end
  end

  task automatic ahb_run(input int count);
    while (ahb_busy) @(negedge hclk);
    ahb_busy = 1'b1;
    bus_count = count;
    bus_request = 1'b1;
    wait (!bus_request);
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_single(input bit write, input logic [11:0] addr, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output int resp);
    while (ahb_busy) @(negedge hclk);
    xfer_kind[0] = KIND_TRANSFER;
    xfer_write[0] = write;
    xfer_addr[0] = addr;
    xfer_size[0] = size;
    xfer_wdata[0] = wdata;
    ahb_run(1);
    rdata = xfer_rdata[0];
    resp = xfer_resp[0];
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    int resp;
    ahb_single(1'b1, addr, 3'd2, data, rdata, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("AHB: write 0x%08h to 0x%03h gave response %0d, expected OKAY", data, addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    ahb_single(1'b0, addr, 3'd2, 32'h0, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("AHB: read of 0x%03h gave response %0d, expected OKAY", addr, resp));
  endtask

  int register_checks = 0;

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    register_checks++;
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h (cycle %0d)",
                     what, addr, data, value, mask, seg_cycle));
  endtask

  //--------------------------------------------------------------------------
  // dsp side
  //--------------------------------------------------------------------------
  task automatic drive_garbage();
    for (int s = 0; s < loop_limit[8]; s++) smp_data[256*s +: 256] = {8{$urandom}};
    smp_valid = 8'($urandom);
    mrk_valid = 8'($urandom);
    mrk_start = 8'($urandom);
    mrk_leaf = {$urandom, $urandom};
  endtask

  task automatic drive_quiet();
    smp_data = '0;
    smp_valid = '0;
    mrk_valid = '0;
    mrk_start = '0;
    mrk_leaf = '0;
  endtask

  task automatic check_outputs_zero(string when);
    if (cmd_delay !== '0 || cmd_freq !== '0 || crx_lock !== '0 || crx_freq !== '0)
      fail($sformatf("%s: outputs not zero: cmd_delay=%h cmd_freq=%h crx_lock=%h crx_freq=%h",
                     when, cmd_delay, cmd_freq, crx_lock, crx_freq));
  endtask

  // dsp reset for the given number of cycles, started and ended in mid-cycle.
  // Returns in the middle of cycle 0 of the new segment.
  task automatic dsp_reset(input int hold_cycles, input bit garbage);
    @(negedge dsp_clk);
    dsp_rst_n = 1'b0;
    seg_cycle = -1;
    for (int i = 0; i < hold_cycles; i++) begin
      @(negedge dsp_clk);
      if (garbage) drive_garbage();
      if (i >= 2) check_outputs_zero("dsp reset");
    end
    dsp_rst_n = 1'b1;
    release_edges = 3;
    for (int i = 0; i < loop_limit[3]; i++) begin
      @(negedge dsp_clk);
      if (i < 2) begin
        if (garbage) drive_garbage();
        check_outputs_zero("leaving dsp reset");
      end
    end
    drive_quiet();
  endtask

  task automatic hclk_reset(input int hold_cycles);
    @(negedge hclk);
    hclk_rst_n = 1'b0;
    repeat (hold_cycles) @(negedge hclk);
    hclk_rst_n = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Vector cases
  //--------------------------------------------------------------------------
  function automatic logic [63:0] stim_token(int record, int token);
    return stim[record*STIM_TOKENS + token];
  endfunction

  function automatic logic [191:0] exp_token(int record, int token);
    return expected[record*EXP_TOKENS + token];
  endfunction

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/top_", name};
    for (int i = 0; i < STIM_TOKENS*MAX_RECORDS; i++) stim[i] = '1;
    for (int i = 0; i < EXP_TOKENS*MAX_RECORDS; i++) expected[i] = '1;
    $readmemh("tests/cases/rows.hex", rows);
    $readmemh({base, ".stim"}, stim);
    $readmemh({base, ".exp"}, expected);
    record_count = -1;
    for (int r = 0; r < MAX_RECORDS; r++) begin
      if (stim_token(r, 0) == 64'hffff_ffff) begin
        record_count = r;
        break;
      end
      if (stim_token(r, 0) != 64'(r)) begin
        fail($sformatf("%s.stim: record %0d has line %0d", base, r, stim_token(r, 0)));
        break;
      end
    end
    exp_count = -1;
    for (int r = 0; r < MAX_RECORDS; r++) begin
      if (exp_token(r, 0) == 192'hffff_ffff) begin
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

  task automatic load_regs(string name);
    for (int i = 0; i < 3*MAX_REGS; i++) reg_checks[i] = '1;
    $readmemh({"tests/cases/top_", name, ".regs"}, reg_checks);
  endtask

  // Symbols counted per cycle from the stimulus, assuming every subcarrier is ON
  task automatic count_symbols();
    bit live [8];
    int cycle;
    logic [63:0] valid;
    logic [63:0] marker;
    logic [63:0] start;
    cycle = 0;
    symbols_known = 1'b1;
    for (int r = 0; r < record_count; r++) begin
      logic [63:0] ctl;
      ctl = stim_token(r, 2);
      if (ctl[0]) begin
        if (r > 0) symbols_known = 1'b0;
        cycle = 0;
        for (int s = 0; s < loop_limit[8]; s++) begin
          live[s] = 1'b0;
          symbol_total[s][0] = 0;
        end
      end
      if (ctl[1] && stim_token(r, 15) == 64'(REG_SC_ENABLE)) symbols_known = 1'b0;
      valid = stim_token(r, 3);
      marker = stim_token(r, 4);
      start = stim_token(r, 5);
      for (int s = 0; s < loop_limit[8]; s++) begin
        if (marker[s]) live[s] = start[s];
        symbol_total[s][cycle+1] = symbol_total[s][cycle] + ((valid[s] && live[s]) ? 4 : 0);
      end
      cycle++;
    end
    for (int c = cycle; c < MAX_RECORDS; c++)
      for (int s = 0; s < loop_limit[8]; s++) symbol_total[s][c+1] = symbol_total[s][c];
  endtask

  task automatic apply_record(int r);
    logic [63:0] leaves;
    smp_valid = stim_token(r, 3)[7:0];
    mrk_valid = stim_token(r, 4)[7:0];
    mrk_start = stim_token(r, 5)[7:0];
    leaves = stim_token(r, 6);
    mrk_leaf = leaves[55:0];
    for (int s = 0; s < loop_limit[8]; s++) smp_data[256*s +: 256] = rows[stim_token(r, 7 + s)[11:0]];
  endtask

  task automatic compare_record(int r);
    logic [7:0] mask;
    logic [191:0] want_delay;
    logic [191:0] want_freq;
    logic [7:0] want_lock;
    logic [151:0] want_crx;
    mask = exp_token(r, 1)[7:0];
    want_delay = exp_token(r, 2);
    want_freq = exp_token(r, 3);
    want_lock = exp_token(r, 4)[7:0];
    want_crx = exp_token(r, 5)[151:0];
    compared_cycles++;
    if (scan_out !== '0) fail($sformatf("record %0d (cycle %0d): scan_out = %h, expected zero", r, seg_cycle, scan_out));
    for (int s = 0; s < loop_limit[8]; s++) begin
      if (!mask[s]) continue;
      if (cmd_delay[24*s +: 24] !== want_delay[24*s +: 24])
        fail($sformatf("record %0d (cycle %0d): cmd_delay[%0d] = %06h, expected %06h",
                       r, seg_cycle, s, cmd_delay[24*s +: 24], want_delay[24*s +: 24]));
      if (cmd_freq[24*s +: 24] !== want_freq[24*s +: 24])
        fail($sformatf("record %0d (cycle %0d): cmd_freq[%0d] = %06h, expected %06h",
                       r, seg_cycle, s, cmd_freq[24*s +: 24], want_freq[24*s +: 24]));
      if (crx_lock[s] !== want_lock[s])
        fail($sformatf("record %0d (cycle %0d): crx_lock[%0d] = %b, expected %b",
                       r, seg_cycle, s, crx_lock[s], want_lock[s]));
      if (crx_freq[19*s +: 19] !== want_crx[19*s +: 19])
        fail($sformatf("record %0d (cycle %0d): crx_freq[%0d] = %05h, expected %05h",
                       r, seg_cycle, s, crx_freq[19*s +: 19], want_crx[19*s +: 19]));
    end
  endtask

  // Configuration write of a record, started at the first hclk cycle of its
  // cycle by a process of its own, so the vector loop runs on meanwhile
  logic [11:0] config_addr_queue [$];
  logic [31:0] config_data_queue [$];

  task automatic start_config_write(input logic [11:0] addr, input logic [31:0] data, input int record);
    if (ahb_busy)
      fail($sformatf("record %0d: bus still busy when the configuration write is due", record));
    config_addr_queue.push_back(addr);
    config_data_queue.push_back(data);
  endtask

  initial begin
    forever begin
      logic [11:0] addr;
      logic [31:0] data;
      wait (config_addr_queue.size() > 0);
      addr = config_addr_queue.pop_front();
      data = config_data_queue.pop_front();
      reg_write(addr, data);
    end
  end

  // Snapshot, checked against the cycle window and the symbols of the stimulus
  int snap_cycle;
  int unsigned snap_symbols [8];

  task automatic snapshot(input bit check_symbols, input string what);
    logic [31:0] data;
    int first;
    int last;
    reg_write(REG_CTRL, 32'h1);
    first = xfer_first_cycle[0];
    last = xfer_last_cycle[0];
    reg_read(REG_CYCLE_SNAP, data);
    snap_cycle = int'(data);
    if (first >= 0 && (snap_cycle < first || snap_cycle > last))
      fail($sformatf("%s: CYCLE_SNAP %0d outside the cycles %0d to %0d of the SNAP write",
                     what, snap_cycle, first, last));
    for (int s = 0; s < loop_limit[8]; s++) begin
      reg_read(REG_SYM_SNAP + 12'(4*s), data);
      register_checks++;
      snap_symbols[s] = data;
      if (check_symbols && snap_cycle + 1 - SYMBOL_LAG >= 0 && snap_cycle < MAX_RECORDS) begin
        if (data !== symbol_total[s][snap_cycle + 1 - SYMBOL_LAG])
          fail($sformatf("%s: SYM_SNAP[%0d] = %0d at CYCLE_SNAP %0d, expected %0d",
                         what, s, data, snap_cycle, symbol_total[s][snap_cycle + 1 - SYMBOL_LAG]));
      end
    end
  endtask

  task automatic check_case_registers(string what);
    logic [31:0] data;
    reg_write(REG_CTRL, 32'h1);
    for (int i = 0; i < MAX_REGS; i++) begin
      if (reg_checks[3*i] == 32'hffff_ffff) break;
      reg_read(reg_checks[3*i][11:0], data);
      register_checks++;
      if ((data & reg_checks[3*i+2]) !== (reg_checks[3*i+1] & reg_checks[3*i+2]))
        fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h",
                       what, reg_checks[3*i], data, reg_checks[3*i+1], reg_checks[3*i+2]));
    end
  endtask

  // Work done during a dsp reset of the vector stream (resets run)
  task automatic probe_during_dsp_reset();
    logic [31:0] rdata;
    int resp;
    ahb_single(1'b0, REG_ID, 3'd2, 32'h0, rdata, resp);
    if (resp != RESP_ERROR) fail($sformatf("read of ID during dsp reset gave response %0d, expected ERROR", resp));
    ahb_single(1'b1, REG_LOCK, 3'd2, 32'h0012_0345, rdata, resp);
    if (resp != RESP_ERROR) fail($sformatf("write of LOCK during dsp reset gave response %0d, expected ERROR", resp));
  endtask

  // Bus work during a long dsp reset, from its second falling edge on
  bit reset_probe_busy = 1'b0;

  initial begin
    forever begin
      wait (reset_probe_busy);
      @(negedge dsp_clk);
      @(negedge dsp_clk);
      probe_during_dsp_reset();
      reset_probe_busy = 1'b0;
    end
  end

  int current_record = -1;

  task automatic run_vectors(input bit with_reset_probes);
    for (int r = 0; r < record_count; r++) begin
      logic [63:0] ctl;
      ctl = stim_token(r, 2);
      if (ctl[0]) begin
        if (r == 0) begin
          dsp_reset(6, 1'b1);
        end else if (with_reset_probes) begin
          reset_probe_busy = 1'b1;
          dsp_reset(64, 1'b1);
          wait (!reset_probe_busy);
        end else begin
          dsp_reset(6, 1'b1);
        end
        if (stim_token(r, 1) != 0) fail($sformatf("record %0d starts a segment at cycle %0d", r, stim_token(r, 1)));
      end else begin
        @(negedge dsp_clk);
      end
      if (seg_cycle != int'(stim_token(r, 1)))
        fail($sformatf("record %0d: bench is in cycle %0d, the record in cycle %0d", r, seg_cycle, stim_token(r, 1)));

      compare_record(r);
      seen_delay[r] = cmd_delay;
      seen_freq[r] = cmd_freq;
      apply_record(r);
      if (ctl[1]) start_config_write(stim_token(r, 15)[11:0], stim_token(r, 16)[31:0], r);

      current_record = r;
    end

    // hold the inputs quiet while the bus settles
    @(negedge dsp_clk);
    drive_quiet();
    while (ahb_busy) @(negedge dsp_clk);
    repeat (40) @(negedge dsp_clk);
  endtask

  // Symbol rate between two snapshots in mid-traffic
  task automatic workload_snapshots();
    int unsigned first_symbols [8];
    int first_cycle;
    real lowest;
    wait (current_record >= record_count / 8);
    snapshot(symbols_known, "first workload snapshot");
    first_cycle = snap_cycle;
    for (int s = 0; s < loop_limit[8]; s++) first_symbols[s] = snap_symbols[s];
    wait (current_record >= (record_count * 5) / 8);
    snapshot(symbols_known, "second workload snapshot");
    lowest = 1.0e9;
    for (int s = 0; s < loop_limit[8]; s++) begin
      real rate;
      rate = real'(snap_symbols[s] - first_symbols[s]) / real'(snap_cycle - first_cycle);
      if (rate < lowest) lowest = rate;
    end
    $display("symbol counts taken over cycles %0d to %0d", first_cycle, snap_cycle);
    $display("FIGURE symbols_per_clock %0.4f", lowest);
  endtask

  // Snapshot in mid-traffic, away from configuration writes and resets
  task automatic mid_run_snapshot();
    int target;
    target = -1;
    for (int r = record_count / 2; r < record_count - 100; r++) begin
      if (window_clear(r - 5, 200)) begin
        target = r;
        break;
      end
    end
    if (target < 0) return;
    while (current_record < target) @(current_record);
    snapshot(symbols_known, "snapshot in mid-traffic");
  endtask

  task automatic check_latency();
    int index;
    for (index = 0; index < 64; index++) begin
      int kind;
      int step;
      int s;
      int bound;
      int model;
      int found;
      kind = int'(meas[MEAS_TOKENS*index]);
      if (meas[MEAS_TOKENS*index] == 32'hffff_ffff) break;
      step = int'(meas[MEAS_TOKENS*index + 1]);
      s = int'(meas[MEAS_TOKENS*index + 2]);
      bound = int'(meas[MEAS_TOKENS*index + 3]);
      model = int'(meas[MEAS_TOKENS*index + 4]);
      found = -1;
      for (int c = step + 1; c < record_count && c <= step + 64; c++) begin
        if (kind == 1 && seen_delay[c][24*s +: 24] !== seen_delay[step][24*s +: 24]) found = c;
        if (kind == 2 && seen_freq[c][24*s +: 24] !== seen_freq[step][24*s +: 24]) found = c;
        if (found >= 0) break;
      end
      if (found < 0)
        fail($sformatf("latency %0d (kind %0d, subcarrier %0d, step %0d): no response within 64 cycles",
                       index, kind, s, step));
      else begin
        $display("latency %s path, subcarrier %0d, step in cycle %0d: %0d cycles port to port (model %0d, bound %0d)",
                 kind == 1 ? "differential" : "frequency", s, step, found - step, model, bound);
        if (found - step > bound)
          fail($sformatf("latency of kind %0d on subcarrier %0d is %0d cycles, above the bound of %0d",
                         kind, s, found - step, bound));
        if (found - step != model)
          fail($sformatf("latency of kind %0d on subcarrier %0d is %0d cycles, the model gives %0d",
                         kind, s, found - step, model));
      end
    end
    if (index == 0) fail("latency: no measurements in the case");
  endtask

  //--------------------------------------------------------------------------
  // Own traffic for the register and reset runs: zero samples, random valids
  // and markers, counted per cycle for the snapshot checks
  //--------------------------------------------------------------------------
  bit traffic_on = 1'b0;
  bit traffic_quiet [8];
  bit traffic_accepts [8];
  bit traffic_live [8];
  bit traffic_force_start [8];
  bit traffic_unmarked [8];
  logic [6:0] traffic_leaf [8];
  logic [6:0] traffic_next_leaf = 7'd10;

  task automatic traffic_restart();
    for (int s = 0; s < loop_limit[8]; s++) begin
      traffic_live[s] = 1'b0;
      traffic_leaf[s] = '0;
      symbol_total[s][0] = 0;
    end
  endtask

  // One cycle of own traffic, driven in the middle of cycle seg_cycle
  task automatic traffic_cycle();
    int c;
    c = seg_cycle;
    smp_data = '0;
    mrk_valid = '0;
    mrk_start = '0;
    for (int s = 0; s < loop_limit[8]; s++) begin
      bit valid;
      valid = traffic_on && !traffic_quiet[s] && ($urandom_range(3, 0) != 0);
      smp_valid[s] = valid;
      if (traffic_on && !traffic_quiet[s] && ((c % 23 == s && !traffic_unmarked[s]) || traffic_force_start[s])) begin
        mrk_valid[s] = 1'b1;
        mrk_start[s] = traffic_force_start[s] || ($urandom_range(2, 0) != 0);
        traffic_force_start[s] = 1'b0;
        mrk_leaf[7*s +: 7] = traffic_next_leaf;
        if (traffic_accepts[s]) begin
          traffic_live[s] = mrk_start[s];
          if (mrk_start[s]) traffic_leaf[s] = traffic_next_leaf;
        end
        traffic_next_leaf = (traffic_next_leaf == 7'd127) ? 7'd3 : traffic_next_leaf + 7'd1;
      end else begin
        mrk_leaf[7*s +: 7] = 7'($urandom);
      end
      if (c >= 0 && c < MAX_RECORDS)
        symbol_total[s][c+1] = symbol_total[s][c] + ((valid && traffic_live[s] && traffic_accepts[s]) ? 4 : 0);
    end
  endtask

  // Started once by the runs that use it
  bit traffic_started = 1'b0;

  initial begin
    wait (traffic_started);
    forever begin
      @(negedge dsp_clk);
      if (dsp_rst_n && seg_cycle >= 0) traffic_cycle();
    end
  end

  task automatic wait_dsp_cycles(int count);
    repeat (count) @(negedge dsp_clk);
  endtask

  //--------------------------------------------------------------------------
  // Register map and bus protocol
  //--------------------------------------------------------------------------
  logic [11:0] unlisted [0:19] = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h080,
                                   12'h084, 12'h088, 12'h0FC, 12'h100, 12'h108, 12'h200, 12'h208, 12'h400,
                                   12'h408, 12'h804, 12'h808, 12'hFFC};

  task automatic check_reset_values(string what);
    reg_expect(REG_ID, ID_VALUE, '1, what);
    reg_expect(REG_CTRL, 32'h0, '1, what);
    reg_expect(REG_SC_ENABLE, 32'h0000_00FF, '1, what);
    reg_expect(REG_SC_STATE, 32'h0000_FFFF, '1, what);
    reg_expect(REG_MST_LOOP, MST_LOOP_RESET, '1, what);
    reg_expect(REG_MST_GEAR, MST_GEAR_RESET, '1, what);
    reg_expect(REG_DIF_LOOP, DIF_LOOP_RESET, '1, what);
    reg_expect(REG_LOCK, LOCK_RESET, '1, what);
    reg_expect(REG_CYCLE_SNAP, 32'h0, '1, what);
    for (int s = 0; s < loop_limit[8]; s++) begin
      reg_expect(REG_SYM_SNAP + 12'(4*s), 32'h0, '1, what);
      reg_expect(REG_SC_STATUS + 12'(4*s), 32'h0, '1, what);
    end
  endtask

  task automatic check_configuration(input logic [31:0] enable, input logic [31:0] mst_loop,
                                     input logic [31:0] mst_gear, input logic [31:0] dif_loop,
                                     input logic [31:0] lock, input string what);
    reg_expect(REG_SC_ENABLE, enable, '1, what);
    reg_expect(REG_MST_LOOP, mst_loop, '1, what);
    reg_expect(REG_MST_GEAR, mst_gear, '1, what);
    reg_expect(REG_DIF_LOOP, dif_loop, '1, what);
    reg_expect(REG_LOCK, lock, '1, what);
  endtask

  task automatic check_read_write(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] reset);
    logic [31:0] value;
    reg_write(addr, '1);
    reg_expect(addr, mask, '1, "all ones written");
    reg_write(addr, '0);
    reg_expect(addr, 32'h0, '1, "zero written");
    for (int i = 0; i < loop_limit[3]; i++) begin
      value = $urandom;
      reg_write(addr, value);
      reg_expect(addr, value & mask, '1, "pattern written");
    end
    reg_write(addr, reset);
    reg_expect(addr, reset, '1, "reset value written back");
  endtask

  task automatic check_error(input bit write, input logic [11:0] addr, input logic [2:0] size, input string what);
    logic [31:0] rdata;
    int resp;
    ahb_single(write, addr, size, 32'h0000_0001, rdata, resp);
    if (resp != RESP_ERROR)
      fail($sformatf("%s: %s of 0x%03h with hsize %0d gave response %0d, expected ERROR",
                     what, write ? "write" : "read", addr, size, resp));
  endtask

  task automatic check_snapshot_static(string what);
    logic [31:0] old_value;
    logic [31:0] new_value;
    reg_read(REG_CYCLE_SNAP, old_value);
    wait_dsp_cycles(20);
    reg_read(REG_CYCLE_SNAP, new_value);
    if (new_value !== old_value) fail($sformatf("%s: CYCLE_SNAP moved from %0d to %0d", what, old_value, new_value));
  endtask

  task automatic check_sc_state(input logic [7:0] enabled, input string what);
    logic [31:0] data;
    logic [7:0] live;
    reg_read(REG_SC_STATE, data);
    for (int s = 0; s < loop_limit[8]; s++) live[s] = traffic_live[s] && traffic_accepts[s];
    if (data !== {8'h0, live, enabled, enabled})
      fail($sformatf("%s: SC_STATE read 0x%08h, expected 0x%08h", what, data, {8'h0, live, enabled, enabled}));
  endtask

  task automatic check_sc_status(input int s, input bit flushed, input string what);
    logic [31:0] data;
    logic [31:0] want;
    logic [31:0] mask;
    reg_read(REG_SC_STATUS + 12'(4*s), data);
    want = {7'h0, 1'b0, !flushed, traffic_leaf[s], 16'h0};
    mask = flushed ? 32'hFF80_FFFF : 32'hFFFF_FFFF;
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: SC_STATUS[%0d] read 0x%08h, expected 0x%08h under mask 0x%08h", what, s, data, want, mask));
  endtask

  // Reads from cycle 0 on: ERROR while the bus still sees the dsp reset,
  // then OKAY for good
  task automatic measure_error_window();
    logic [31:0] data;
    int resp;
    int first_okay;
    first_okay = -1;
    for (int i = 0; i < loop_limit[40]; i++) begin
      ahb_single(1'b0, REG_ID, 3'd2, 32'h0, data, resp);
      if (resp == RESP_OKAY) begin
        if (data !== ID_VALUE) fail($sformatf("ID read 0x%08h after the dsp reset", data));
        if (first_okay < 0) first_okay = xfer_first_cycle[0];
      end else if (first_okay >= 0) begin
        fail($sformatf("ERROR response in cycle %0d after an OKAY in cycle %0d", xfer_first_cycle[0], first_okay));
      end
      if (first_okay >= 0 && i > 4) break;
    end
    if (first_okay < 0) fail("bus never answered OKAY after the dsp reset");
    else $display("after a dsp reset the first transfer answered OKAY starts in cycle %0d", first_okay);
  endtask

  task automatic run_ahb_test();
    logic [31:0] data;
    logic [31:0] expected_data [0:15];
    int expected_resp [0:15];
    int first_snap;

    // reset values and unlisted addresses
    check_reset_values("reset value");
    for (int i = 0; i < loop_limit[20]; i++) reg_expect(unlisted[i], 32'h0, '1, "unlisted address");

    // read-write registers
    check_read_write(REG_MST_LOOP, MST_LOOP_MASK, MST_LOOP_RESET);
    check_read_write(REG_MST_GEAR, MST_GEAR_MASK, MST_GEAR_RESET);
    check_read_write(REG_DIF_LOOP, DIF_LOOP_MASK, DIF_LOOP_RESET);
    check_read_write(REG_LOCK, LOCK_MASK, LOCK_RESET);
    check_read_write(REG_SC_ENABLE, 32'h0000_00FF, 32'h0000_00FF);

    // read-only, write-only and unlisted registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_SC_STATE, 32'h0);
    reg_write(REG_CYCLE_SNAP, '1);
    for (int s = 0; s < loop_limit[8]; s++) begin
      reg_write(REG_SYM_SNAP + 12'(4*s), '1);
      reg_write(REG_SC_STATUS + 12'(4*s), '1);
    end
    for (int i = 0; i < loop_limit[20]; i++) reg_write(unlisted[i], '1);
    check_reset_values("after writes to read-only and unlisted addresses");
    for (int i = 0; i < loop_limit[20]; i++) reg_expect(unlisted[i], 32'h0, '1, "unlisted address after writes");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    check_snapshot_static("CTRL written with SNAP clear");
    reg_expect(REG_CYCLE_SNAP, 32'h0, '1, "no snapshot yet");

    // non-word accesses
    for (int size = 0; size < loop_limit[8]; size++) begin
      if (size == 2) continue;
      check_error(1'b1, REG_SC_ENABLE, 3'(size), "non-word size");
      check_error(1'b0, REG_ID, 3'(size), "non-word size");
      check_error(1'b1, REG_CTRL, 3'(size), "non-word size");
    end
    for (int offset = 1; offset < loop_limit[4]; offset++) begin
      check_error(1'b1, REG_SC_ENABLE + 12'(offset), 3'd2, "unaligned address");
      check_error(1'b0, REG_ID + 12'(offset), 3'd2, "unaligned address");
      check_error(1'b1, REG_CTRL + 12'(offset), 3'd2, "unaligned address");
      check_error(1'b1, REG_LOCK + 12'(offset), 3'd0, "unaligned byte");
    end
    check_reset_values("after refused writes");

    // bus cycles that carry no transfer
    xfer_kind[0] = KIND_IDLE;
    xfer_kind[1] = KIND_BUSY;
    xfer_kind[2] = KIND_UNSELECTED;
    xfer_kind[3] = KIND_NOT_READY;
    xfer_kind[4] = KIND_IDLE;
    for (int i = 0; i < loop_limit[5]; i++) begin
      xfer_write[i] = 1'b1;
      xfer_addr[i] = (i == 4) ? REG_CTRL : REG_MST_GEAR;
      xfer_size[i] = 3'd2;
      xfer_wdata[i] = 32'h0000_0001;
    end
    ahb_run(5);
    wait_dsp_cycles(30);
    reg_expect(REG_MST_GEAR, MST_GEAR_RESET, '1, "after IDLE, BUSY, unselected and not-ready cycles");
    reg_expect(REG_CYCLE_SNAP, 32'h0, '1, "after an IDLE cycle to CTRL");

    // pipelined transfers with no idle cycle between them
    for (int i = 0; i < loop_limit[12]; i++) begin
      xfer_kind[i] = KIND_TRANSFER;
      xfer_size[i] = 3'd2;
      xfer_write[i] = 1'b0;
      xfer_wdata[i] = 32'h0;
      expected_resp[i] = RESP_OKAY;
    end
    xfer_write[0] = 1'b1; xfer_addr[0] = REG_MST_GEAR; xfer_wdata[0] = 32'h0000_0123;
    xfer_addr[1] = REG_MST_GEAR; expected_data[1] = 32'h0000_0123;
    xfer_write[2] = 1'b1; xfer_addr[2] = REG_DIF_LOOP; xfer_wdata[2] = 32'h1234_5A5A;
    xfer_addr[3] = REG_DIF_LOOP; expected_data[3] = 32'h0000_5A5A;
    xfer_addr[4] = REG_ID; expected_data[4] = ID_VALUE;
    xfer_write[5] = 1'b1; xfer_addr[5] = REG_LOCK; xfer_wdata[5] = 32'h0000_0777; xfer_size[5] = 3'd1;
    expected_resp[5] = RESP_ERROR;
    xfer_addr[6] = REG_LOCK; expected_data[6] = LOCK_RESET;
    xfer_write[7] = 1'b1; xfer_addr[7] = REG_LOCK; xfer_wdata[7] = 32'hFFFF_FFFF;
    xfer_addr[8] = REG_LOCK + 12'd2; expected_resp[8] = RESP_ERROR;
    xfer_addr[9] = REG_LOCK; expected_data[9] = LOCK_MASK;
    xfer_addr[10] = REG_MST_GEAR; expected_data[10] = 32'h0000_0123;
    xfer_addr[11] = REG_SC_ENABLE; expected_data[11] = 32'h0000_00FF;
    ahb_run(12);
    for (int i = 0; i < loop_limit[12]; i++) begin
      if (xfer_resp[i] != expected_resp[i])
        fail($sformatf("pipelined transfer %0d to 0x%03h gave response %0d, expected %0d",
                       i, xfer_addr[i], xfer_resp[i], expected_resp[i]));
      else if (!xfer_write[i] && expected_resp[i] == RESP_OKAY && xfer_rdata[i] !== expected_data[i])
        fail($sformatf("pipelined read %0d of 0x%03h gave 0x%08h, expected 0x%08h",
                       i, xfer_addr[i], xfer_rdata[i], expected_data[i]));
    end
    reg_write(REG_MST_GEAR, MST_GEAR_RESET);
    reg_write(REG_DIF_LOOP, DIF_LOOP_RESET);
    reg_write(REG_LOCK, LOCK_RESET);

    // snapshots of own traffic
    for (int s = 0; s < loop_limit[8]; s++) begin
      traffic_quiet[s] = 1'b0;
      traffic_accepts[s] = 1'b1;
      traffic_force_start[s] = 1'b1;
      traffic_live[s] = 1'b0;
      for (int c = 0; c <= seg_cycle + 1; c++) symbol_total[s][c] = 0;
    end
    traffic_on = 1'b1;
    traffic_started = 1'b1;
    wait_dsp_cycles(150);
    snapshot(1'b1, "snapshot of own traffic");
    first_snap = snap_cycle;
    wait_dsp_cycles(97);
    snapshot(1'b1, "second snapshot of own traffic");
    if (snap_cycle <= first_snap)
      fail($sformatf("CYCLE_SNAP did not advance: %0d then %0d", first_snap, snap_cycle));

    // settled subcarrier state and status
    traffic_on = 1'b0;
    wait_dsp_cycles(40);
    check_sc_state(8'hFF, "traffic stopped");
    for (int s = 0; s < loop_limit[8]; s++) check_sc_status(s, 1'b0, "traffic stopped");
    snapshot(1'b1, "snapshot after traffic");

    // disable two subcarriers while they carry bursts
    traffic_on = 1'b1;
    traffic_quiet[2] = 1'b1;
    traffic_quiet[5] = 1'b1;
    wait_dsp_cycles(30);
    reg_write(REG_SC_ENABLE, 32'h0000_00DB);
    wait_dsp_cycles(40);
    traffic_accepts[2] = 1'b0;
    traffic_accepts[5] = 1'b0;
    traffic_live[2] = 1'b0;
    traffic_live[5] = 1'b0;
    traffic_quiet[2] = 1'b0;
    traffic_quiet[5] = 1'b0;
    wait_dsp_cycles(100);
    traffic_on = 1'b0;
    wait_dsp_cycles(40);
    check_sc_state(8'hDB, "two subcarriers disabled");
    check_sc_status(2, 1'b1, "subcarrier disabled");
    check_sc_status(5, 1'b1, "subcarrier disabled");
    check_sc_status(0, 1'b0, "neighbour of a disabled subcarrier");
    snapshot(1'b1, "snapshot with two subcarriers disabled");

    // enable them again and resume
    traffic_quiet[2] = 1'b1;
    traffic_quiet[5] = 1'b1;
    traffic_on = 1'b1;
    reg_write(REG_SC_ENABLE, 32'h0000_00FF);
    wait_dsp_cycles(30);
    traffic_accepts[2] = 1'b1;
    traffic_accepts[5] = 1'b1;
    traffic_force_start[2] = 1'b1;
    traffic_force_start[5] = 1'b1;
    traffic_quiet[2] = 1'b0;
    traffic_quiet[5] = 1'b0;
    wait_dsp_cycles(120);
    traffic_on = 1'b0;
    wait_dsp_cycles(40);
    check_sc_state(8'hFF, "subcarriers enabled again");
    check_sc_status(2, 1'b0, "subcarrier enabled again");
    check_sc_status(5, 1'b0, "subcarrier enabled again");
    snapshot(1'b1, "snapshot after enabling again");

    // each subcarrier disabled alone, so that no state is read from a neighbour
    for (int t = 0; t < loop_limit[8]; t++) begin
      reg_write(REG_SC_ENABLE, 32'(8'hFF & ~(8'h01 << t)));
      wait_dsp_cycles(40);
      traffic_accepts[t] = 1'b0;
      traffic_live[t] = 1'b0;
      check_sc_state(8'hFF & ~(8'h01 << t), "one subcarrier disabled");
      reg_write(REG_SC_ENABLE, 32'h0000_00FF);
      wait_dsp_cycles(20);
      traffic_accepts[t] = 1'b1;
      check_sc_state(8'hFF, "one subcarrier enabled again");
    end
  endtask

  //--------------------------------------------------------------------------
  // Resets of one domain alone
  //--------------------------------------------------------------------------
  function automatic bit window_clear(int first, int count);
    for (int r = first; r < first + count && r < record_count; r++)
      if (stim_token(r, 2)[1:0] != 2'b00) return 1'b0;
    return 1'b1;
  endfunction

  // Configuration as written by the vector stream
  logic [31:0] shadow_enable = 32'h0000_00FF;
  logic [31:0] shadow_mst_loop = MST_LOOP_RESET;
  logic [31:0] shadow_mst_gear = MST_GEAR_RESET;
  logic [31:0] shadow_dif_loop = DIF_LOOP_RESET;
  logic [31:0] shadow_lock = LOCK_RESET;

  task automatic shadow_until(int last);
    logic [63:0] ctl;
    logic [31:0] data;
    shadow_enable = 32'h0000_00FF;
    shadow_mst_loop = MST_LOOP_RESET;
    shadow_mst_gear = MST_GEAR_RESET;
    shadow_dif_loop = DIF_LOOP_RESET;
    shadow_lock = LOCK_RESET;
    for (int r = 0; r <= last && r < record_count; r++) begin
      ctl = stim_token(r, 2);
      if (ctl[0]) begin
        shadow_enable = 32'h0000_00FF;
        shadow_mst_loop = MST_LOOP_RESET;
        shadow_mst_gear = MST_GEAR_RESET;
        shadow_dif_loop = DIF_LOOP_RESET;
        shadow_lock = LOCK_RESET;
      end
      if (ctl[1]) begin
        data = stim_token(r, 16)[31:0];
        case (stim_token(r, 15)[11:0])
          REG_SC_ENABLE: shadow_enable = data & 32'h0000_00FF;
          REG_MST_LOOP: shadow_mst_loop = data & MST_LOOP_MASK;
          REG_MST_GEAR: shadow_mst_gear = data & MST_GEAR_MASK;
          REG_DIF_LOOP: shadow_dif_loop = data & DIF_LOOP_MASK;
          REG_LOCK: shadow_lock = data & LOCK_MASK;
          default: ;
        endcase
      end
    end
  endtask

  // hclk reset two falling edges after the request, or after the next
  // transfer has begun, applied beside the bus work of the caller
  bit hclk_cut_busy = 1'b0;
  bit hclk_cut_after_transfer = 1'b0;
  int hclk_cut_hold = 0;

  initial begin
    forever begin
      wait (hclk_cut_busy);
      if (hclk_cut_after_transfer) wait (ahb_hsel && ahb_htrans[1]);
      @(negedge hclk);
      @(negedge hclk);
      hclk_reset(hclk_cut_hold);
      hclk_cut_busy = 1'b0;
    end
  end

  // dsp reset at the falling edge after the next transfer has begun
  bit dsp_cut_busy = 1'b0;

  initial begin
    forever begin
      wait (dsp_cut_busy);
      wait (ahb_hsel && ahb_htrans[1]);
      @(negedge dsp_clk);
      dsp_rst_n = 1'b0;
      seg_cycle = -1;
      dsp_cut_busy = 1'b0;
    end
  end

  // hclk reset while a read is in flight, in the middle of the vector stream
  task automatic hclk_reset_in_traffic();
    int target;
    logic [31:0] rdata;
    int resp;
    target = -1;
    for (int r = record_count / 3; r < record_count - 150; r++) begin
      if (window_clear(r - 40, 300)) begin
        target = r;
        break;
      end
    end
    if (target < 0) begin
      fail("resets: no quiet stretch of the vector stream for the hclk reset");
      return;
    end
    while (current_record < target) @(current_record);
    shadow_until(target);
    hclk_cut_after_transfer = 1'b0;
    hclk_cut_hold = 3;
    hclk_cut_busy = 1'b1;
    ahb_single(1'b0, REG_MST_LOOP, 3'd2, 32'h0, rdata, resp);
    if (resp == RESP_ERROR || (resp == RESP_OKAY && rdata !== shadow_mst_loop))
      fail($sformatf("read cut by an hclk reset gave response %0d and 0x%08h", resp, rdata));
    wait (!hclk_cut_busy);
    // first transfer after the reset, sampled at its third rising edge
    @(negedge hclk);
    reg_expect(REG_SC_ENABLE, shadow_enable, '1, "first read after an hclk reset in traffic");
    reg_expect(REG_MST_LOOP, shadow_mst_loop, '1, "configuration kept over an hclk reset");
    reg_expect(REG_MST_GEAR, shadow_mst_gear, '1, "configuration kept over an hclk reset");
    reg_expect(REG_DIF_LOOP, shadow_dif_loop, '1, "configuration kept over an hclk reset");
    reg_expect(REG_LOCK, shadow_lock, '1, "configuration kept over an hclk reset");
    reg_expect(REG_ID, ID_VALUE, '1, "after an hclk reset in traffic");
    $display("hclk reset applied in mid-traffic at record %0d", target);
  endtask

  // SC_STATE after each change of SC_ENABLE in the vector stream
  task automatic watch_gating();
    logic [31:0] data;
    logic [7:0] enabled;
    int checks;
    checks = 0;
    for (int r = 0; r < record_count; r++) begin
      if (stim_token(r, 2)[1] && stim_token(r, 15) == 64'(REG_SC_ENABLE) && r + 45 < record_count) begin
        if (!window_clear(r + 1, 90)) continue;
        while (current_record < r + 45) @(current_record);
        enabled = stim_token(r, 16)[7:0];
        reg_read(REG_SC_STATE, data);
        checks++;
        if (data[7:0] !== enabled || data[15:8] !== enabled || (data[23:16] & ~enabled) != 0 || data[31:24] != 0)
          fail($sformatf("gating: SC_STATE read 0x%08h after SC_ENABLE = 0x%02h", data, enabled));
      end
    end
    $display("gating: %0d SC_STATE checks", checks);
  endtask

  // Standalone checks after the vector stream
  task automatic cut_by_dsp_reset(input int parity);
    logic [31:0] rdata;
    logic [31:0] value;
    int resp;
    int resp_read;
    string what;
    what = $sformatf("dsp reset after %s transfers", parity ? "an even number of" : "an odd number of");

    reg_write(REG_MST_GEAR, 32'h0000_0123);
    if (parity) reg_expect(REG_MST_GEAR, 32'h0000_0123, '1, what);
    reg_write(REG_LOCK, 32'h0005_0432);

    // write cut off by the reset: ERROR, and never performed
    dsp_cut_busy = 1'b1;
    ahb_single(1'b1, REG_MST_GEAR, 3'd2, 32'h0000_0456, rdata, resp);
    if (resp != RESP_ERROR) fail($sformatf("%s: cut-off write gave response %0d, expected ERROR", what, resp));
    wait (!dsp_cut_busy);
    ahb_single(1'b0, REG_ID, 3'd2, 32'h0, rdata, resp);
    if (resp != RESP_ERROR) fail($sformatf("%s: read during the reset gave response %0d, expected ERROR", what, resp));
    ahb_single(1'b1, REG_MST_GEAR, 3'd2, 32'h0000_0789, rdata, resp);
    if (resp != RESP_ERROR) fail($sformatf("%s: write during the reset gave response %0d, expected ERROR", what, resp));
    repeat (8) @(negedge dsp_clk);
    check_outputs_zero(what);

    // release; write, read and markers in the first cycle after it
    traffic_restart();
    for (int s = 0; s < loop_limit[8]; s++) begin
      traffic_force_start[s] = 1'b1;
      traffic_accepts[s] = 1'b1;
      traffic_quiet[s] = 1'b0;
    end
    traffic_on = 1'b1;
    @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    release_edges = 3;
    repeat (3) @(posedge dsp_clk);
    value = 32'h0000_1234 + 32'(parity);
    ahb_single(1'b1, REG_DIF_LOOP, 3'd2, value, rdata, resp);
    ahb_single(1'b0, REG_DIF_LOOP, 3'd2, 32'h0, rdata, resp_read);
    if (resp_read == RESP_OKAY) begin
      if (resp == RESP_OKAY && rdata !== value)
        fail($sformatf("%s: write in the first cycle after the reset not performed (read 0x%08h)", what, rdata));
      if (resp == RESP_ERROR && rdata !== DIF_LOOP_RESET)
        fail($sformatf("%s: refused write in the first cycle after the reset was performed (read 0x%08h)", what, rdata));
    end else if (resp == RESP_OKAY) begin
      fail($sformatf("%s: read refused after a write was accepted", what));
    end
    if (resp == RESP_ERROR) reg_write(REG_DIF_LOOP, value);
    reg_expect(REG_DIF_LOOP, value, '1, what);
    reg_expect(REG_MST_GEAR, MST_GEAR_RESET, '1, {what, ": configuration returned to reset"});
    reg_expect(REG_LOCK, LOCK_RESET, '1, {what, ": configuration returned to reset"});
    reg_expect(REG_MST_LOOP, MST_LOOP_RESET, '1, {what, ": configuration returned to reset"});
    reg_expect(REG_SC_ENABLE, 32'h0000_00FF, '1, {what, ": configuration returned to reset"});
    wait_dsp_cycles(60);
    snapshot(1'b1, {what, ": markers from cycle 0"});
    traffic_on = 1'b0;
    wait_dsp_cycles(40);
    check_sc_state(8'hFF, what);
    for (int s = 0; s < loop_limit[8]; s++) check_sc_status(s, 1'b0, what);
    reg_expect(REG_MST_GEAR, MST_GEAR_RESET, '1, {what, ": no write replayed"});
    reg_write(REG_DIF_LOOP, DIF_LOOP_RESET);
  endtask

  task automatic cut_by_hclk_reset(input int parity, input bit read_cut);
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int resp;
    string what;
    what = $sformatf("hclk reset after %s transfers, %s in flight",
                     parity ? "an even number of" : "an odd number of", read_cut ? "read" : "write");
    traffic_on = 1'b1;
    old_value = 32'h0000_0200 + 32'(parity) + (read_cut ? 32'h10 : 32'h0);
    new_value = 32'h0000_0300 + 32'(parity) + (read_cut ? 32'h10 : 32'h0);
    reg_write(REG_MST_GEAR, old_value);
    if (parity) reg_expect(REG_MST_GEAR, old_value, '1, what);
    hclk_cut_after_transfer = 1'b1;
    hclk_cut_hold = 2 + parity;
    hclk_cut_busy = 1'b1;
    if (read_cut) begin
      ahb_single(1'b0, REG_MST_GEAR, 3'd2, 32'h0, rdata, resp);
      if (resp == RESP_ERROR || (resp == RESP_OKAY && rdata !== old_value))
        fail($sformatf("%s: cut-off read gave response %0d and 0x%08h", what, resp, rdata));
    end else begin
      ahb_single(1'b1, REG_MST_GEAR, 3'd2, new_value, rdata, resp);
      if (resp == RESP_ERROR) fail($sformatf("%s: cut-off write gave ERROR", what));
    end
    wait (!hclk_cut_busy);
    @(negedge hclk);
    reg_read(REG_MST_GEAR, data);
    if (data !== old_value && (read_cut || data !== new_value))
      fail($sformatf("%s: first read after the reset gave 0x%08h", what, data));
    reg_write(REG_MST_GEAR, 32'h0000_0ABC);
    reg_expect(REG_MST_GEAR, 32'h0000_0ABC, '1, what);
    wait_dsp_cycles(80);
    reg_expect(REG_MST_GEAR, 32'h0000_0ABC, '1, {what, ": no write replayed"});
    reg_expect(REG_LOCK, 32'h0007_0999, '1, {what, ": configuration kept"});
    reg_expect(REG_MST_LOOP, 32'h0305_0A06, '1, {what, ": configuration kept"});
    reg_expect(REG_SC_ENABLE, 32'h0000_00FF, '1, {what, ": configuration kept"});
    traffic_on = 1'b0;
    wait_dsp_cycles(40);
    snapshot(1'b1, {what, ": counters"});
  endtask

  // Every subcarrier live when a dsp reset comes, then samples with no
  // marker after it, which no subcarrier may count
  task automatic live_across_dsp_reset();
    for (int s = 0; s < loop_limit[8]; s++) begin
      traffic_accepts[s] = 1'b1;
      traffic_quiet[s] = 1'b0;
      traffic_force_start[s] = 1'b1;
      traffic_unmarked[s] = 1'b1;
    end
    traffic_on = 1'b1;
    wait_dsp_cycles(12);
    dsp_rst_n = 1'b0;
    seg_cycle = -1;
    repeat (8) @(negedge dsp_clk);
    traffic_restart();
    @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    release_edges = 3;
    wait_dsp_cycles(60);
    snapshot(1'b1, "samples with no marker after a dsp reset");
    traffic_on = 1'b0;
    for (int s = 0; s < loop_limit[8]; s++) traffic_unmarked[s] = 1'b0;
  endtask

  task automatic run_reset_tests();
    traffic_started = 1'b1;
    cut_by_dsp_reset(1);
    cut_by_dsp_reset(0);
    reg_write(REG_LOCK, 32'h0007_0999);
    reg_write(REG_MST_LOOP, 32'h0305_0A06);
    cut_by_hclk_reset(1, 1'b0);
    cut_by_hclk_reset(0, 1'b0);
    cut_by_hclk_reset(1, 1'b1);

    // hclk reset while idle, then a transfer at its third rising edge
    hclk_reset(1);
    @(negedge hclk);
    reg_expect(REG_ID, ID_VALUE, '1, "first read after a one-cycle hclk reset");
    reg_expect(REG_LOCK, 32'h0007_0999, '1, "configuration kept over a one-cycle hclk reset");
    live_across_dsp_reset();
  endtask

  //--------------------------------------------------------------------------
  // Latency probe: own stimulus with a cycle model of the specification.
  // The loops are configured so that a negative error moves a state by one
  // and a positive one leaves it, so every response is a visible step.
  //--------------------------------------------------------------------------
  localparam int PROBE_CYCLES = 1700;
  localparam int PROBE_START = 300;
  localparam logic [31:0] PROBE_MST_LOOP = 32'h001F_1F1F;
  localparam logic [31:0] PROBE_DIF_LOOP = 32'h0000_0FFF;
  localparam logic [31:0] PROBE_LOCK = 32'h0000_0000;

  // second probe: gears that move, shared leaves and random samples. The
  // lock threshold equals the frequency error of level samples (73), which
  // must not count as small.
  localparam logic [31:0] GEAR_MST_LOOP = 32'h0304_0907;
  localparam logic [31:0] GEAR_MST_GEAR = 32'h0000_0003;
  localparam logic [31:0] GEAR_DIF_LOOP = 32'h0000_4886;
  localparam logic [31:0] GEAR_LOCK = 32'h0002_0049;

  // pair and context probes: random samples, and a master timing gain
  // with bit 1 clear
  localparam logic [31:0] LEAF_MST_LOOP = 32'h0206_0C09;
  localparam logic [31:0] LEAF_MST_GEAR = 32'h0000_0005;

  logic [31:0] probe_mst_loop = PROBE_MST_LOOP;
  logic [31:0] probe_mst_gear = MST_GEAR_RESET;
  logic [31:0] probe_dif_loop = PROBE_DIF_LOOP;
  logic [31:0] probe_lock = PROBE_LOCK;

  // stimulus
  logic [255:0] probe_data [PROBE_CYCLES][8];
  bit probe_valid [PROBE_CYCLES][8];
  bit probe_marker [PROBE_CYCLES][8];
  bit probe_start [PROBE_CYCLES][8];
  logic [6:0] probe_leaf [PROBE_CYCLES][8];

  // partition outputs as seen in each cycle
  bit part_dif_valid [PROBE_CYCLES][8];
  int part_dif_delay [PROBE_CYCLES][8];
  int part_dif_freq [PROBE_CYCLES][8];
  bit part_err_valid [PROBE_CYCLES][8];
  logic [6:0] part_err_leaf [PROBE_CYCLES][8];
  int part_err_timing [PROBE_CYCLES][8];
  int part_err_freq [PROBE_CYCLES][8];
  bit part_lock [PROBE_CYCLES][8];
  int sample_terr [PROBE_CYCLES][8];
  int sample_ferr [PROBE_CYCLES][8];

  // port outputs of each cycle
  logic [23:0] want_delay [PROBE_CYCLES][8];
  logic [23:0] want_freq [PROBE_CYCLES][8];
  bit want_lock [PROBE_CYCLES][8];

  // services found by the model
  int service_leaf [PROBE_CYCLES];
  int first_service [PROBE_CYCLES][8];
  int leaf_slot [128];

  function automatic int asr(longint value, int shift);
    return int'(value >>> shift);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic int wrap24(longint value);
    return int'(value & 64'hFF_FFFF);
  endfunction

  function automatic int sext(longint value, int bits);
    longint field;
    field = value & ((longint'(1) <<< bits) - 1);
    if (field >= (longint'(1) <<< (bits - 1))) field = field - (longint'(1) <<< bits);
    return int'(field);
  endfunction

  function automatic int sample_i(logic [255:0] data, int pol, int k);
    return sext(longint'(data[128*pol + 16*k +: 8]), 8);
  endfunction

  function automatic int sample_q(logic [255:0] data, int pol, int k);
    return sext(longint'(data[128*pol + 16*k + 8 +: 8]), 8);
  endfunction

  // symbol k of the spec numbering: -1 is h6, 0..3 are samples 0, 2, 4, 6
  function automatic int symbol_i(logic [255:0] data, logic [255:0] history, int pol, int j);
    return (j < 0) ? sample_i(history, pol, 6) : sample_i(data, pol, 2*j);
  endfunction

  function automatic int symbol_q(logic [255:0] data, logic [255:0] history, int pol, int j);
    return (j < 0) ? sample_q(history, pol, 6) : sample_q(data, pol, 2*j);
  endfunction

  function automatic int timing_error(logic [255:0] data, logic [255:0] history);
    longint sum;
    int mid_i;
    int mid_q;
    sum = 0;
    for (int pol = 0; pol < loop_limit[2]; pol++) begin
      for (int j = 0; j < tracker_pkg::TED_SYMBOLS; j++) begin
        mid_i = (j == 0) ? sample_i(history, pol, 7) : sample_i(data, pol, 2*j - 1);
        mid_q = (j == 0) ? sample_q(history, pol, 7) : sample_q(data, pol, 2*j - 1);
        sum += mid_i * (symbol_i(data, history, pol, j) - symbol_i(data, history, pol, j - 1));
        sum += mid_q * (symbol_q(data, history, pol, j) - symbol_q(data, history, pol, j - 1));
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
        re += symbol_i(data, history, pol, j) * symbol_i(data, history, pol, j - 1)
            + symbol_q(data, history, pol, j) * symbol_q(data, history, pol, j - 1);
        im += symbol_q(data, history, pol, j) * symbol_i(data, history, pol, j - 1)
            - symbol_i(data, history, pol, j) * symbol_q(data, history, pol, j - 1);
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
    return sext(z, 16);
  endfunction

  // Sample patterns: level 16 on I, an optional Q offset, one symbol inverted
  function automatic logic [255:0] pattern(int q_level, bit impulse);
    logic [255:0] data;
    for (int pol = 0; pol < loop_limit[2]; pol++) begin
      for (int k = 0; k < loop_limit[8]; k++) begin
        data[128*pol + 16*k +: 8] = 8'd16;
        data[128*pol + 16*k + 8 +: 8] = 8'(q_level);
      end
      if (impulse) begin
        data[128*pol +: 8] = 8'(-16);
        data[128*pol + 16 +: 16] = 16'h0;
      end
    end
    return data;
  endfunction

  // Partition model of one subcarrier over the whole probe
  task automatic model_partition(int s);
    logic [255:0] history;
    bit in_live;
    logic [6:0] in_leaf;
    int command [PROBE_CYCLES];
    logic [6:0] tag [PROBE_CYCLES];
    bit valid1 [PROBE_CYCLES];
    bit loaded;
    logic [6:0] loaded_leaf;
    int dt;
    int df;
    int lock;
    int saved_dt [128];
    int saved_df [128];
    int saved_lock [128];
    bit saved [128];
    int kp;
    int kt;
    int kf;
    int thresh;
    int count;
    kp = int'(probe_dif_loop[3:0]);
    kt = int'(probe_dif_loop[7:4]);
    kf = int'(probe_dif_loop[11:8]);
    thresh = int'(probe_lock[11:0]);
    count = int'(probe_lock[23:16]);
    history = '0;
    in_live = 1'b0;
    in_leaf = '0;
    loaded = 1'b0;
    loaded_leaf = '0;
    dt = 0;
    df = 0;
    lock = 0;
    for (int l = 0; l < loop_limit[128]; l++) saved[l] = 1'b0;

    // front end and detectors
    for (int e = 0; e < PROBE_CYCLES; e++) begin
      sample_terr[e][s] = timing_error(probe_data[e][s], history);
      sample_ferr[e][s] = frequency_error(probe_data[e][s], history);
      if (probe_valid[e][s]) history = probe_data[e][s];
      command[e] = probe_marker[e][s] ? (probe_start[e][s] ? 1 : 2) : 0;
      if (command[e] == 1) begin
        in_live = 1'b1;
        in_leaf = probe_leaf[e][s];
      end else if (command[e] == 2) begin
        in_live = 1'b0;
      end
      tag[e] = in_leaf;
      valid1[e] = probe_valid[e][s] && in_live;
    end

    for (int c = 0; c < 8 && c < PROBE_CYCLES; c++) begin
      part_dif_valid[c][s] = 1'b0;
      part_dif_delay[c][s] = 0;
      part_dif_freq[c][s] = 0;
      part_err_valid[c][s] = 1'b0;
      part_err_leaf[c][s] = '0;
      part_err_timing[c][s] = 0;
      part_err_freq[c][s] = 0;
      part_lock[c][s] = 1'b0;
    end

    // loop stage of sample e, seen at the outputs in cycle e+8
    for (int e = 0; e + 8 < PROBE_CYCLES; e++) begin
      bit newer;
      bit update;
      int p_t;
      int p_f;
      newer = 1'b0;
      for (int k = 1; k <= 4 && e + k < PROBE_CYCLES; k++)
        if (command[e + k] == 1 || command[e + k] == 3) newer = 1'b1;
      if (command[e] == 1 && !newer && !(loaded && loaded_leaf == tag[e])) begin
        if (loaded) begin
          saved_dt[loaded_leaf] = dt;
          saved_df[loaded_leaf] = df;
          saved_lock[loaded_leaf] = lock;
          saved[loaded_leaf] = 1'b1;
        end
        loaded = 1'b1;
        loaded_leaf = tag[e];
        dt = saved[tag[e]] ? saved_dt[tag[e]] : 0;
        df = saved[tag[e]] ? saved_df[tag[e]] : 0;
        lock = saved[tag[e]] ? saved_lock[tag[e]] : 0;
      end
      update = valid1[e] && loaded && loaded_leaf == tag[e];
      p_t = 0;
      p_f = 0;
      if (update) begin
        dt = int'(saturate(longint'(dt) + asr(sample_terr[e][s], kt), 20));
        df = int'(saturate(longint'(df) + asr(sample_ferr[e][s], kf), 20));
        if ((sample_terr[e][s] < thresh && -sample_terr[e][s] < thresh) &&
            (sample_ferr[e][s] < thresh && -sample_ferr[e][s] < thresh))
          lock = (lock < 255) ? lock + 1 : 255;
        else
          lock = 0;
        p_t = asr(sample_terr[e][s], kp);
        p_f = asr(sample_ferr[e][s], kp);
      end
      part_dif_valid[e+8][s] = loaded;
      part_dif_delay[e+8][s] = int'(saturate(longint'(asr(dt, 4)) + p_t, 16));
      part_dif_freq[e+8][s] = int'(saturate(longint'(asr(df, 4)) + p_f, 16));
      part_err_valid[e+8][s] = update;
      part_err_leaf[e+8][s] = tag[e];
      part_err_timing[e+8][s] = sample_terr[e][s];
      part_err_freq[e+8][s] = sample_ferr[e][s];
      part_lock[e+8][s] = loaded && lock >= count;
    end
  endtask

  // Top model: subcarrier state, slots, combiner, master loop, command builder
  task automatic model_top();
    bit live [8];
    logic [6:0] leaf [8];
    bit slot_busy [8];
    logic [6:0] slot_leaf [8];
    longint acc_t [8];
    longint acc_f [8];
    int phase [128];
    int freq [128];
    int gear [128];
    int countdown [128];
    bit written [128];
    int builder_phase [8];
    int builder_freq [8];
    int pending_leaf [4];
    int pending_phase [4];
    int pending_freq [4];
    longint pending_t [4];
    longint pending_f [4];
    int pending_n [4];
    int ratios [9] = '{0, 32768, 16384, 10923, 8192, 6554, 5461, 4681, 4096};
    int cfg_kp;
    int cfg_ki;
    int cfg_ratio;
    int cfg_gear_max;
    int cfg_len;
    cfg_kp = int'(probe_mst_loop[4:0]);
    cfg_ki = int'(probe_mst_loop[12:8]);
    cfg_ratio = int'(probe_mst_loop[20:16]);
    cfg_gear_max = int'(probe_mst_loop[27:24]);
    cfg_len = int'(probe_mst_gear[11:0]);
    for (int s = 0; s < loop_limit[8]; s++) begin
      live[s] = 1'b0;
      leaf[s] = '0;
      slot_busy[s] = 1'b0;
      slot_leaf[s] = '0;
      acc_t[s] = 0;
      acc_f[s] = 0;
      builder_phase[s] = 0;
      builder_freq[s] = 0;
    end
    for (int l = 0; l < loop_limit[128]; l++) begin
      written[l] = 1'b0;
      leaf_slot[l] = -1;
    end
    for (int i = 0; i < loop_limit[4]; i++) pending_leaf[i] = -1;

    for (int c = 0; c < PROBE_CYCLES; c++) begin
      bit next_live [8];
      logic [6:0] next_leaf [8];
      bit kept [8];
      bit request [8];
      int served;
      bit taken [8];
      int grant_cur;
      bit marker_now [8];
      service_leaf[c] = -1;
      for (int s = 0; s < loop_limit[8]; s++) first_service[c][s] = -1;

      // markers captured at edge c-1 act in cycle c
      for (int s = 0; s < loop_limit[8]; s++) begin
        marker_now[s] = (c >= 1) && probe_marker[c-1][s];
        next_live[s] = live[s];
        next_leaf[s] = leaf[s];
        if (marker_now[s]) begin
          next_live[s] = probe_start[c-1][s];
          if (probe_start[c-1][s]) next_leaf[s] = probe_leaf[c-1][s];
        end
      end

      // slots kept, requests and grants
      for (int k = 0; k < loop_limit[8]; k++) begin
        kept[k] = 1'b0;
        if (slot_busy[k])
          for (int s = 0; s < loop_limit[8]; s++)
            if (next_live[s] && next_leaf[s] == slot_leaf[k]) kept[k] = 1'b1;
      end
      grant_cur = -1;
      for (int s = 0; s < loop_limit[8]; s++) begin
        request[s] = 1'b0;
        if (marker_now[s] && probe_start[c-1][s]) begin
          request[s] = 1'b1;
          for (int k = 0; k < loop_limit[8]; k++)
            if (kept[k] && slot_leaf[k] == next_leaf[s]) request[s] = 1'b0;
          for (int lower = 0; lower < s; lower++)
            if (marker_now[lower] && probe_start[c-1][lower] && probe_leaf[c-1][lower] == next_leaf[s])
              request[s] = 1'b0;
        end
      end
      served = -1;
      if (slot_busy[c % 8]) served = slot_leaf[c % 8];
      begin
        bit free [8];
        for (int k = 0; k < loop_limit[8]; k++) free[k] = !kept[k];
        for (int s = 0; s < loop_limit[8]; s++) begin
          if (!request[s]) continue;
          for (int step = 0; step < loop_limit[8]; step++) begin
            int k;
            k = (c + step) % 8;
            if (free[k]) begin
              free[k] = 1'b0;
              kept[k] = 1'b1;
              slot_leaf[k] = next_leaf[s];
              leaf_slot[next_leaf[s]] = k;
              first_service[c][s] = c + step;
              if (step == 0) served = next_leaf[s];
              break;
            end
            if (step == 7) fail("probe model: no free slot");
          end
        end
      end
      service_leaf[c] = served;

      // combiner: sums of the service, then accumulator update
      begin
        longint sum_t;
        longint sum_f;
        int n;
        sum_t = 0;
        sum_f = 0;
        n = 0;
        for (int s = 0; s < loop_limit[8]; s++) begin
          taken[s] = served >= 0 && live[s] && leaf[s] == 7'(served);
          if (taken[s]) begin
            sum_t += acc_t[s];
            sum_f += acc_f[s];
            n++;
          end
        end
        for (int s = 0; s < loop_limit[8]; s++) begin
          bit accepted;
          longint err_t;
          longint err_f;
          accepted = part_err_valid[c][s] && live[s] && part_err_leaf[c][s] == leaf[s];
          err_t = accepted ? part_err_timing[c][s] : 0;
          err_f = accepted ? part_err_freq[c][s] : 0;
          if (marker_now[s]) begin
            acc_t[s] = 0;
            acc_f[s] = 0;
          end else if (taken[s]) begin
            acc_t[s] = err_t;
            acc_f[s] = err_f;
          end else begin
            acc_t[s] += err_t;
            acc_f[s] += err_f;
          end
        end

        // master loop stages: pending[0] is M1 of the service one cycle back
        for (int i = 3; i > 0; i--) begin
          pending_leaf[i] = pending_leaf[i-1];
          pending_t[i] = pending_t[i-1];
          pending_f[i] = pending_f[i-1];
          pending_n[i] = pending_n[i-1];
          pending_phase[i] = pending_phase[i-1];
          pending_freq[i] = pending_freq[i-1];
        end
        pending_leaf[0] = served;
        pending_t[0] = sum_t;
        pending_f[0] = sum_f;
        pending_n[0] = n;
      end

      // NCO of the service two cycles back (M2 in cycle c)
      if (pending_leaf[2] >= 0) begin
        int l;
        int e_t;
        int e_f;
        int kp;
        int ki;
        int old_freq;
        l = pending_leaf[2];
        e_t = int'(saturate((pending_t[2] * ratios[pending_n[2]]) >>> 18, 16));
        e_f = int'(saturate((pending_f[2] * ratios[pending_n[2]]) >>> 18, 16));
        if (!written[l]) begin
          phase[l] = 0;
          freq[l] = 0;
          gear[l] = 0;
          countdown[l] = cfg_len;
          written[l] = 1'b1;
        end
        kp = (cfg_kp + gear[l] > 31) ? 31 : cfg_kp + gear[l];
        ki = (cfg_ki + gear[l] > 31) ? 31 : cfg_ki + gear[l];
        old_freq = freq[l];
        freq[l] = int'(saturate(longint'(freq[l]) + asr(longint'(e_f) * 256, ki), 24));
        phase[l] = wrap24(longint'(phase[l]) + asr(old_freq, cfg_ratio) + asr(longint'(e_t) * 256, kp));
        if (countdown[l] > 0) begin
          countdown[l]--;
        end else if (gear[l] < cfg_gear_max) begin
          gear[l]++;
          countdown[l] = cfg_len;
        end
        pending_phase[2] = phase[l];
        pending_freq[2] = freq[l];
      end

      // write stage (service three cycles back) feeds the builder
      if (pending_leaf[3] >= 0) begin
        for (int s = 0; s < loop_limit[8]; s++) begin
          if (live[s] && leaf[s] == 7'(pending_leaf[3])) begin
            builder_phase[s] = pending_phase[3];
            builder_freq[s] = sext(pending_freq[3], 24);
          end
        end
      end

      // sums at edge c, port outputs in cycle c+2
      if (c + 2 < PROBE_CYCLES) begin
        for (int s = 0; s < loop_limit[8]; s++) begin
          want_delay[c+2][s] = 24'(wrap24(longint'(builder_phase[s]) + part_dif_delay[c][s]));
          want_freq[c+2][s] = 24'(wrap24(longint'(builder_freq[s]) + part_dif_freq[c][s]));
          want_lock[c+2][s] = part_lock[c][s];
        end
      end
      if (c < 2) begin
        for (int s = 0; s < loop_limit[8]; s++) begin
          want_delay[c][s] = '0;
          want_freq[c][s] = '0;
          want_lock[c][s] = 1'b0;
        end
      end

      // state at edge c
      for (int k = 0; k < loop_limit[8]; k++) slot_busy[k] = kept[k];
      for (int s = 0; s < loop_limit[8]; s++) begin
        live[s] = next_live[s];
        leaf[s] = next_leaf[s];
      end
    end
  endtask

  // Probe stimulus. Leaf 5 on subcarrier 2 takes timing impulses at every
  // slot alignment, leaf 7 on subcarrier 3 takes a frequency step and is then
  // released and restarted one to three cycles after a service, other leaves
  // come and go on the rest, and leaf 7 is restored at the worst slot wait.
  int probe_impulse [16];
  int probe_restart [3];
  int probe_restore;
  int probe_step;

  task automatic probe_build(input int restore_at);
    int next_marker [8];
    int slot7;
    int c;
    int pool_leaf;
    for (int t = 0; t < PROBE_CYCLES; t++) begin
      for (int s = 0; s < loop_limit[8]; s++) begin
        probe_data[t][s] = '0;
        probe_valid[t][s] = 1'b0;
        probe_marker[t][s] = 1'b0;
        probe_start[t][s] = 1'b0;
        probe_leaf[t][s] = 7'($urandom);
      end
    end

    // leaves 5 and 7 on level samples
    for (int t = PROBE_START; t < PROBE_CYCLES; t++) begin
      probe_valid[t][2] = 1'b1;
      probe_data[t][2] = pattern(0, 1'b0);
      probe_valid[t][3] = 1'b1;
      probe_data[t][3] = pattern((t >= PROBE_START + 20) ? -8 : 0, 1'b0);
    end
    probe_marker[PROBE_START][2] = 1'b1;
    probe_start[PROBE_START][2] = 1'b1;
    probe_leaf[PROBE_START][2] = 7'd5;
    probe_marker[PROBE_START][3] = 1'b1;
    probe_start[PROBE_START][3] = 1'b1;
    probe_leaf[PROBE_START][3] = 7'd7;

    // timing impulses on leaf 5, 29 cycles apart, so every slot alignment
    for (int i = 0; i < loop_limit[16]; i++) begin
      probe_impulse[i] = PROBE_START + 40 + 29 * i;
      probe_data[probe_impulse[i]][2] = pattern(0, 1'b1);
    end

    // other leaves come and go on the remaining subcarriers
    for (int s = 0; s < loop_limit[8]; s++) next_marker[s] = PROBE_START + 3 + s;
    for (int t = PROBE_START + 3; t < PROBE_START + 500; t++) begin
      for (int s = 0; s < loop_limit[8]; s++) begin
        if (s == 2 || s == 3) continue;
        probe_valid[t][s] = ($urandom_range(3, 0) != 0);
        case ($urandom_range(5, 0))
          0: probe_data[t][s] = '0;
          1: probe_data[t][s] = pattern(0, 1'b1);
          default: probe_data[t][s] = pattern(0, 1'b0);
        endcase
        if (t == next_marker[s]) begin
          probe_marker[t][s] = 1'b1;
          probe_start[t][s] = ($urandom_range(3, 0) != 0);
          probe_leaf[t][s] = 7'(20 + $urandom_range(15, 0));
          next_marker[s] = t + $urandom_range(14, 1);
        end
      end
    end
    for (int s = 0; s < loop_limit[8]; s++) begin
      if (s == 2 || s == 3) continue;
      probe_marker[PROBE_START + 500][s] = 1'b1;
      probe_start[PROBE_START + 500][s] = 1'b0;
    end

    // release and restart of leaf 7 after one of its services
    slot7 = (PROBE_START + 2) % 8;
    c = PROBE_START + 540;
    for (int gap = 1; gap <= 3; gap++) begin
      while (c % 8 != slot7 || (c + gap) % 8 == (PROBE_START + 1) % 8) c++;
      probe_restart[gap-1] = c;
      probe_marker[c - 1][3] = 1'b1;
      probe_start[c - 1][3] = 1'b0;
      probe_marker[c - 1 + gap][3] = 1'b1;
      probe_start[c - 1 + gap][3] = 1'b1;
      probe_leaf[c - 1 + gap][3] = 7'd7;
      slot7 = (c + gap) % 8;
      c = c + 40;
    end

    // eight leaves live, then leaf 7 restored into the one slot freed
    pool_leaf = 21;
    for (int s = 0; s < loop_limit[8]; s++) begin
      if (s == 2 || s == 3) continue;
      probe_marker[PROBE_START + 700 + s][s] = 1'b1;
      probe_start[PROBE_START + 700 + s][s] = 1'b1;
      probe_leaf[PROBE_START + 700 + s][s] = 7'(pool_leaf);
      pool_leaf++;
      for (int t = PROBE_START + 700 + s; t < PROBE_CYCLES; t++) begin
        probe_valid[t][s] = 1'b1;
        probe_data[t][s] = pattern(0, 1'b0);
      end
    end
    probe_marker[PROBE_START + 710][3] = 1'b1;
    probe_start[PROBE_START + 710][3] = 1'b1;
    probe_leaf[PROBE_START + 710][3] = 7'd9;
    probe_restore = restore_at;
    probe_marker[restore_at][3] = 1'b1;
    probe_start[restore_at][3] = 1'b1;
    probe_leaf[restore_at][3] = 7'd7;

    // frequency step of leaf 5 just after its service, the worst alignment
    probe_step = PROBE_START + 900;
    while ((probe_step + 8) % 8 != (PROBE_START + 1) % 8) probe_step++;
    for (int t = probe_step; t < PROBE_CYCLES; t++) probe_data[t][2] = pattern(-8, 1'b0);
  endtask

  task automatic probe_model();
    for (int s = 0; s < loop_limit[8]; s++) model_partition(s);
    model_top();
  endtask

  logic [23:0] seen_probe_delay [PROBE_CYCLES][8];
  logic [23:0] seen_probe_freq [PROBE_CYCLES][8];

  // Probe configuration, written while the stimulus starts
  bit probe_config_due = 1'b0;
  string probe_name;

  initial begin
    forever begin
      wait (probe_config_due);
      probe_config_due = 1'b0;
      repeat (8) @(negedge hclk);
      reg_write(REG_MST_LOOP, probe_mst_loop);
      reg_write(REG_MST_GEAR, probe_mst_gear);
      reg_write(REG_DIF_LOOP, probe_dif_loop);
      reg_write(REG_LOCK, probe_lock);
      if (seg_cycle > PROBE_START - 20) fail($sformatf("%s: configuration written too late", probe_name));
    end
  end

  // dsp reset, configuration, then the stimulus against the model
  task automatic probe_run(string name);
    dsp_reset(6, 1'b1);
    probe_name = name;
    probe_config_due = 1'b1;
    for (int t = 0; t < PROBE_CYCLES; t++) begin
      if (t > 0) @(negedge dsp_clk);
      if (seg_cycle != t) fail($sformatf("%s: bench in cycle %0d, stimulus in cycle %0d", name, seg_cycle, t));
      compared_cycles++;
      if (scan_out !== '0) fail($sformatf("probe cycle %0d: scan_out = %h, expected zero", t, scan_out));
      for (int s = 0; s < loop_limit[8]; s++) begin
        seen_probe_delay[t][s] = cmd_delay[24*s +: 24];
        seen_probe_freq[t][s] = cmd_freq[24*s +: 24];
        if (cmd_delay[24*s +: 24] !== want_delay[t][s])
          fail($sformatf("probe cycle %0d (%s): cmd_delay[%0d] = %06h, expected %06h", t, name, s, cmd_delay[24*s +: 24], want_delay[t][s]));
        if (cmd_freq[24*s +: 24] !== want_freq[t][s])
          fail($sformatf("probe cycle %0d (%s): cmd_freq[%0d] = %06h, expected %06h", t, name, s, cmd_freq[24*s +: 24], want_freq[t][s]));
        if (crx_freq[19*s +: 19] !== want_freq[t][s][23:5])
          fail($sformatf("probe cycle %0d (%s): crx_freq[%0d] = %05h, expected %05h", t, name, s, crx_freq[19*s +: 19], want_freq[t][s][23:5]));
        if (crx_lock[s] !== want_lock[t][s])
          fail($sformatf("probe cycle %0d (%s): crx_lock[%0d] = %b, expected %b", t, name, s, crx_lock[s], want_lock[t][s]));
      end
      for (int s = 0; s < loop_limit[8]; s++) begin
        smp_data[256*s +: 256] = probe_data[t][s];
        smp_valid[s] = probe_valid[t][s];
        mrk_valid[s] = probe_marker[t][s];
        mrk_start[s] = probe_start[t][s];
        mrk_leaf[7*s +: 7] = probe_leaf[t][s];
      end
    end
    @(negedge dsp_clk);
    drive_quiet();
  endtask

  // Shared leaves, a leaf moving between subcarriers, gears that reach
  // their limit, and random samples on one subcarrier. Leaf 0 is used
  // because reset values of the master pipeline carry its number.
  task automatic probe_build_gears();
    for (int t = 0; t < PROBE_CYCLES; t++) begin
      for (int s = 0; s < loop_limit[8]; s++) begin
        probe_valid[t][s] = t >= PROBE_START;
        probe_data[t][s] = (t >= PROBE_START) ? pattern(0, 1'b0) : '0;
        probe_marker[t][s] = 1'b0;
        probe_start[t][s] = 1'b0;
        probe_leaf[t][s] = 7'($urandom);
      end
      if (t >= PROBE_START) begin
        if ((t - PROBE_START) % 13 == 5) probe_data[t][0] = pattern(0, 1'b1);
        if ((t - PROBE_START) % 17 == 3) probe_data[t][4] = pattern(0, 1'b1);
        if ((t - PROBE_START) % 11 == 2 && t < PROBE_START + 600) probe_data[t][1] = pattern(0, 1'b1);
        if (t >= PROBE_START + 30) probe_data[t][6] = pattern(-8, 1'b0);
        if (t >= PROBE_START + 700) probe_data[t][6] = pattern(0, 1'b0);
        probe_data[t][7] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        probe_valid[t][7] = $urandom_range(3, 0) != 0;
      end
    end
    for (int s = 0; s < loop_limit[8]; s++) begin
      probe_marker[PROBE_START][s] = s != 3;
      probe_start[PROBE_START][s] = 1'b1;
    end
    probe_leaf[PROBE_START][0] = 7'd0;
    probe_leaf[PROBE_START][1] = 7'd0;
    probe_leaf[PROBE_START][2] = 7'd14;
    probe_leaf[PROBE_START][4] = 7'd12;
    probe_leaf[PROBE_START][5] = 7'd15;
    probe_leaf[PROBE_START][6] = 7'd13;
    probe_leaf[PROBE_START][7] = 7'd13;

    // leaf 0 leaves subcarrier 1, leaf 12 moves from 4 to 3 in one cycle
    probe_marker[PROBE_START + 400][1] = 1'b1;
    probe_marker[PROBE_START + 500][4] = 1'b1;
    probe_marker[PROBE_START + 500][3] = 1'b1;
    probe_start[PROBE_START + 500][3] = 1'b1;
    probe_leaf[PROBE_START + 500][3] = 7'd12;
    for (int t = PROBE_START + 500; t < PROBE_CYCLES; t++) probe_data[t][3] = probe_data[t][4];

    // leaf 14 comes back on subcarrier 1 after leaf 15 took its place on 2
    probe_marker[PROBE_START + 800][2] = 1'b1;
    probe_start[PROBE_START + 800][2] = 1'b1;
    probe_leaf[PROBE_START + 800][2] = 7'd15;
    probe_marker[PROBE_START + 900][1] = 1'b1;
    probe_start[PROBE_START + 900][1] = 1'b1;
    probe_leaf[PROBE_START + 900][1] = 7'd14;
  endtask

  // Random samples on every subcarrier, and no markers yet
  task automatic probe_random_samples();
    for (int t = 0; t < PROBE_CYCLES; t++) begin
      for (int s = 0; s < loop_limit[8]; s++) begin
        probe_valid[t][s] = t >= PROBE_START && $urandom_range(3, 0) != 0;
        probe_data[t][s] = (t >= PROBE_START) ? {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom} : '0;
        probe_marker[t][s] = 1'b0;
        probe_start[t][s] = 1'b0;
        probe_leaf[t][s] = 7'($urandom);
      end
    end
  endtask

  // Every pair of subcarriers starts one leaf in the same cycle, then two
  // leaves that differ only in bit 6, each with a leaf not used before.
  // Then leaf 100, alone on subcarrier 0, is released and started again one
  // to three cycles later, at every slot phase.
  task automatic probe_build_pairs();
    int index;
    int t;
    int leaf;
    int c;
    probe_random_samples();
    index = 0;
    for (int s = 1; s < loop_limit[8]; s++) begin
      for (int r = 0; r < s; r++) begin
        for (int twin = 0; twin < loop_limit[2]; twin++) begin
          t = PROBE_START + 10 * index;
          leaf = 1 + index;
          probe_marker[t][r] = 1'b1;
          probe_start[t][r] = 1'b1;
          probe_leaf[t][r] = 7'(leaf);
          probe_marker[t][s] = 1'b1;
          probe_start[t][s] = 1'b1;
          probe_leaf[t][s] = 7'(twin ? leaf + 64 : leaf);
          index++;
        end
      end
    end
    for (int s = 1; s < loop_limit[8]; s++) begin
      probe_marker[PROBE_START + 600][s] = 1'b1;
      probe_start[PROBE_START + 600][s] = 1'b0;
    end
    probe_marker[PROBE_START + 600][0] = 1'b1;
    probe_start[PROBE_START + 600][0] = 1'b1;
    probe_leaf[PROBE_START + 600][0] = 7'd100;
    c = PROBE_START + 610;
    for (int gap = 1; gap <= loop_limit[3]; gap++) begin
      for (int offset = 0; offset < loop_limit[8]; offset++) begin
        probe_marker[c][0] = 1'b1;
        probe_start[c][0] = 1'b0;
        probe_marker[c + gap][0] = 1'b1;
        probe_start[c + gap][0] = 1'b1;
        probe_leaf[c + gap][0] = 7'd100;
        c = c + 31;
      end
    end
  endtask

  // Each subcarrier runs every leaf twice, five cycles at a time, so every
  // context is saved and later restored
  task automatic probe_build_contexts();
    int t;
    probe_random_samples();
    for (int step = 0; step < loop_limit[64] * 4; step++) begin
      t = PROBE_START + 5 * step;
      for (int s = 0; s < loop_limit[8]; s++) begin
        probe_marker[t][s] = 1'b1;
        probe_start[t][s] = 1'b1;
        probe_leaf[t][s] = 7'((step + 16 * s) % 128);
      end
    end
  endtask

  task automatic run_latency_probe();
    int restore_at;
    int slot9;
    int wait_cycles;
    int worst;
    int changes [$];

    // place the restore marker so that leaf 9's freed slot is served last
    probe_build(PROBE_START + 760);
    probe_model();
    slot9 = leaf_slot[9];
    restore_at = PROBE_START + 760;
    while (restore_at % 8 != slot9) restore_at++;
    probe_build(restore_at);
    probe_model();
    wait_cycles = first_service[restore_at + 1][3] - (restore_at + 1);
    $display("probe: leaf 7 restored by a marker in cycle %0d, served in cycle %0d, %0d cycles after its capture",
             restore_at, first_service[restore_at + 1][3], first_service[restore_at + 1][3] - restore_at);
    if (wait_cycles != 7) fail($sformatf("probe: restore slot wait is %0d, not the worst case of 7", wait_cycles));

    probe_run("probe");

    // latency of both paths, read off the ports, at every slot alignment
    worst = 0;
    for (int i = 0; i < loop_limit[16]; i++) begin
      int e;
      int first;
      int last;
      e = probe_impulse[i];
      first = -1;
      last = -1;
      for (int t = e + 1; t <= e + 30 && t < PROBE_CYCLES; t++) begin
        if (seen_probe_delay[t][2] !== seen_probe_delay[t-1][2]) begin
          if (first < 0) first = t - e;
          last = t - e;
        end
      end
      $display("probe: impulse in cycle %0d (slot phase %0d): differential path %0d, master path %0d cycles port to port",
               e, (e - PROBE_START - 1) % 8, first, last);
      if (first < 0 || first > 22) fail($sformatf("probe: differential path of impulse %0d takes %0d cycles", i, first));
      if (last < 0 || last > 22) fail($sformatf("probe: master path of impulse %0d takes %0d cycles", i, last));
      if (last > worst) worst = last;

      // leaf 5 keeps the slot it was granted, so its wait follows from e
      if (last != 14 + (((PROBE_START + 1) - (e + 9)) % 8 + 8) % 8)
        fail($sformatf("probe: master path of impulse %0d is %0d cycles, leaf 5 has left its slot", i, last));
    end

    // a release and restart one to three cycles after a service: both
    // services step the phase of leaf 7, the second from the first's result,
    // and only the second reaches the builder since the first finds no
    // subcarrier live
    for (int gap = 1; gap <= 3; gap++) begin
      int c;
      logic [23:0] step;
      c = probe_restart[gap-1];
      step = seen_probe_delay[c+4][3] - seen_probe_delay[c+gap+5][3];
      $display("probe: leaf 7 served again %0d cycles after a service, phase stepped by %0d", gap, step);
      if (step !== 24'd2)
        fail($sformatf("probe: restart %0d cycles after a service does not continue from its result", gap));
    end
    if (worst != 21) fail($sformatf("probe: worst master path is %0d cycles, the specification gives 21", worst));
    begin
      int last;
      last = -1;
      for (int t = probe_step + 1; t <= probe_step + 30; t++)
        if (seen_probe_freq[t][2] !== seen_probe_freq[t-1][2]) last = t - probe_step;
      $display("probe: frequency step in cycle %0d reaches cmd_freq through the master loop after %0d cycles",
               probe_step, last);
      if (last != 21) fail($sformatf("probe: frequency path at the worst alignment takes %0d cycles, not 21", last));
    end
    begin
      int change;
      change = -1;
      for (int t = restore_at + 1; t <= restore_at + 20; t++)
        if (seen_probe_delay[t][3] !== seen_probe_delay[t-1][3] && t - restore_at > 10) begin
          change = t - restore_at;
          break;
        end
      $display("probe: restored master state of leaf 7 reaches cmd_delay %0d cycles after its marker", change);
      if (change < 0 || change > 13) fail($sformatf("probe: restored master state seen after %0d cycles", change));
    end
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------
  // Each part of a run is its own process, so that no single generated
  // function grows too large to build quickly. Work that runs beside a task
  // is a process of its own, started by a flag, and waits name module
  // signals only: Verilator splits a large process into several functions
  // when the build splits them, and loses the locals of a fork or of a wait
  // on a local expression between the pieces.
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_MAIN = 1;
  localparam int PHASE_EXTRA = 2;
  localparam int PHASE_RESETS = 3;
  localparam int PHASE_DONE = 4;
  int phase = PHASE_IDLE;

  initial begin
    wait (phase == PHASE_MAIN);
    if (test_name == "ahb") begin
      dsp_reset(6, 1'b1);
      measure_error_window();
      run_ahb_test();
      phase = PHASE_DONE;
    end
  end

  // Work beside the vector stream, one process each
  bit vectors_started = 1'b0;
  int side_parts_done = 0;

  initial begin
    wait (vectors_started);
    if (test_name == "workload") workload_snapshots();
    else if (test_name != "resets") mid_run_snapshot();
    side_parts_done++;
  end

  initial begin
    wait (vectors_started);
    if (test_name == "resets") hclk_reset_in_traffic();
    side_parts_done++;
  end

  initial begin
    wait (vectors_started);
    if (test_name == "gating") watch_gating();
    side_parts_done++;
  end

  initial begin
    wait (phase == PHASE_MAIN);
    if (test_name != "ahb") begin
      load_case(case_name);
      load_regs(case_name);
      if (test_name == "latency") $readmemh("tests/cases/top_latency.meas", meas);
      if (errors == 0) begin
        count_symbols();
        vectors_started = 1'b1;
        run_vectors(test_name == "resets");
        wait (side_parts_done == 3);
        check_case_registers({"case ", case_name});
        $display("FIGURE cycles %0d", compared_cycles);
        phase = PHASE_EXTRA;
      end else begin
        phase = PHASE_DONE;
      end
    end
  end

  initial begin
    wait (phase == PHASE_EXTRA);
    if (test_name == "latency") begin
      check_latency();
      run_latency_probe();
      probe_mst_loop = GEAR_MST_LOOP;
      probe_mst_gear = GEAR_MST_GEAR;
      probe_dif_loop = GEAR_DIF_LOOP;
      probe_lock = GEAR_LOCK;
      probe_build_gears();
      probe_model();
      probe_run("gear probe");
      probe_mst_loop = LEAF_MST_LOOP;
      probe_mst_gear = LEAF_MST_GEAR;
      probe_dif_loop = DIF_LOOP_RESET;
      probe_lock = LOCK_RESET;
      probe_build_pairs();
      probe_model();
      probe_run("pair probe");
      probe_build_contexts();
      probe_model();
      probe_run("context probe");
    end
    phase = (test_name == "resets") ? PHASE_RESETS : PHASE_DONE;
  end

  initial begin
    wait (phase == PHASE_RESETS);
    run_reset_tests();
    phase = PHASE_DONE;
  end

  real watchdog_ns;

  initial begin
    for (int i = 0; i <= 64; i++) loop_limit[i] = i;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    case_name = (test_name == "resets") ? "reset" : test_name;
    $display("test %s, dsp_clk period %0.3f ns", test_name, period_ns);
    drive_idle_bus();
    drive_quiet();

    // hclk leaves reset first, so the bus is up when dsp comes out
    repeat (3) @(negedge hclk);
    hclk_rst_n = 1'b1;
    repeat (3) @(negedge hclk);

    case (test_name)
      "ahb", "workload", "markers", "multi", "backtoback", "latency", "gating", "resets", "consecutive": begin
        phase = PHASE_MAIN;
        wait (phase == PHASE_DONE);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    #1;
    $display("%0d cycles compared, %0d register reads checked, %0d errors", compared_cycles, register_checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1;
    watchdog_ns = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $error("watchdog: run did not finish within %0.0f ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
