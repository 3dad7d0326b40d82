module tru_clocks (
  input  logic cclk,
  input  logic lclk_f,
  input  logic lclk_d,
  input  logic pclk,
  input  logic tclk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rate_sel,
  input  logic rst_core_n,
  input  logic rst_link_n,
  input  logic rst_apb_n,
  output logic clk_core,
  output logic clk_link,
  output logic clk_apb,
  output logic rst_core,
  output logic rst_link,
  output logic rst_apb,
  output logic link_reset_core
);

  logic test_mode_n;
  logic clk_switch_full;
  logic clk_switch_degraded;

  logic switch_reset_full;
  logic rate_full;
  logic want_full;
  logic enable_full;
  logic release_full;
  logic degraded_ack_full;
  logic degraded_reset_full;

  logic switch_reset_degraded;
  logic rate_degraded;
  logic want_degraded;
  logic release_degraded;
  logic enable_degraded;
  logic degraded_ack;
  logic degraded_reset;

  logic gate_enable_full;
  logic gate_enable_degraded;
  logic lclk_full_gated;
  logic lclk_degraded_gated;
  logic tclk_gated;

  // scan insertion connects scan_en to the scan flops
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_en_unused;
  assign scan_en_unused = scan_en;
  /* verilator lint_on UNUSEDSIGNAL */

  assign test_mode_n = ~test_mode;

  // test clock muxes
  tru_clock_mux u_cclk_mux (
    .clk0     (cclk),
    .clk1     (tclk),
    .select   (test_mode),
    .select_n (test_mode_n),
    .clk_out  (clk_core)
  );

  tru_clock_mux u_pclk_mux (
    .clk0     (pclk),
    .clk1     (tclk),
    .select   (test_mode),
    .select_n (test_mode_n),
    .clk_out  (clk_apb)
  );

  // clocks of the switch flops, off the lclk path
  tru_clock_mux u_switch_full_mux (
    .clk0     (lclk_f),
    .clk1     (tclk),
    .select   (test_mode),
    .select_n (test_mode_n),
    .clk_out  (clk_switch_full)
  );

  tru_clock_mux u_switch_degraded_mux (
    .clk0     (lclk_d),
    .clk1     (tclk),
    .select   (test_mode),
    .select_n (test_mode_n),
    .clk_out  (clk_switch_degraded)
  );

  // lclk_d rises with every other rising edge of lclk_f, but the switch
  // does not rely on that phase: every signal between its two sides passes
  // a synchronizer, and each gate starts and stops on its own clock's edges.

  // the full side owns the switch. it raises release_full only once its own
  // gate is off, lowers it only after degraded_ack has answered, and turns
  // its gate on only after degraded_ack has fallen again, so the two gates
  // are never on together whatever rate_sel does.

  // full side
  tru_sync u_switch_reset_sync_full (
    .clk (clk_switch_full),
    .d   (~rst_link_n),
    .q   (switch_reset_full)
  );

  tru_sync u_rate_sync_full (
    .clk (clk_switch_full),
    .d   (rate_sel),
    .q   (rate_full)
  );

  tru_sync #(.WIDTH(2)) u_degraded_sync_full (
    .clk (clk_switch_full),
    .d   ({degraded_ack, degraded_reset}),
    .q   ({degraded_ack_full, degraded_reset_full})
  );

  assign want_full = ~rate_full & test_mode_n;

  // reset keeps lclk running, because rst_link is synchronized on clk_link.
  // the full side takes the clock once the degraded side reports that its
  // own reset holds it off, and withdraws any release without waiting.
  always_ff @(posedge clk_switch_full) begin
    if (switch_reset_full) begin
      enable_full <= (enable_full | degraded_reset_full) & ~degraded_ack_full;
      release_full <= 1'b0;
    end else begin
      enable_full <= want_full & ~release_full & ~degraded_ack_full;
      release_full <= (release_full & ~(want_full & degraded_ack_full))
                    | (~release_full & ~want_full & ~enable_full & ~degraded_ack_full);
    end
  end

  // degraded side
  tru_sync u_switch_reset_sync_degraded (
    .clk (clk_switch_degraded),
    .d   (~rst_link_n),
    .q   (switch_reset_degraded)
  );

  tru_sync u_rate_sync_degraded (
    .clk (clk_switch_degraded),
    .d   (rate_sel),
    .q   (rate_degraded)
  );

  tru_sync u_release_sync_degraded (
    .clk (clk_switch_degraded),
    .d   (release_full),
    .q   (release_degraded)
  );

  assign want_degraded = rate_degraded & test_mode_n;

  // degraded_ack is high whenever enable_degraded is, since both load at the same edge
  always_ff @(posedge clk_switch_degraded) begin
    enable_degraded <= want_degraded & release_degraded & ~switch_reset_degraded;
    degraded_ack <= release_degraded;
    degraded_reset <= switch_reset_degraded;
  end

  // lclk root
  assign gate_enable_full = enable_full & test_mode_n;
  assign gate_enable_degraded = enable_degraded & test_mode_n;

  tru_clock_gate u_lclk_gate_f (
    .clk       (lclk_f),
    .enable    (gate_enable_full),
    .clk_gated (lclk_full_gated)
  );

  tru_clock_gate u_lclk_gate_d (
    .clk       (lclk_d),
    .enable    (gate_enable_degraded),
    .clk_gated (lclk_degraded_gated)
  );

  tru_clock_gate u_lclk_gate_t (
    .clk       (tclk),
    .enable    (test_mode),
    .clk_gated (tclk_gated)
  );

  tru_clock_or3 u_lclk_or (
    .clk_a   (lclk_full_gated),
    .clk_b   (lclk_degraded_gated),
    .clk_c   (tclk_gated),
    .clk_out (clk_link)
  );

  // reset synchronizers
  tru_sync u_core_reset_sync (
    .clk (clk_core),
    .d   (~rst_core_n),
    .q   (rst_core)
  );

  tru_sync u_link_reset_sync (
    .clk (clk_link),
    .d   (~rst_link_n),
    .q   (rst_link)
  );

  tru_sync u_apb_reset_sync (
    .clk (clk_apb),
    .d   (~rst_apb_n),
    .q   (rst_apb)
  );

  tru_sync u_link_reset_core_sync (
    .clk (clk_core),
    .d   (~rst_link_n),
    .q   (link_reset_core)
  );

endmodule
