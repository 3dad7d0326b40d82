module tru_tap_fifo
  import tru_pkg::*;
(
  input  logic         clk_link,
  input  logic         rst_link,
  input  logic         tap_valid,
  input  logic [127:0] tap_hdr,
  input  logic         clk_core,
  input  logic         rst_core,
  output logic         entry_valid,
  output tap_entry_t   entry,
  input  logic         entry_pop,
  output logic         ev_tap_drop
);
endmodule
