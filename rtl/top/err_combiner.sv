// Error combiner of the top.
// Every subcarrier accumulates the errors that match its live leaf. The service
// of a leaf takes the accumulators of all its subcarriers, sums them for the
// master loop with their count, and restarts them from the error of that cycle.
module err_combiner
  import tracker_pkg::SUBCARRIERS;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   err_valid,
  input  logic [55:0]  err_leaf,
  input  logic [127:0] err_timing,
  input  logic [127:0] err_freq,

  input  logic [7:0]   sc_live,
  input  logic [55:0]  sc_leaf,
  input  logic [7:0]   sc_clear,
  input  logic [7:0]   srv_take,
  input  logic         srv_bypass,

  output logic [22:0]  sum_timing,
  output logic [22:0]  sum_freq,
  output logic [3:0]   sum_count
);

  logic signed [19:0] acc_timing [SUBCARRIERS];
  logic signed [19:0] acc_freq [SUBCARRIERS];

  // Accepted errors
  logic signed [19:0] error_timing [SUBCARRIERS];
  logic signed [19:0] error_freq [SUBCARRIERS];

  always_comb begin
    for (int s = 0; s < SUBCARRIERS; s++) begin
      if (err_valid[s] && sc_live[s] && (err_leaf[7*s +: 7] == sc_leaf[7*s +: 7])) begin
        error_timing[s] = 20'(signed'(err_timing[16*s +: 16]));
        error_freq[s] = 20'(signed'(err_freq[16*s +: 16]));
      end else begin
        error_timing[s] = '0;
        error_freq[s] = '0;
      end
    end
  end

  // Accumulators
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBCARRIERS; s++) begin
      if (!rst_n || sc_clear[s]) begin
        acc_timing[s] <= '0;
        acc_freq[s] <= '0;
      end else if (srv_take[s]) begin
        acc_timing[s] <= error_timing[s];
        acc_freq[s] <= error_freq[s];
      end else begin
        acc_timing[s] <= acc_timing[s] + error_timing[s];
        acc_freq[s] <= acc_freq[s] + error_freq[s];
      end
    end
  end

  // Sums for the service. The operands are masked first, so the eight-way
  // sum stays one adder tree.
  logic signed [22:0] taken_timing [SUBCARRIERS];
  logic signed [22:0] taken_freq [SUBCARRIERS];
  logic signed [22:0] total_timing;
  logic signed [22:0] total_freq;
  logic [3:0] total_count;

  always_comb begin
    for (int s = 0; s < SUBCARRIERS; s++) begin
      taken_timing[s] = srv_take[s] ? 23'(acc_timing[s]) : 23'sd0;
      taken_freq[s] = srv_take[s] ? 23'(acc_freq[s]) : 23'sd0;
    end
  end

  always_comb begin
    total_timing = '0;
    total_freq = '0;
    total_count = '0;
    for (int s = 0; s < SUBCARRIERS; s++) begin
      total_timing = total_timing + taken_timing[s];
      total_freq = total_freq + taken_freq[s];
      total_count = total_count + 4'(srv_take[s]);
    end
  end

  // A bypass grant serves a leaf that had no live subcarrier, so its service
  // takes nothing. srv_take still shows the slot's old leaf then, and every
  // subcarrier of that leaf is being cleared by its own marker.
  always_ff @(posedge clk) begin
    if (!rst_n || srv_bypass) begin
      sum_timing <= '0;
      sum_freq <= '0;
      sum_count <= '0;
    end else begin
      sum_timing <= total_timing;
      sum_freq <= total_freq;
      sum_count <= total_count;
    end
  end

endmodule
