// Clock mux on kit cells, each clock on one input
// Synthesis built the behavioural mux from an OA222 with each clock on two
// inputs, whose arcs differ by up to 54 ps at SS. Timing then took the early
// arc for one path and the late arc for the other, with nothing credited.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
