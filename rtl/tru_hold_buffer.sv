module tru_hold_buffer
  import tru_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core,
  input  logic                  wr_en,
  input  logic                  wr_np,
  input  logic [LINE_BITS-1:0]  wr_line,
  output logic [COUNT_BITS-1:0] p_lines_free,
  output logic [COUNT_BITS-1:0] np_lines_free,
  output logic [COUNT_BITS-1:0] np_write_count,
  output logic [COUNT_BITS-1:0] np_sent_count,
  output logic                  rings_empty,
  input  logic [6:0]            cfg_split,
  input  logic [COUNT_BITS-1:0] fill_count,
  input  logic                  stop_req,
  output logic                  stop_ack,
  input  logic                  align_req,
  output logic                  align_ack,

  input  logic                  clk_link,
  input  logic                  rst_link,
  input  logic [6:0]            cfg_split_link,
  input  logic                  rd_en,
  input  logic                  rd_np,
  output logic                  rd_valid,
  output logic [LINE_BITS-1:0]  rd_line,
  input  logic                  p_release,
  input  logic                  np_release,
  output logic [COUNT_BITS-1:0] p_lines_avail,
  output logic [COUNT_BITS-1:0] np_lines_avail,
  output logic [COUNT_BITS-1:0] np_sent_count_link,
  output logic [COUNT_BITS-1:0] fill_count_link,
  output logic                  stop_req_link,
  input  logic                  egress_stopped,
  output logic                  align_link
);
endmodule
