// Master loop of the top, time-shared over the live leaves.
// A service reads the leaf's word from the two-port SRAM (R), scales the
// combiner sums by 1/N (M1), runs the PI filter and NCO (M2) and writes the word
// back (write stage). A leaf can be served again before its last write has
// reached the SRAM, so M2 takes the newest word in flight for it from the write
// stage or one of the two delay registers behind it. M1 already knows which of
// them that will be and registers the choice.
module master_loop
  import tracker_pkg::LEAVES;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        srv_valid,
  input  logic [6:0]  srv_leaf,

  input  logic [22:0] sum_timing,
  input  logic [22:0] sum_freq,
  input  logic [3:0]  sum_count,

  input  logic [4:0]  cfg_kp,
  input  logic [4:0]  cfg_ki,
  input  logic [4:0]  cfg_ratio,
  input  logic [3:0]  cfg_gear_max,
  input  logic [11:0] cfg_gear_len,

  output logic        m2_valid,
  output logic [6:0]  m2_leaf,

  output logic        wb_valid,
  output logic [6:0]  wb_leaf,
  output logic [23:0] wb_phase,
  output logic [23:0] wb_freq
);

  // Word fields
  localparam int PHASE_LSB = 0;
  localparam int FREQ_LSB = 24;
  localparam int COUNT_LSB = 48;
  localparam int GEAR_LSB = 60;

  logic [63:0] read_data;
  logic        write_valid;
  logic [6:0]  write_leaf;
  logic [63:0] write_word;

  sram_tp_128x64 u_master_sram (
    .clk          (clk),
    .read_enable  (srv_valid),
    .read_addr    (srv_leaf),
    .read_data    (read_data),
    .write_enable (write_valid),
    .write_addr   (write_leaf),
    .write_data   (write_word)
  );

  // Valid flags
  logic [LEAVES-1:0] word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else if (write_valid) begin
      word_valid[write_leaf] <= 1'b1;
    end
  end

  // R stage
  logic       read_valid;
  logic [6:0] read_leaf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_leaf <= '0;
    end else begin
      read_valid <= srv_valid;
      read_leaf <= srv_leaf;
    end
  end

  // The flag is looked up in M1 rather than at the end of R, to keep it off
  // the late bypass address. It can then already show the write of the edge
  // that ended R, but that word is in the second delay register during M2
  // and replaces the SRAM word anyway.
  logic read_flag;

  assign read_flag = word_valid[read_leaf];

  // M1: scale by 1/N and restore
  logic [15:0] reciprocal;

  always_comb begin
    case (sum_count)
      4'd1: reciprocal = 16'd32768;
      4'd2: reciprocal = 16'd16384;
      4'd3: reciprocal = 16'd10923;
      4'd4: reciprocal = 16'd8192;
      4'd5: reciprocal = 16'd6554;
      4'd6: reciprocal = 16'd5461;
      4'd7: reciprocal = 16'd4681;
      4'd8: reciprocal = 16'd4096;
      default: reciprocal = 16'd0;
    endcase
  end

  logic signed [39:0] product_timing;
  logic signed [39:0] product_freq;
  logic signed [21:0] scaled_timing;
  logic signed [21:0] scaled_freq;
  logic signed [15:0] error_timing;
  logic signed [15:0] error_freq;

  assign product_timing = 40'(signed'(sum_timing)) * 40'(signed'({1'b0, reciprocal}));
  assign product_freq = 40'(signed'(sum_freq)) * 40'(signed'({1'b0, reciprocal}));
  assign scaled_timing = 22'(product_timing >>> 18);
  assign scaled_freq = 22'(product_freq >>> 18);

  function automatic logic signed [15:0] saturate16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -22'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  assign error_timing = saturate16(scaled_timing);
  assign error_freq = saturate16(scaled_freq);

  logic [63:0] default_word;
  logic [63:0] restored_word;

  assign default_word = {4'd0, cfg_gear_len, 24'd0, 24'd0};
  assign restored_word = read_flag ? read_data : default_word;

  logic               m1_valid;
  logic [6:0]         m1_leaf;
  logic [63:0]        m1_word;
  logic signed [15:0] m1_error_timing;
  logic signed [15:0] m1_error_freq;

  logic        delay1_valid;
  logic [6:0]  delay1_leaf;
  logic [63:0] delay1_word;
  logic [63:0] delay2_word;

  // M1: context choice. The services that stand in the write stage and the
  // two delay registers during M2 are now in M1, the write stage and the first
  // delay register, so the leaf compare is made here and registered.
  logic [1:0] choice;
  logic [1:0] m1_choice;

  always_comb begin
    if (m1_valid && m1_leaf == read_leaf) begin
      choice = 2'd1;
    end else if (write_valid && write_leaf == read_leaf) begin
      choice = 2'd2;
    end else if (delay1_valid && delay1_leaf == read_leaf) begin
      choice = 2'd3;
    end else begin
      choice = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_leaf <= '0;
      m1_word <= '0;
      m1_error_timing <= '0;
      m1_error_freq <= '0;
      m1_choice <= '0;
    end else begin
      m1_valid <= read_valid;
      m1_leaf <= read_leaf;
      m1_word <= restored_word;
      m1_error_timing <= error_timing;
      m1_error_freq <= error_freq;
      m1_choice <= choice;
    end
  end

  // M2: context select. Every candidate word gets its total shifts and its
  // frequency drift worked out beside the registered choice, so only a choice
  // between ready values stands in front of the adders. Two arithmetic shifts
  // add up exactly, and a total of 23 or more leaves only the sign, so
  // min(k + g, 31) is the plain sum k + g here.
  localparam int CANDIDATES = 4;

  logic [63:0]        candidate_word [CANDIDATES];
  logic [5:0]         candidate_shift_timing [CANDIDATES];
  logic [5:0]         candidate_shift_freq [CANDIDATES];
  logic signed [23:0] candidate_drift [CANDIDATES];

  assign candidate_word[0] = m1_word;
  assign candidate_word[1] = write_word;
  assign candidate_word[2] = delay1_word;
  assign candidate_word[3] = delay2_word;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_shift_timing[c] = 6'(cfg_kp) + 6'(candidate_word[c][GEAR_LSB +: 4]);
      candidate_shift_freq[c] = 6'(cfg_ki) + 6'(candidate_word[c][GEAR_LSB +: 4]);
      candidate_drift[c] = signed'(candidate_word[c][FREQ_LSB +: 24]) >>> cfg_ratio;
    end
  end

  logic [63:0]        word;
  logic [5:0]         shift_timing;
  logic [5:0]         shift_freq;
  logic signed [23:0] drift;

  assign word = candidate_word[m1_choice];
  assign shift_timing = candidate_shift_timing[m1_choice];
  assign shift_freq = candidate_shift_freq[m1_choice];
  assign drift = candidate_drift[m1_choice];

  // M2: PI filter and NCO
  logic [23:0]        phase;
  logic signed [23:0] freq;
  logic [11:0]        count;
  logic [3:0]         gear;

  assign phase = word[PHASE_LSB +: 24];
  assign freq = word[FREQ_LSB +: 24];
  assign count = word[COUNT_LSB +: 12];
  assign gear = word[GEAR_LSB +: 4];

  logic signed [23:0] step_timing;
  logic signed [23:0] step_freq;

  assign step_timing = signed'({m1_error_timing, 8'd0}) >>> shift_timing;
  assign step_freq = signed'({m1_error_freq, 8'd0}) >>> shift_freq;

  logic signed [24:0] freq_sum;
  logic [23:0]        freq_next;
  logic [23:0]        phase_next;

  assign freq_sum = 25'(freq) + 25'(step_freq);
  assign phase_next = phase + drift + step_timing;

  always_comb begin
    if (freq_sum > 25'sh7fffff) begin
      freq_next = 24'h7fffff;
    end else if (freq_sum < -25'sh800000) begin
      freq_next = 24'h800000;
    end else begin
      freq_next = freq_sum[23:0];
    end
  end

  logic [11:0] count_next;
  logic [3:0]  gear_next;

  always_comb begin
    count_next = count;
    gear_next = gear;
    if (count != 12'd0) begin
      count_next = count - 12'd1;
    end else if (gear < cfg_gear_max) begin
      gear_next = gear + 4'd1;
      count_next = cfg_gear_len;
    end
  end

  // Write stage and delay registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_leaf <= '0;
      write_word <= '0;
      delay1_valid <= 1'b0;
      delay1_leaf <= '0;
      delay1_word <= '0;
      delay2_word <= '0;
    end else begin
      write_valid <= m1_valid;
      write_leaf <= m1_leaf;
      write_word <= {gear_next, count_next, freq_next, phase_next};
      delay1_valid <= write_valid;
      delay1_leaf <= write_leaf;
      delay1_word <= write_word;
      delay2_word <= delay1_word;
    end
  end

  assign m2_valid = m1_valid;
  assign m2_leaf = m1_leaf;

  assign wb_valid = write_valid;
  assign wb_leaf = write_leaf;
  assign wb_phase = write_word[PHASE_LSB +: 24];
  assign wb_freq = write_word[FREQ_LSB +: 24];

endmodule
