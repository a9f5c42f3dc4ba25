// Frequency detector: differential phase of consecutive symbols through a CORDIC.
// The products of each symbol with the conjugate of the one before are
// registered, summed over both polarizations into X and Y, and the vectoring
// CORDIC turns the sum into its angle over three stages.
module freq_detector (
  input  logic               clk,

  input  logic [159:0]       symbols,

  output logic signed [15:0] f_err
);

  logic signed [7:0]  current_i [2][4];
  logic signed [7:0]  current_q [2][4];
  logic signed [7:0]  previous_i [2][4];
  logic signed [7:0]  previous_q [2][4];
  logic signed [15:0] product_ii [2][4];
  logic signed [15:0] product_qq [2][4];
  logic signed [15:0] product_qi [2][4];
  logic signed [15:0] product_iq [2][4];
  logic signed [19:0] real_sum;
  logic signed [19:0] imag_sum;
  logic signed [19:0] sum_x;
  logic signed [19:0] sum_y;

  logic signed [21:0] x0;
  logic signed [21:0] y0;
  logic signed [17:0] z0;
  logic signed [21:0] x3;
  logic signed [21:0] y3;
  logic signed [17:0] z3;
  logic signed [21:0] x4;
  logic signed [21:0] y4;
  logic signed [17:0] z4;

  // o(j) and o(j-1)
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 4; j++) begin
        current_i[p][j] = symbols[32*(j+1)+16*p +: 8];
        current_q[p][j] = symbols[32*(j+1)+16*p+8 +: 8];
        previous_i[p][j] = symbols[32*j+16*p +: 8];
        previous_q[p][j] = symbols[32*j+16*p+8 +: 8];
      end
    end
  end

  // Products
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 4; j++) begin
        product_ii[p][j] <= 16'(current_i[p][j]) * 16'(previous_i[p][j]);
        product_qq[p][j] <= 16'(current_q[p][j]) * 16'(previous_q[p][j]);
        product_qi[p][j] <= 16'(current_q[p][j]) * 16'(previous_i[p][j]);
        product_iq[p][j] <= 16'(current_i[p][j]) * 16'(previous_q[p][j]);
      end
    end
  end

  // X and Y
  always_comb begin
    real_sum = '0;
    imag_sum = '0;
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 4; j++) begin
        real_sum = real_sum + 20'(product_ii[p][j]) + 20'(product_qq[p][j]);
        imag_sum = imag_sum + 20'(product_qi[p][j]) - 20'(product_iq[p][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_x <= real_sum;
    sum_y <= imag_sum;
  end

  // Pre-rotation into the right half plane
  always_comb begin
    if (sum_x < 0) begin
      x0 = -22'(sum_x);
      y0 = -22'(sum_y);
      z0 = (sum_y >= 0) ? 18'sd32768 : -18'sd32768;
    end else begin
      x0 = 22'(sum_x);
      y0 = 22'(sum_y);
      z0 = 18'sd0;
    end
  end

  // Steps 0 and 1, 2 to 4, 5 to 7
  cordic_stage #(.FIRST(0), .STEPS(2)) u_cordic3 (
    .clk   (clk),
    .x_in  (x0),
    .y_in  (y0),
    .z_in  (z0),
    .x_out (x3),
    .y_out (y3),
    .z_out (z3)
  );

  cordic_stage #(.FIRST(2), .STEPS(3)) u_cordic4 (
    .clk   (clk),
    .x_in  (x3),
    .y_in  (y3),
    .z_in  (z3),
    .x_out (x4),
    .y_out (y4),
    .z_out (z4)
  );

  // The last stage keeps only the angle, wrapped to 16 bits.
  /* verilator lint_off PINCONNECTEMPTY */
  cordic_stage #(.FIRST(5), .STEPS(3), .ANGLE_BITS(16)) u_cordic5 (
    .clk   (clk),
    .x_in  (x4),
    .y_in  (y4),
    .z_in  (z4),
    .x_out (),
    .y_out (),
    .z_out (f_err)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
