// Differential timing and frequency integrators, lock count and the error outputs
module diff_loops
  import tracker_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        update,
  input  logic signed [15:0]          t_err,
  input  logic signed [15:0]          f_err,
  input  logic [LEAF_BITS-1:0]        tag5,
  input  logic signed [19:0]          word_dt,
  input  logic signed [19:0]          word_df,
  input  logic [7:0]                  word_lock,
  input  logic                        loaded,

  input  logic [3:0]                  cfg_dif_kp,
  input  logic [3:0]                  cfg_dif_kt,
  input  logic [3:0]                  cfg_dif_kf,
  input  logic [11:0]                 cfg_lock_thresh,
  input  logic [7:0]                  cfg_lock_count,

  output logic signed [19:0]          dt,
  output logic signed [19:0]          df,
  output logic [7:0]                  lock,

  output logic                        err_valid,
  output logic [LEAF_BITS-1:0]        err_leaf,
  output logic signed [15:0]          err_timing,
  output logic signed [15:0]          err_freq,
  output logic signed [15:0]          dif_delay,
  output logic signed [15:0]          dif_freq,
  output logic                        sts_lock
);

  logic signed [15:0]          t_step;
  logic signed [15:0]          f_step;
  logic signed [19:0]          dt_next;
  logic signed [19:0]          df_next;
  logic [16:0]                 t_magnitude;
  logic [16:0]                 f_magnitude;
  logic                        small_errors;
  logic [7:0]                  lock_next;

  logic                        update6;
  logic [LEAF_BITS-1:0]        tag6;
  logic signed [15:0]          t_err6;
  logic signed [15:0]          f_err6;
  logic signed [15:0]          dt_coarse;
  logic signed [15:0]          df_coarse;
  logic signed [15:0]          t_proportional;
  logic signed [15:0]          f_proportional;

  function automatic logic signed [19:0] sat20(input logic signed [20:0] value);
    if (value[20] != value[19]) begin
      sat20 = value[20] ? 20'sh80000 : 20'sh7FFFF;
    end else begin
      sat20 = value[19:0];
    end
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      sat16 = value[16] ? 16'sh8000 : 16'sh7FFF;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic [16:0] magnitude(input logic signed [15:0] value);
    magnitude = value[15] ? 17'(-17'(value)) : 17'(value);
  endfunction

  // Integrators
  assign t_step = t_err >>> cfg_dif_kt;
  assign f_step = f_err >>> cfg_dif_kf;
  assign dt_next = sat20(21'(word_dt) + 21'(t_step));
  assign df_next = sat20(21'(word_df) + 21'(f_step));

  // Lock count
  assign t_magnitude = magnitude(t_err);
  assign f_magnitude = magnitude(f_err);
  assign small_errors = (t_magnitude < 17'(cfg_lock_thresh)) && (f_magnitude < 17'(cfg_lock_thresh));
  assign lock_next = small_errors ? ((word_lock == 8'hFF) ? word_lock : word_lock + 8'd1) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dt <= '0;
      df <= '0;
      lock <= '0;
      update6 <= 1'b0;
    end else begin
      dt <= update ? dt_next : word_dt;
      df <= update ? df_next : word_df;
      lock <= update ? lock_next : word_lock;
      update6 <= update;
    end
  end

  always_ff @(posedge clk) begin
    tag6 <= tag5;
    t_err6 <= t_err;
    f_err6 <= f_err;
  end

  // Proportional path and output registers
  assign dt_coarse = dt[19:4];
  assign df_coarse = df[19:4];
  assign t_proportional = update6 ? (t_err6 >>> cfg_dif_kp) : 16'sd0;
  assign f_proportional = update6 ? (f_err6 >>> cfg_dif_kp) : 16'sd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      dif_delay <= '0;
      dif_freq <= '0;
      sts_lock <= 1'b0;
    end else begin
      err_valid <= update6;
      dif_delay <= sat16(17'(dt_coarse) + 17'(t_proportional));
      dif_freq <= sat16(17'(df_coarse) + 17'(f_proportional));
      sts_lock <= loaded && (lock >= cfg_lock_count);
    end
  end

  always_ff @(posedge clk) begin
    err_leaf <= tag6;
    err_timing <= t_err6;
    err_freq <= f_err6;
  end

endmodule
