module tru_clock_or3 (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_c,
  output logic clk_out
);

  OR3x2_ASAP7_75t_R u_cell (
    .A (clk_a),
    .B (clk_b),
    .C (clk_c),
    .Y (clk_out)
  );

endmodule
