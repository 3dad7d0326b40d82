module mux_parent (
  input cclk,
  input lclk_f,
  input lclk_d,
  input rate_sel,
  input core_in,
  output core_out,
  input link_in,
  output link_out
);

  mux_block u_block (
    .cclk (cclk),
    .lclk_f (lclk_f),
    .lclk_d (lclk_d),
    .rate_sel (rate_sel),
    .core_in (core_in),
    .core_out (core_out),
    .link_in (link_in),
    .link_out (link_out)
  );

endmodule
