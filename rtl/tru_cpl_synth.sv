module tru_cpl_synth
  import tru_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         ur_valid,
  input  ur_info_t     ur_info,
  output logic         ur_ready,
  input  logic         refuse_valid,
  input  ur_info_t     refuse_info,
  output logic         refuse_ready,
  input  logic [15:0]  cfg_completer_id,
  output logic         core_cpl_valid,
  input  logic         core_cpl_ready,
  output logic [127:0] core_cpl_data,
  output logic         ev_ur
);
endmodule
