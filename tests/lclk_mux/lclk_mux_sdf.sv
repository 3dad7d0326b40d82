// routed delays on the clock switch netlist, from +sdf=FILE
`timescale 1ns / 1ps
module lclk_mux_sdf;

  string file;

  initial begin
    if (!$value$plusargs("sdf=%s", file)) begin
      $display("FAIL: no delay file given");
      $fatal(1, "no +sdf");
    end
    $sdf_annotate(file, lclk_mux_tb.dut);
  end

endmodule
