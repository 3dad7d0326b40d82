module tru_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  input  logic select_n,
  output logic clk_out
);

  // the kit has no mux2, so the caller supplies select_n from its own inverter
  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
