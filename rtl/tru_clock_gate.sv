module tru_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic clk_gated
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (clk_gated)
  );

endmodule
