// Gardner timing detector over both polarizations.
// Each symbol pair gives the product of the transition sample with the change
// between its neighbouring symbol samples, summed over I and Q. Products are
// registered, then summed, and the result waits two stages for the frequency
// detector.
module gardner_ted
  import tracker_pkg::*;
(
  input  logic                          clk,

  input  logic [32*(TED_SYMBOLS+1)-1:0] symbols,
  input  logic [32*TED_SYMBOLS-1:0]     middles,

  output logic signed [15:0]            t_err
);

  logic signed [8:0]  change_i [2][TED_SYMBOLS];
  logic signed [8:0]  change_q [2][TED_SYMBOLS];
  logic signed [7:0]  middle_i [2][TED_SYMBOLS];
  logic signed [7:0]  middle_q [2][TED_SYMBOLS];
  logic signed [16:0] product_i [2][TED_SYMBOLS];
  logic signed [16:0] product_q [2][TED_SYMBOLS];
  logic signed [19:0] sum;
  logic signed [15:0] t_err2;
  logic signed [15:0] t_err3;
  logic signed [15:0] t_err4;

  // Symbol changes
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < TED_SYMBOLS; j++) begin
        change_i[p][j] = 9'(signed'(symbols[32*(j+1)+16*p +: 8])) - 9'(signed'(symbols[32*j+16*p +: 8]));
        change_q[p][j] = 9'(signed'(symbols[32*(j+1)+16*p+8 +: 8])) - 9'(signed'(symbols[32*j+16*p+8 +: 8]));
        middle_i[p][j] = middles[32*j+16*p +: 8];
        middle_q[p][j] = middles[32*j+16*p+8 +: 8];
      end
    end
  end

  // Products
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < TED_SYMBOLS; j++) begin
        product_i[p][j] <= 17'(middle_i[p][j]) * 17'(change_i[p][j]);
        product_q[p][j] <= 17'(middle_q[p][j]) * 17'(change_q[p][j]);
      end
    end
  end

  // Sum over both polarizations
  always_comb begin
    sum = '0;
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < TED_SYMBOLS; j++) begin
        sum = sum + 20'(product_i[p][j]) + 20'(product_q[p][j]);
      end
    end
  end

  // The sum stays within +-522240, so asr(sum, 4) fits 16 bits and needs no clamp.
  always_ff @(posedge clk) begin
    t_err2 <= 16'(sum >>> 4);
    t_err3 <= t_err2;
    t_err4 <= t_err3;
    t_err <= t_err4;
  end

endmodule
