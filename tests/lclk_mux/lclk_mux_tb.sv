module lclk_mux_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint FULL_HALF_PS = 500;
  localparam longint DEGRADED_HALF_PS = 1000;
  localparam longint TCLK_HALF_PS = 5000;
  localparam longint MIN_PULSE_PS = 500;
  localparam int SETTLE_PS = 40000;
  localparam longint MAX_SWITCH_PS = 20000;

  logic cclk;
  logic lclk_f;
  logic lclk_d;
  logic pclk;
  logic tclk;
  logic test_mode;
  logic rate_sel;
  logic rst_link_n;

  logic clk_link;
  logic rst_link;
  logic link_reset_core;

  /* verilator lint_off UNUSEDSIGNAL */
  logic clk_core;
  logic clk_apb;
  logic rst_core;
  logic rst_apb;
  /* verilator lint_on UNUSEDSIGNAL */

  int unsigned seed;
  int switches;
  int link_resets;
  int lead_ps;
  longint distortion_ps;

  int switch_count;
  int reset_count;
  int settled_checks;
  longint last_edge_ps;
  longint last_high_ps;
  longint shortest_high_ps;
  longint shortest_low_ps;
  longint switch_start_ps;
  longint switch_half_ps;
  longint longest_switch_ps;
  bit measuring;

  tru_clocks dut (
    .cclk            (cclk),
    .lclk_f          (lclk_f),
    .lclk_d          (lclk_d),
    .pclk            (pclk),
    .tclk            (tclk),
    .test_mode       (test_mode),
    .scan_en         (test_mode),
    .rate_sel        (rate_sel),
    .rst_core_n      (1'b1),
    .rst_link_n      (rst_link_n),
    .rst_apb_n       (1'b1),
    .clk_core        (clk_core),
    .clk_link        (clk_link),
    .clk_apb         (clk_apb),
    .rst_core        (rst_core),
    .rst_link        (rst_link),
    .rst_apb         (rst_apb),
    .link_reset_core (link_reset_core)
  );

  // lclk_f rises at every whole nanosecond. lclk_d rises with every other
  // lclk_f rising edge, moved earlier by lead_ps. without some skew an
  // overlap of both gates shows no short pulse in a zero-delay simulation,
  // so the check would be blind.
  initial begin
    cclk = 1'b0;
    lclk_f = 1'b1;
    pclk = 1'b0;
    tclk = 1'b0;
    forever begin
      #500;
      cclk = ~cclk;
      lclk_f = ~lclk_f;
    end
  end

  initial begin
    forever begin
      #5000;
      pclk = ~pclk;
      tclk = ~tclk;
    end
  end

  initial begin
    lead_ps = 50;
    void'($value$plusargs("lead_ps=%d", lead_ps));

    // With the routed delays the high and low phases at the root differ from the
    // input clock's by the rise and fall asymmetry of the path, which the
    // plusarg allows. A pulse cut by the switch falls far below that.
    distortion_ps = 0;
    void'($value$plusargs("distortion_ps=%d", distortion_ps));
    lclk_d = 1'b0;
    #(2000 - lead_ps);
    forever begin
      lclk_d = 1'b1;
      #1000;
      lclk_d = 1'b0;
      #1000;
    end
  end

  // pulse widths at clk_link
  initial begin
    last_edge_ps = -1;
    last_high_ps = 0;
    switch_start_ps = -1;
    switch_half_ps = 0;
    longest_switch_ps = 0;
    shortest_high_ps = 0;
    shortest_low_ps = 0;
    forever begin
      longint now_ps;
      longint width_ps;
      @(clk_link);
      now_ps = longint'($time);
      width_ps = now_ps - last_edge_ps;
      if (clk_link == 1'b0) begin
        last_high_ps = width_ps;
      end

      // switch time, from rate_sel to the rising edge of the first pulse of the new clock
      if (clk_link == 1'b0 && switch_start_ps >= 0 && width_ps >= switch_half_ps - distortion_ps &&
          width_ps <= switch_half_ps + distortion_ps) begin
        if (now_ps - width_ps - switch_start_ps > longest_switch_ps) begin
          longest_switch_ps = now_ps - width_ps - switch_start_ps;
        end
        if (now_ps - width_ps - switch_start_ps > MAX_SWITCH_PS) begin
          $display("FAIL: switch to %0s took %0d ps, rate_sel at %0d ps",
                   rate_sel ? "lclk_d" : "lclk_f", now_ps - width_ps - switch_start_ps, switch_start_ps);
          $fatal(1, "switch over %0d ps", MAX_SWITCH_PS);
        end
        switch_start_ps = -1;
      end
      if (measuring && last_edge_ps >= 0) begin
        if (clk_link == 1'b0 && (shortest_high_ps == 0 || width_ps < shortest_high_ps)) begin
          shortest_high_ps = width_ps;
        end
        if (clk_link == 1'b1 && (shortest_low_ps == 0 || width_ps < shortest_low_ps)) begin
          shortest_low_ps = width_ps;
        end
        if (width_ps < MIN_PULSE_PS - distortion_ps) begin
          $display("FAIL: %0s pulse of %0d ps at clk_link ending at %0d ps (switch %0d, rate_sel %0b)",
                   clk_link ? "low" : "high", width_ps, now_ps, switch_count, rate_sel);
          $fatal(1, "pulse under %0d ps", MIN_PULSE_PS);
        end
      end
      last_edge_ps = now_ps;
    end
  end

  // after a quiet spell the selected clock must be running
  task automatic check_settled(input longint half_ps, input string what);
    longint now_ps;
    now_ps = longint'($time);
    if (now_ps - last_edge_ps > 2 * half_ps || last_high_ps < half_ps - distortion_ps ||
        last_high_ps > half_ps + distortion_ps) begin
      $display("FAIL: %s at %0d ps: last edge at %0d ps, last high pulse %0d ps, expected %0d ps",
               what, now_ps, last_edge_ps, last_high_ps, half_ps);
      $fatal(1, "selected clock not running");
    end
    settled_checks++;
  endtask

  // reset keeps lclk running on lclk_f, since rst_link is synchronized on it
  task automatic pulse_link_reset();
    int length_ps;
    length_ps = 32000 + int'($urandom_range(48000));
    switch_start_ps = -1;
    rst_link_n = 1'b0;
    #(length_ps);
    check_settled(FULL_HALF_PS, "lclk_f during rst_link_n");
    if (!rst_link || !link_reset_core) begin
      $display("FAIL: rst_link %0b, link_reset_core %0b at %0d ps", rst_link, link_reset_core, $time);
      $fatal(1, "link reset not seen");
    end
    rst_link_n = 1'b1;
    reset_count++;
  endtask

  initial begin
    int wait_ps;
    int reset_every;

    seed = 1;
    switches = 400;
    link_resets = 20;
    switch_count = 0;
    reset_count = 0;
    settled_checks = 0;
    measuring = 1'b0;
    test_mode = 1'b0;
    rate_sel = 1'b0;
    rst_link_n = 1'b0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("link_resets=%d", link_resets));
    void'($urandom(seed));
    reset_every = switches / (link_resets + 1);

    // power-up reset
    #100000;
    check_settled(FULL_HALF_PS, "lclk_f during power-up reset");
    rst_link_n = 1'b1;
    measuring = 1'b1;
    #(SETTLE_PS);

    // random switch times, about half of them inside a switch in progress
    while (switch_count < switches) begin
      if ($urandom_range(1) == 0) begin
        wait_ps = int'($urandom_range(15000, 50));
      end else begin
        wait_ps = int'($urandom_range(80000, 15000));
      end
      #(wait_ps);
      switch_start_ps = -1;
      if (wait_ps >= SETTLE_PS) begin
        check_settled(rate_sel ? DEGRADED_HALF_PS : FULL_HALF_PS, "rate settled");
        switch_start_ps = longint'($time);
        switch_half_ps = rate_sel ? FULL_HALF_PS : DEGRADED_HALF_PS;
      end
      rate_sel = ~rate_sel;
      switch_count++;
      if (reset_count < link_resets && switch_count % reset_every == 0) begin
        #(1 + int'($urandom_range(3000)));
        pulse_link_reset();
      end
    end
    #(SETTLE_PS);
    check_settled(rate_sel ? DEGRADED_HALF_PS : FULL_HALF_PS, "rate settled");

    // shift mode passes tclk alone; the mode change itself is not measured
    measuring = 1'b0;
    test_mode = 1'b1;
    #100000;
    check_settled(TCLK_HALF_PS, "tclk in shift mode");

    $display("switches %0d, link resets %0d, settled checks %0d, lclk_d lead %0d ps, distortion allowed %0d ps",
             switch_count, reset_count, settled_checks, lead_ps, distortion_ps);
    $display("shortest high pulse %0d ps, shortest low pulse %0d ps", shortest_high_ps, shortest_low_ps);
    $display("longest switch from a settled clock %0d ps", longest_switch_ps);
    $display("PASS");
    $finish;
  end

endmodule
