package tru_pkg;

  // sizing
  parameter int HDR_LANES = 2;
  parameter int DROP_BITS = $clog2(HDR_LANES + 2);
  parameter int LINE_DWORDS = 16;
  parameter int LINE_BITS = 512;
  parameter int RING_LINES = 128;
  parameter int COUNT_BITS = 8;
  parameter int STAMP_BITS = 16;
  parameter int TRACKER_SETS = 128;
  parameter int TRACKER_ENTRIES = 256;
  // at one request a cycle the fill queue holds HDR_LANES for each of the two grants, the two decoded requests
  // that the slot check allows, the fill register and the entry that leaves, and never fewer than eight
  parameter int FILL_QUEUE_DEPTH = (2 * HDR_LANES + 4 > 8) ? 2 * HDR_LANES + 4 : 8;
  parameter int FILL_INDEX_BITS = $clog2(FILL_QUEUE_DEPTH);
  parameter int FILL_FREE_BITS = $clog2(FILL_QUEUE_DEPTH + 1);
  parameter int TAP_FIFO_DEPTH = 8;
  parameter int NP_MAX_DWORDS = 12;
  parameter int SPLIT_MIN = 8;
  parameter int SPLIT_MAX = 120;
  parameter int SPLIT_RESET = 64;

  // header fields, dword 0
  parameter logic [2:0] FMT_3DW_NODATA = 3'b000;
  parameter logic [2:0] FMT_4DW_NODATA = 3'b001;
  parameter logic [2:0] FMT_3DW_DATA = 3'b010;
  parameter logic [2:0] FMT_4DW_DATA = 3'b011;

  parameter logic [4:0] TYPE_MEM = 5'b00000;
  parameter logic [4:0] TYPE_MEM_LOCKED = 5'b00001;
  parameter logic [4:0] TYPE_IO = 5'b00010;
  parameter logic [4:0] TYPE_CFG0 = 5'b00100;
  parameter logic [4:0] TYPE_CFG1 = 5'b00101;
  parameter logic [4:0] TYPE_CPL = 5'b01010;
  parameter logic [4:0] TYPE_CPL_LOCKED = 5'b01011;
  parameter logic [4:0] TYPE_FETCH_ADD = 5'b01100;
  parameter logic [4:0] TYPE_SWAP = 5'b01101;
  parameter logic [4:0] TYPE_CAS = 5'b01110;

  // a reserved Fmt/Type; closes a posted line early
  parameter logic [31:0] PAD_DWORD = 32'hFFFF_FFFF;

  parameter logic [2:0] CPL_STATUS_SC = 3'b000;
  parameter logic [2:0] CPL_STATUS_UR = 3'b001;

  typedef enum logic [1:0] {
    CLASS_NONE = 2'd0,
    CLASS_POSTED = 2'd1,
    CLASS_NON_POSTED = 2'd2,
    CLASS_COMPLETION = 2'd3
  } tlp_class_t;

  // what a UR completion needs, taken from the request at acceptance
  typedef struct packed {
    logic        locked;
    logic [15:0] requester_id;
    logic [13:0] tag;
    logic [2:0]  tc;
    logic [2:0]  attr;
    logic [11:0] byte_count;
    logic [6:0]  lower_addr;
  } ur_info_t;

  // completion header fields kept by the tap FIFO
  typedef struct packed {
    logic [15:0] requester_id;
    logic [13:0] tag;
    logic [2:0]  status;
    logic        with_data;
    logic [9:0]  length;
    logic [11:0] byte_count;
  } tap_entry_t;

  function automatic logic [COUNT_BITS-1:0] bin_to_gray(input logic [COUNT_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_BITS-1:0] gray_to_bin(input logic [COUNT_BITS-1:0] value);
    logic [COUNT_BITS-1:0] result;
    result[COUNT_BITS-1] = value[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

endpackage
