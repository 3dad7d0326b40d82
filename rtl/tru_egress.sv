module tru_egress
  import tru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  output logic                  link_tx_valid,
  input  logic                  link_tx_ready,
  output logic [511:0]          link_tx_data,
  output logic [15:0]           link_tx_sop,
  output logic [15:0]           link_tx_eop,
  output logic                  link_tx_abort,
  input  logic                  link_p_avail,
  input  logic                  link_np_avail,
  input  logic                  link_cpl_avail,
  input  logic                  link_up,
  output logic                  rd_en,
  output logic                  rd_np,
  input  logic                  rd_valid,
  input  logic [LINE_BITS-1:0]  rd_line,
  output logic                  p_release,
  output logic                  np_release,
  input  logic [COUNT_BITS-1:0] p_lines_avail,
  input  logic [COUNT_BITS-1:0] np_lines_avail,
  input  logic [COUNT_BITS-1:0] np_sent_count,
  input  logic [COUNT_BITS-1:0] fill_count,
  input  logic                  stop_req,
  output logic                  stopped,
  input  logic                  align
);
endmodule
