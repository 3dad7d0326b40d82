module tru_tracker
  import tru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  fill_valid,
  input  ur_info_t              fill_info,
  output logic [3:0]            fill_free,
  output logic [COUNT_BITS-1:0] fill_count,
  input  logic [COUNT_BITS-1:0] np_write_count,
  input  logic [COUNT_BITS-1:0] np_sent_count,
  input  logic                  tap_valid,
  input  tap_entry_t            tap_entry,
  output logic                  tap_pop,
  input  logic [15:0]           cfg_tick,
  input  logic [3:0]            cfg_timeout,
  input  logic                  flush_held,
  input  logic                  flush_sent,
  output logic                  flush_done,
  input  logic                  align_fill,
  output logic                  ur_valid,
  output ur_info_t              ur_info,
  input  logic                  ur_ready,
  output logic                  ev_timeout
);
endmodule
