module mux_block (
  input cclk,
  input lclk_f,
  input lclk_d,
  input rate_sel,
  input core_in,
  output core_out,
  input link_in,
  output link_out
);

  wire low;
  TIELOx1_ASAP7_75t_R u_low (.L(low));

  // cclk tree
  wire cclk_1, cclk_2, cclk_leaf;
  BUFx2_ASAP7_75t_R u_cclk_0 (.A(cclk), .Y(cclk_1));
  BUFx2_ASAP7_75t_R u_cclk_1 (.A(cclk_1), .Y(cclk_2));
  BUFx4_ASAP7_75t_R u_cclk_2 (.A(cclk_2), .Y(cclk_leaf));

  // lclk mux: a gate on each source and an OR of the gated clocks
  wire rate_sel_n, enable_full, enable_degraded, gated_full, gated_degraded, lclk_root;
  INVx1_ASAP7_75t_R u_rate_inv (.A(rate_sel), .Y(rate_sel_n));
  DFFHQNx1_ASAP7_75t_R u_enable_full (.CLK(lclk_f), .D(rate_sel), .QN(enable_full));
  DFFHQNx1_ASAP7_75t_R u_enable_degraded (.CLK(lclk_d), .D(rate_sel_n), .QN(enable_degraded));
  ICGx1_ASAP7_75t_R u_gate_full (.CLK(lclk_f), .ENA(enable_full), .SE(low), .GCLK(gated_full));
  ICGx1_ASAP7_75t_R u_gate_degraded (.CLK(lclk_d), .ENA(enable_degraded), .SE(low), .GCLK(gated_degraded));
  OR2x2_ASAP7_75t_R u_lclk_or (.A(gated_full), .B(gated_degraded), .Y(lclk_root));

  // lclk tree
  wire lclk_1, lclk_2, lclk_leaf;
  BUFx2_ASAP7_75t_R u_lclk_0 (.A(lclk_root), .Y(lclk_1));
  BUFx2_ASAP7_75t_R u_lclk_1 (.A(lclk_1), .Y(lclk_2));
  BUFx4_ASAP7_75t_R u_lclk_2 (.A(lclk_2), .Y(lclk_leaf));

  // core side: a long and a short input path, a short and a long output path
  wire core_a1, core_a2, core_a3, core_short, core_q1, core_q2;
  BUFx2_ASAP7_75t_R u_core_in_0 (.A(core_in), .Y(core_a1));
  INVx1_ASAP7_75t_R u_core_in_1 (.A(core_a1), .Y(core_a2));
  INVx1_ASAP7_75t_R u_core_in_2 (.A(core_a2), .Y(core_a3));
  BUFx2_ASAP7_75t_R u_core_in_3 (.A(core_in), .Y(core_short));
  DFFHQNx1_ASAP7_75t_R u_core_long (.CLK(cclk_leaf), .D(core_a3), .QN(core_q1));
  DFFHQNx1_ASAP7_75t_R u_core_short (.CLK(cclk_leaf), .D(core_short), .QN(core_q2));
  wire core_b1, core_b2, core_b3, core_b4;
  BUFx2_ASAP7_75t_R u_core_out_0 (.A(core_q2), .Y(core_b1));
  INVx1_ASAP7_75t_R u_core_out_1 (.A(core_b1), .Y(core_b2));
  INVx1_ASAP7_75t_R u_core_out_2 (.A(core_b2), .Y(core_b3));
  BUFx2_ASAP7_75t_R u_core_out_3 (.A(core_b3), .Y(core_b4));
  NAND2xp5_ASAP7_75t_R u_core_out (.A(core_q1), .B(core_b4), .Y(core_out));

  // link side, alike on lclk
  wire link_a1, link_a2, link_a3, link_short, link_q1, link_q2;
  BUFx2_ASAP7_75t_R u_link_in_0 (.A(link_in), .Y(link_a1));
  INVx1_ASAP7_75t_R u_link_in_1 (.A(link_a1), .Y(link_a2));
  INVx1_ASAP7_75t_R u_link_in_2 (.A(link_a2), .Y(link_a3));
  BUFx2_ASAP7_75t_R u_link_in_3 (.A(link_in), .Y(link_short));
  DFFHQNx1_ASAP7_75t_R u_link_long (.CLK(lclk_leaf), .D(link_a3), .QN(link_q1));
  DFFHQNx1_ASAP7_75t_R u_link_short (.CLK(lclk_leaf), .D(link_short), .QN(link_q2));
  wire link_b1, link_b2, link_b3, link_b4;
  BUFx2_ASAP7_75t_R u_link_out_0 (.A(link_q2), .Y(link_b1));
  INVx1_ASAP7_75t_R u_link_out_1 (.A(link_b1), .Y(link_b2));
  INVx1_ASAP7_75t_R u_link_out_2 (.A(link_b2), .Y(link_b3));
  BUFx2_ASAP7_75t_R u_link_out_3 (.A(link_b3), .Y(link_b4));
  NAND2xp5_ASAP7_75t_R u_link_out (.A(link_q1), .B(link_b4), .Y(link_out));

endmodule
