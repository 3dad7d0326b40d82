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
endmodule
