package tru_tb_pkg;

  localparam int LANES = 16;
  // netlist runs read no RTL package, so tb/run.sh passes the value
`ifdef TRU_HDR_LANES
  localparam int HDR_LANES = `TRU_HDR_LANES;
`else
  localparam int HDR_LANES = 2;
`endif
  localparam int NP_MAX_DWORDS = 12;
  // tracker fill queue, as the interface specification sizes it
  localparam int FILL_QUEUE_DEPTH = HDR_LANES == 3 ? 10 : 8;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SPLIT = 12'h008;
  localparam logic [11:0] REG_CONT_TIME = 12'h00C;
  localparam logic [11:0] REG_CPL_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_COMPLETER_ID = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_DROP_COUNT = 12'h020;
  localparam logic [11:0] REG_UR_COUNT = 12'h024;
  localparam logic [11:0] REG_FRAMING_COUNT = 12'h028;
  localparam logic [11:0] REG_TIMEOUT_COUNT = 12'h02C;
  localparam logic [11:0] REG_TAP_DROP_COUNT = 12'h030;
  localparam logic [11:0] REG_CONTAIN_COUNT = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h5452_5501;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] SPLIT_RESET = 32'd64;
  localparam logic [31:0] CONT_TIME_RESET = 32'd15625;
  localparam logic [31:0] CPL_TIMEOUT_RESET = {12'd0, 4'd15, 16'd1563};

  localparam int STATUS_CONTAINED = 0;
  localparam int STATUS_CAUSE_TIMER = 1;
  localparam int STATUS_CAUSE_LINK_RESET = 2;
  localparam int STATUS_CAUSE_FRAMING = 3;
  localparam int STATUS_CLEARING = 4;
  localparam int STATUS_RINGS_EMPTY = 5;
  localparam int STATUS_SPLIT_PENDING = 6;
  localparam int STATUS_RATE = 7;
  localparam int STATUS_LINK_UP = 8;

  // header codes
  localparam logic [2:0] FMT_3DW = 3'b000;
  localparam logic [2:0] FMT_4DW = 3'b001;
  localparam logic [2:0] FMT_3DW_DATA = 3'b010;
  localparam logic [2:0] FMT_4DW_DATA = 3'b011;

  localparam logic [4:0] TYPE_MEM = 5'b00000;
  localparam logic [4:0] TYPE_MEM_LOCKED = 5'b00001;
  localparam logic [4:0] TYPE_IO = 5'b00010;
  localparam logic [4:0] TYPE_CFG0 = 5'b00100;
  localparam logic [4:0] TYPE_CFG1 = 5'b00101;
  localparam logic [4:0] TYPE_CPL = 5'b01010;
  localparam logic [4:0] TYPE_CPL_LOCKED = 5'b01011;
  localparam logic [4:0] TYPE_FETCH_ADD = 5'b01100;
  localparam logic [4:0] TYPE_SWAP = 5'b01101;
  localparam logic [4:0] TYPE_CAS = 5'b01110;
  localparam logic [4:0] TYPE_MSG = 5'b10000;

  localparam logic [2:0] STATUS_SC = 3'b000;
  localparam logic [2:0] STATUS_UR = 3'b001;
  localparam logic [2:0] STATUS_CA = 3'b100;

  typedef enum int {
    KIND_POSTED,
    KIND_NON_POSTED,
    KIND_COMPLETION,
    KIND_RESERVED
  } tlp_kind_e;

  typedef enum int {
    RESPOND_NORMAL,
    RESPOND_NONE,
    RESPOND_ERROR_STATUS
  } respond_e;

  typedef enum int {
    STATE_HELD,
    STATE_SENT,
    STATE_DONE_REAL,
    STATE_DONE_UR
  } request_state_e;

  typedef enum int {
    CAUSE_NONE,
    CAUSE_TIMER,
    CAUSE_LINK_RESET,
    CAUSE_FRAMING
  } cause_e;

  class tlp_item;
    int id;
    tlp_kind_e kind;
    logic [31:0] dwords[$];
    string name;

    // core driver controls for framing cases
    bit malformed;
    bit no_eop;
    bit extra_eop;
    bit error_after;
    bit ignore_np_avail;
    int early_eop;

    // idle dwords that the core driver leaves before the sop
    int gap_before;

    // request fields, filled for non-posted TLPs
    logic [15:0] requester_id;
    logic [13:0] tag;
    logic [2:0] tc;
    logic [2:0] attr;
    logic locked;
    logic [11:0] ur_byte_count;
    logic [6:0] ur_lower_addr;
    bit cpl_with_data;
    int cpl_bytes;
    logic [6:0] cpl_lower_addr;
    respond_e respond;
    int split_parts;
    int respond_delay;
    int split_gap;

    // scoreboard
    int epoch;
    int posted_seq;
    int stamp;
    bit partial;
    bit may_abort;
    bit in_window;
    bit race_ok;
    bit lost_with_link;
    realtime done_time;
    realtime first_beat_time;
    realtime accept_time;
    realtime sent_time;
    realtime restart_time;
    request_state_e state;
    int completions_sent;

    function new(int id_value, string name_value);
      id = id_value;
      name = name_value;
      respond = RESPOND_NORMAL;
      split_parts = 1;
      respond_delay = 30;
      split_gap = 40;
      state = STATE_HELD;
    endfunction

    function logic [29:0] key();
      return {requester_id, tag};
    endfunction
  endclass

  // header fields
  function automatic logic [31:0] make_dword0(logic [2:0] fmt, logic [4:0] kind_type, logic [13:0] tag,
                                              logic [2:0] tc, logic [2:0] attr, logic td, logic [9:0] length);
    logic [31:0] value;
    value = '0;
    value[31:29] = fmt;
    value[28:24] = kind_type;
    value[23] = tag[9];
    value[22:20] = tc;
    value[19] = tag[8];
    value[18] = attr[2];
    value[17:16] = tag[13:12];
    value[15] = td;
    value[13:12] = attr[1:0];
    value[11:10] = tag[11:10];
    value[9:0] = length;
    return value;
  endfunction

  function automatic logic [13:0] dword0_tag(logic [31:0] value);
    return {value[17:16], value[11:10], value[23], value[19], 8'h00};
  endfunction

  function automatic tlp_kind_e classify(logic [31:0] dword0);
    logic [2:0] fmt;
    logic [4:0] kind_type;
    fmt = dword0[31:29];
    kind_type = dword0[28:24];
    if (kind_type == TYPE_MEM && fmt != 3'b100 && fmt[2] == 1'b0) begin
      return fmt[1] ? KIND_POSTED : KIND_NON_POSTED;
    end
    if (kind_type[4:3] == 2'b10 && (fmt == 3'b001 || fmt == 3'b011)) begin
      return KIND_POSTED;
    end
    if (kind_type == TYPE_MEM_LOCKED && (fmt == FMT_3DW || fmt == FMT_4DW)) begin
      return KIND_NON_POSTED;
    end
    if ((kind_type == TYPE_IO || kind_type == TYPE_CFG0 || kind_type == TYPE_CFG1) && (fmt == FMT_3DW || fmt == FMT_3DW_DATA)) begin
      return KIND_NON_POSTED;
    end
    if ((kind_type == TYPE_FETCH_ADD || kind_type == TYPE_SWAP || kind_type == TYPE_CAS) && (fmt == FMT_3DW_DATA || fmt == FMT_4DW_DATA)) begin
      return KIND_NON_POSTED;
    end
    if ((kind_type == TYPE_CPL || kind_type == TYPE_CPL_LOCKED) && (fmt == FMT_3DW || fmt == FMT_3DW_DATA)) begin
      return KIND_COMPLETION;
    end
    return KIND_RESERVED;
  endfunction

  function automatic int tlp_dwords(logic [31:0] dword0);
    int size;
    size = dword0[29] ? 4 : 3;
    if (dword0[30]) begin
      size += (dword0[9:0] == 0) ? 1024 : int'(dword0[9:0]);
    end
    if (dword0[15]) begin
      size += 1;
    end
    return size;
  endfunction

  // byte count and lower address of a read's first completion
  function automatic int read_byte_count(int length, logic [3:0] first_be, logic [3:0] last_be);
    int count;
    if (length == 1) begin
      casez (first_be)
        4'b1??1: return 4;
        4'b01?1: return 3;
        4'b1?10: return 3;
        4'b0011: return 2;
        4'b0110: return 2;
        4'b1100: return 2;
        default: return 1;
      endcase
    end
    count = length * 4;
    casez (first_be)
      4'b???1: count -= 0;
      4'b??10: count -= 1;
      4'b?100: count -= 2;
      default: count -= 3;
    endcase
    casez (last_be)
      4'b1???: count -= 0;
      4'b01??: count -= 1;
      4'b001?: count -= 2;
      default: count -= 3;
    endcase
    return count;
  endfunction

  function automatic logic [1:0] first_be_offset(logic [3:0] first_be);
    casez (first_be)
      4'b???1: return 2'd0;
      4'b??10: return 2'd1;
      4'b?100: return 2'd2;
      4'b1000: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [127:0] expected_ur(tlp_item request, logic [15:0] completer_id);
    logic [127:0] value;
    value = '0;
    value[31:0] = make_dword0(FMT_3DW, request.locked ? TYPE_CPL_LOCKED : TYPE_CPL, request.tag, request.tc,
                              request.attr, 1'b0, 10'd0);
    value[63:48] = completer_id;
    value[47:45] = STATUS_UR;
    value[43:32] = request.ur_byte_count;
    value[95:80] = request.requester_id;
    value[79:72] = request.tag[7:0];
    value[70:64] = request.ur_lower_addr;
    return value;
  endfunction

  function automatic logic [29:0] ur_key(logic [127:0] value);
    logic [13:0] tag;
    tag = dword0_tag(value[31:0]);
    tag[7:0] = value[79:72];
    return {value[95:80], tag};
  endfunction

  function automatic logic [127:0] completion_header(tlp_item request, logic [2:0] status, bit with_data,
                                                     int length_dwords, int byte_count, logic [6:0] lower_addr);
    logic [127:0] value;
    logic [4:0] kind_type;
    kind_type = request.locked ? TYPE_CPL_LOCKED : TYPE_CPL;
    value = '0;
    value[31:0] = make_dword0(with_data ? FMT_3DW_DATA : FMT_3DW, kind_type, request.tag, request.tc, request.attr,
                              1'b0, with_data ? 10'(length_dwords) : 10'd0);
    value[63:48] = 16'hC0DE;
    value[47:45] = status;
    value[43:32] = 12'(byte_count);
    value[95:80] = request.requester_id;
    value[79:72] = request.tag[7:0];
    value[70:64] = lower_addr;
    return value;
  endfunction

  // tracker set index: xor fold of the 30-bit key into 7 bits
  function automatic logic [6:0] tracker_set(logic [29:0] key);
    return key[6:0] ^ key[13:7] ^ key[20:14] ^ key[27:21] ^ {5'd0, key[29:28]};
  endfunction

  class tlp_factory;
    int next_id;
    int next_tag;

    function int new_id();
      next_id++;
      return next_id;
    endfunction

    function logic [13:0] new_tag();
      next_tag = (next_tag + 1) % 16384;
      return 14'(next_tag);
    endfunction

    function void add_payload(tlp_item item, int count);
      for (int i = 0; i < count; i++) begin
        item.dwords.push_back($urandom());
      end
    endfunction

    function void add_address(tlp_item item, bit four_dword, logic [63:0] address);
      if (four_dword) begin
        item.dwords.push_back(address[63:32]);
      end
      item.dwords.push_back({address[31:2], 2'b00});
    endfunction

    function tlp_item mwr(int length, bit four_dword);
      tlp_item item;
      logic [63:0] address;
      item = new(new_id(), "MWr");
      item.kind = KIND_POSTED;
      address = {four_dword ? 32'h0000_1000 : 32'h0, 8'h40, 12'(item.id), 12'h000};
      item.dwords.push_back(make_dword0(four_dword ? FMT_4DW_DATA : FMT_3DW_DATA, TYPE_MEM, 14'd0, 3'd0, 3'd0, 1'b0,
                                        10'(length)));
      item.dwords.push_back({16'h0100, 8'h00, length == 1 ? 4'h0 : 4'hF, 4'hF});
      add_address(item, four_dword, address);
      add_payload(item, length == 1024 ? 1024 : length);
      return item;
    endfunction

    function tlp_item msg(bit with_data, int length);
      tlp_item item;
      item = new(new_id(), with_data ? "MsgD" : "Msg");
      item.kind = KIND_POSTED;
      item.dwords.push_back(make_dword0(with_data ? FMT_4DW_DATA : FMT_4DW, 5'b10100, 14'd0, 3'd0, 3'd0, 1'b0,
                                        with_data ? 10'(length) : 10'd0));
      item.dwords.push_back({16'h0100, 8'h00, 8'h7F});
      item.dwords.push_back(32'(item.id));
      item.dwords.push_back($urandom());
      if (with_data) begin
        add_payload(item, length);
      end
      return item;
    endfunction

    function tlp_item cpl_out(int length);
      tlp_item item;
      item = new(new_id(), length > 0 ? "CplD" : "Cpl");
      item.kind = KIND_COMPLETION;
      item.dwords.push_back(make_dword0(length > 0 ? FMT_3DW_DATA : FMT_3DW, TYPE_CPL, 14'(item.id), 3'd0, 3'd0, 1'b0,
                                        10'(length)));
      item.dwords.push_back({16'h0100, STATUS_SC, 1'b0, length > 0 ? 12'(length * 4) : 12'd4});
      item.dwords.push_back({16'h0200, 8'(item.id), 8'h00});
      add_payload(item, length);
      return item;
    endfunction

    function void set_request(tlp_item item, logic [15:0] requester_id, logic [13:0] tag);
      item.kind = KIND_NON_POSTED;
      item.locked = 1'b0;
      item.requester_id = requester_id;
      item.tag = tag;
      item.tc = 3'($urandom_range(0, 7));
      item.attr = 3'($urandom_range(0, 7));
    endfunction

    function tlp_item mrd(logic [15:0] requester_id, logic [13:0] tag, int length,
                                          bit four_dword, logic [3:0] first_be, logic [3:0] last_be, bit locked);
      tlp_item item;
      logic [63:0] address;
      int byte_count;
      item = new(new_id(), locked ? "MRdLk" : "MRd");
      set_request(item, requester_id, tag);
      item.locked = locked;
      address = {four_dword ? 32'h0000_2000 : 32'h0, 8'h80, 12'(item.id), 5'($urandom()), 7'($urandom()) & 7'h7C};
      item.dwords.push_back(make_dword0(four_dword ? FMT_4DW : FMT_3DW, locked ? TYPE_MEM_LOCKED : TYPE_MEM, tag,
                                        item.tc, item.attr, 1'b0, 10'(length)));
      item.dwords.push_back({requester_id, tag[7:0], last_be, first_be});
      add_address(item, four_dword, address);
      byte_count = read_byte_count(length == 0 ? 1024 : length, first_be, last_be);
      item.ur_byte_count = 12'(byte_count);
      item.ur_lower_addr = {address[6:2], first_be_offset(first_be)};
      item.cpl_with_data = 1'b1;
      item.cpl_bytes = byte_count;
      item.cpl_lower_addr = item.ur_lower_addr;
      return item;
    endfunction

    function tlp_item io(logic [15:0] requester_id, logic [13:0] tag, bit write);
      tlp_item item;
      item = new(new_id(), write ? "IOWr" : "IORd");
      set_request(item, requester_id, tag);
      item.tc = 3'd0;
      item.attr = 3'd0;
      item.dwords.push_back(make_dword0(write ? FMT_3DW_DATA : FMT_3DW, TYPE_IO, tag, 3'd0, 3'd0, 1'b0, 10'd1));
      item.dwords.push_back({requester_id, tag[7:0], 4'h0, 4'hF});
      item.dwords.push_back({18'h0, 12'(item.id), 2'b00});
      if (write) begin
        add_payload(item, 1);
      end
      item.ur_byte_count = 12'd4;
      item.ur_lower_addr = 7'd0;
      item.cpl_with_data = !write;
      item.cpl_bytes = 4;
      return item;
    endfunction

    function tlp_item cfg(logic [15:0] requester_id, logic [13:0] tag, bit write, bit type1);
      tlp_item item;
      item = new(new_id(), write ? "CfgWr" : "CfgRd");
      set_request(item, requester_id, tag);
      item.tc = 3'd0;
      item.attr = 3'd0;
      item.dwords.push_back(make_dword0(write ? FMT_3DW_DATA : FMT_3DW, type1 ? TYPE_CFG1 : TYPE_CFG0, tag, 3'd0,
                                        3'd0, 1'b0, 10'd1));
      item.dwords.push_back({requester_id, tag[7:0], 4'h0, 4'hF});
      item.dwords.push_back({8'h03, 8'(item.id), 4'h0, 10'(item.id), 2'b00});
      if (write) begin
        add_payload(item, 1);
      end
      item.ur_byte_count = 12'd4;
      item.ur_lower_addr = 7'd0;
      item.cpl_with_data = !write;
      item.cpl_bytes = 4;
      return item;
    endfunction

    function tlp_item atomic(logic [15:0] requester_id, logic [13:0] tag, logic [4:0] kind_type,
                                             int operand_dwords, bit four_dword);
      tlp_item item;
      logic [63:0] address;
      item = new(new_id(), kind_type == TYPE_CAS ? "CAS" : (kind_type == TYPE_SWAP ? "Swap" : "FetchAdd"));
      set_request(item, requester_id, tag);
      address = {four_dword ? 32'h0000_3000 : 32'h0, 8'hC0, 12'(item.id), 12'h000};
      item.dwords.push_back(make_dword0(four_dword ? FMT_4DW_DATA : FMT_3DW_DATA, kind_type, tag, item.tc, item.attr,
                                        1'b0, 10'(operand_dwords)));
      item.dwords.push_back({requester_id, tag[7:0], operand_dwords > 1 ? 4'hF : 4'h0, 4'hF});
      add_address(item, four_dword, address);
      add_payload(item, operand_dwords);
      item.ur_byte_count = kind_type == TYPE_CAS ? 12'(operand_dwords * 2) : 12'(operand_dwords * 4);
      item.ur_lower_addr = 7'd0;
      item.cpl_with_data = 1'b1;
      item.cpl_bytes = int'(item.ur_byte_count);
      return item;
    endfunction

    function tlp_item random_read();
      int length;
      length = $urandom_range(1, 32);
      return mrd(16'h0100 + 16'($urandom_range(0, 3)), new_tag(), length, $urandom_range(0, 1),
                 4'($urandom_range(1, 15)), length == 1 ? 4'h0 : 4'($urandom_range(1, 15)), 1'b0);
    endfunction

    function tlp_item random_request();
      int pick;
      tlp_item item;
      pick = $urandom_range(0, 9);
      case (pick)
        0: item = io(16'h0200, new_tag(), $urandom_range(0, 1));
        1: item = cfg(16'h0200, new_tag(), $urandom_range(0, 1), $urandom_range(0, 1));
        2: item = atomic(16'h0300, new_tag(), TYPE_FETCH_ADD, $urandom_range(1, 2), $urandom_range(0, 1));
        3: item = atomic(16'h0300, new_tag(), TYPE_SWAP, $urandom_range(1, 2), $urandom_range(0, 1));
        4: item = atomic(16'h0300, new_tag(), TYPE_CAS, 2 * $urandom_range(1, 4), 1'b1);
        5: item = mrd(16'h0100, new_tag(), $urandom_range(1, 8), 1'b0, 4'hF, 4'hF, 1'b1);
        default: item = random_read();
      endcase
      return item;
    endfunction

    function tlp_item random_posted();
      int pick;
      pick = $urandom_range(0, 9);
      if (pick == 0) begin
        return msg($urandom_range(0, 1), $urandom_range(1, 8));
      end
      if (pick <= 2) begin
        return cpl_out($urandom_range(0, 32));
      end
      return mwr($urandom_range(1, 96), $urandom_range(0, 1));
    endfunction

    function tlp_item random_tlp(int np_pct);
      if ($urandom_range(0, 99) < np_pct) begin
        return random_request();
      end
      return random_posted();
    endfunction

    function logic [13:0] tag_in_set(logic [15:0] requester_id, logic [6:0] set_index, int skip);
      int found;
      found = 0;
      for (int tag = 0; tag < 16384; tag++) begin
        if (tracker_set({requester_id, 14'(tag)}) == set_index) begin
          if (found == skip) begin
            return 14'(tag);
          end
          found++;
        end
      end
      return 14'd0;
    endfunction
  endclass

  function automatic string hex_dwords(logic [31:0] dwords[$], int count);
    string text;
    text = "";
    for (int i = 0; i < dwords.size() && i < count; i++) begin
      text = {text, $sformatf("%08h ", dwords[i])};
    end
    return text;
  endfunction

endpackage
