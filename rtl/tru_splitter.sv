module tru_splitter
  import tru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  core_tlp_valid,
  output logic                  core_tlp_ready,
  input  logic [511:0]          core_tlp_data,
  input  logic [15:0]           core_tlp_sop,
  input  logic [15:0]           core_tlp_eop,
  output logic                  core_np_avail,
  input  logic                  cfg_enable,
  input  logic                  contained,
  input  logic                  hold_input,
  input  logic                  align_write,
  output logic                  splitter_idle,
  output logic                  wr_en,
  output logic                  wr_np,
  output logic [LINE_BITS-1:0]  wr_line,
  input  logic [COUNT_BITS-1:0] p_lines_free,
  input  logic [COUNT_BITS-1:0] np_lines_free,
  output logic                  fill_valid,
  output ur_info_t              fill_info,
  input  logic [3:0]            fill_free,
  output logic                  refuse_valid,
  output ur_info_t              refuse_info,
  input  logic                  refuse_ready,
  output logic                  framing_error,
  output logic                  ev_drop,
  output logic                  ev_framing
);
endmodule
