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

  // source 0 is the tracker, source 1 the splitter
  localparam int SOURCES = 2;
  localparam int SLOTS = 2;

  logic [SOURCES-1:0] source_valid;
  ur_info_t           source_info [SOURCES];
  logic [SOURCES-1:0] source_ready;

  ur_info_t           queue_info [SOURCES][SLOTS];
  logic [SOURCES-1:0] queue_write_slot;
  logic [SOURCES-1:0] queue_read_slot;
  logic [1:0]         queue_used [SOURCES];
  logic [1:0]         queue_used_next [SOURCES];
  logic [SOURCES-1:0] queue_push;
  logic [SOURCES-1:0] queue_pop;
  logic [SOURCES-1:0] queue_head_valid;

  logic               grant;
  logic               last_grant;
  logic               output_load;
  ur_info_t           cpl_info;
  logic [15:0]        cpl_completer_id;

  assign source_valid = {refuse_valid, ur_valid};
  assign source_info[0] = ur_info;
  assign source_info[1] = refuse_info;
  assign ur_ready = source_ready[0];
  assign refuse_ready = source_ready[1];

  // a two-slot queue per source keeps ready registered at full rate
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      queue_head_valid[s] = (queue_used[s] != 2'd0);
      queue_push[s] = source_valid[s] && source_ready[s];
      queue_pop[s] = output_load && (grant == 1'(s));
      queue_used_next[s] = queue_used[s] + 2'(queue_push[s]) - 2'(queue_pop[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (rst) begin
        queue_used[s] <= '0;
        queue_write_slot[s] <= 1'b0;
        queue_read_slot[s] <= 1'b0;
        source_ready[s] <= 1'b0;
      end else begin
        queue_used[s] <= queue_used_next[s];
        queue_write_slot[s] <= queue_write_slot[s] ^ queue_push[s];
        queue_read_slot[s] <= queue_read_slot[s] ^ queue_pop[s];
        source_ready[s] <= (queue_used_next[s] != 2'(SLOTS));
      end
      if (queue_push[s]) begin
        queue_info[s][queue_write_slot[s]] <= source_info[s];
      end
    end
  end

  // round robin when both sources wait
  assign grant = (queue_head_valid == 2'b11) ? !last_grant : queue_head_valid[1];

  assign output_load = (queue_head_valid != 2'b00) && (!core_cpl_valid || core_cpl_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      core_cpl_valid <= 1'b0;
      last_grant <= 1'b0;
      ev_ur <= 1'b0;
    end else begin
      core_cpl_valid <= output_load || (core_cpl_valid && !core_cpl_ready);
      ev_ur <= core_cpl_valid && core_cpl_ready;
      if (output_load) begin
        last_grant <= grant;
      end
    end
    if (output_load) begin
      cpl_info <= queue_info[grant][queue_read_slot[grant]];
      cpl_completer_id <= cfg_completer_id;
    end
  end

  // completion header, length 0, status ur
  assign core_cpl_data[31:0] = {FMT_3DW_NODATA, cpl_info.locked ? TYPE_CPL_LOCKED : TYPE_CPL,
                                cpl_info.tag[9], cpl_info.tc, cpl_info.tag[8], cpl_info.attr[2],
                                cpl_info.tag[13:12], 1'b0, 1'b0, cpl_info.attr[1:0], cpl_info.tag[11:10],
                                10'd0};
  assign core_cpl_data[63:32] = {cpl_completer_id, CPL_STATUS_UR, 1'b0, cpl_info.byte_count};
  assign core_cpl_data[95:64] = {cpl_info.requester_id, cpl_info.tag[7:0], 1'b0, cpl_info.lower_addr};
  assign core_cpl_data[127:96] = '0;

endmodule
