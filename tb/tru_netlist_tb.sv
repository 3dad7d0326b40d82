`timescale 1ns / 1ps

module tru_netlist_tb;

  tru_tb bench ();

  real min_pulse_ns;
  real last_edge_ns;
  real shortest_high_ns;
  real shortest_low_ns;
  int short_pulses;

  // pulse widths at the lclk root, from the end of the power-up resets on
  // Both link clocks change at the same instant in the bench, so in a netlist
  // without delays an overlap of the two gates does not show as a short pulse.
  // tests/lclk_mux offsets lclk_d to see that case. A larger +min_pulse_ps lets
  // the monitor be seen to fail.
  initial begin
    int min_pulse_ps;
    min_pulse_ps = 500;
    void'($value$plusargs("min_pulse_ps=%d", min_pulse_ps));
    min_pulse_ns = real'(min_pulse_ps) / 1000.0;
    last_edge_ns = -1.0;
    shortest_high_ns = 0.0;
    shortest_low_ns = 0.0;
    short_pulses = 0;
    @(posedge bench.rst_link_n);
    forever begin
      real width_ns;
      @(bench.dut.clk_link);
      width_ns = $realtime - last_edge_ns;
      if (last_edge_ns >= 0.0 && bench.test_mode === 1'b0) begin
        if (bench.dut.clk_link === 1'b0 && (shortest_high_ns == 0.0 || width_ns < shortest_high_ns)) begin
          shortest_high_ns = width_ns;
        end
        if (bench.dut.clk_link === 1'b1 && (shortest_low_ns == 0.0 || width_ns < shortest_low_ns)) begin
          shortest_low_ns = width_ns;
        end
        if (width_ns < min_pulse_ns - 0.0005) begin
          short_pulses++;
          if (short_pulses <= 10) begin
            $display("LCLK FAIL: %0s pulse of %0.3f ns at clk_link ending at %0.3f ns",
                     bench.dut.clk_link === 1'b1 ? "low" : "high", width_ns, $realtime);
          end
        end
      end
      last_edge_ns = $realtime;
    end
  end

  final begin
    $display("LCLK shortest high pulse %0.3f ns, shortest low pulse %0.3f ns, %0d pulses under %0.3f ns",
             shortest_high_ns, shortest_low_ns, short_pulses, min_pulse_ns);
  end

endmodule
