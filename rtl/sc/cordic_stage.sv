// Vectoring CORDIC steps FIRST to FIRST+STEPS-1, registered at the end, the angle wrapped to ANGLE_BITS
module cordic_stage #(
  parameter int FIRST = 0,
  parameter int STEPS = 1,
  parameter int ANGLE_BITS = 18
) (
  input  logic               clk,

  input  logic signed [21:0] x_in,
  input  logic signed [21:0] y_in,
  input  logic signed [17:0] z_in,

  output logic signed [21:0] x_out,
  output logic signed [21:0] y_out,
  output logic signed [ANGLE_BITS-1:0] z_out
);

  logic signed [21:0] x [STEPS+1];
  logic signed [21:0] y [STEPS+1];
  logic signed [17:0] z [STEPS+1];

  // atan(2^-i) in units of pi/32768
  function automatic logic signed [17:0] angle(input int step);
    case (step)
      0: angle = 18'sd8192;
      1: angle = 18'sd4836;
      2: angle = 18'sd2555;
      3: angle = 18'sd1297;
      4: angle = 18'sd651;
      5: angle = 18'sd326;
      6: angle = 18'sd163;
      default: angle = 18'sd81;
    endcase
  endfunction

  always_comb begin
    x[0] = x_in;
    y[0] = y_in;
    z[0] = z_in;
    for (int k = 0; k < STEPS; k++) begin
      if (y[k] >= 0) begin
        x[k+1] = x[k] + (y[k] >>> (FIRST + k));
        y[k+1] = y[k] - (x[k] >>> (FIRST + k));
        z[k+1] = z[k] + angle(FIRST + k);
      end else begin
        x[k+1] = x[k] - (y[k] >>> (FIRST + k));
        y[k+1] = y[k] + (x[k] >>> (FIRST + k));
        z[k+1] = z[k] - angle(FIRST + k);
      end
    end
  end

  always_ff @(posedge clk) begin
    x_out <= x[STEPS];
    y_out <= y[STEPS];
    z_out <= ANGLE_BITS'(z[STEPS]);
  end

endmodule
