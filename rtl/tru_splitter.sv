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
  output logic                  tlp_open,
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
  output logic [1:0]            ev_drop,
  output logic                  ev_framing
);

  // the beat at the port is not decoded yet, so a grant reserves slots for it and for the next beat
  localparam int SLOTS = 4;

  // a posted line can come from each of the five beats not yet seen in p_lines_free, plus one flush
  localparam int P_MARGIN = 6;

  // header decode
  function automatic tlp_class_t header_class(input logic [7:0] fmt_type);
    logic [2:0] fmt;
    logic [4:0] kind;
    logic       no_data;
    logic       with_data;
    fmt = fmt_type[7:5];
    kind = fmt_type[4:0];
    no_data = (fmt == FMT_3DW_NODATA) || (fmt == FMT_4DW_NODATA);
    with_data = (fmt == FMT_3DW_DATA) || (fmt == FMT_4DW_DATA);
    header_class = CLASS_NONE;
    if (kind == TYPE_MEM && with_data)
      header_class = CLASS_POSTED;
    if (kind[4:3] == 2'b10 && (fmt == FMT_4DW_NODATA || fmt == FMT_4DW_DATA))
      header_class = CLASS_POSTED;
    if ((kind == TYPE_MEM || kind == TYPE_MEM_LOCKED) && no_data)
      header_class = CLASS_NON_POSTED;
    if ((kind == TYPE_IO || kind == TYPE_CFG0 || kind == TYPE_CFG1) && (fmt == FMT_3DW_NODATA || fmt == FMT_3DW_DATA))
      header_class = CLASS_NON_POSTED;
    if ((kind == TYPE_FETCH_ADD || kind == TYPE_SWAP || kind == TYPE_CAS) && with_data)
      header_class = CLASS_NON_POSTED;
    if ((kind == TYPE_CPL || kind == TYPE_CPL_LOCKED) && (fmt == FMT_3DW_NODATA || fmt == FMT_3DW_DATA))
      header_class = CLASS_COMPLETION;
  endfunction

  function automatic logic [10:0] header_size(input logic [1:0] fmt, input logic digest, input logic [9:0] length);
    header_size = 11'd3 + {10'd0, fmt[0]} + {10'd0, digest};
    if (fmt[1])
      header_size = header_size + {length == 10'd0, length};
  endfunction

  function automatic logic [3:0] onehot_index(input logic [15:0] onehot);
    onehot_index = '0;
    for (int k = 0; k < 16; k++) begin
      if (onehot[k])
        onehot_index = onehot_index | 4'(k);
    end
  endfunction

  // input register
  logic         in_valid;
  logic [511:0] in_data;
  logic [15:0]  in_sop;
  logic [15:0]  in_eop;
  logic         in_np_grant;
  logic         in_np_normal;

  logic ready_q;
  logic np_avail_q;
  logic np_normal_q;

  assign core_tlp_ready = ready_q && !rst;
  assign core_np_avail = np_avail_q && !rst;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= core_tlp_valid && core_tlp_ready;
    in_data <= core_tlp_data;
    in_sop <= core_tlp_sop;
    in_eop <= core_tlp_eop;
    in_np_grant <= core_np_avail;
    in_np_normal <= np_normal_q;
  end

  // first stage, markers and header fields
  logic        open;
  logic [31:0] dword [16];
  logic [15:0] start_first;
  logic [15:0] start_second;
  logic [15:0] start_extra;
  logic [15:0] start_last;
  logic        has_first;
  logic        has_second;
  logic        has_extra;
  logic [3:0]  pos_first;
  logic [3:0]  pos_second;
  logic [31:0] header_first;
  logic [31:0] header_second;
  tlp_class_t  class_first;
  tlp_class_t  class_second;
  logic [15:0] after_first;
  logic [15:0] after_second;
  logic [15:0] after_extra;
  logic [15:0] after_last;
  logic [15:0] end_first;
  logic [15:0] end_second;
  logic        found_first;
  logic        found_second;
  logic [4:0]  marked_first;
  logic [4:0]  marked_second;
  logic [15:0] in_cont;
  logic [15:0] in_first;
  logic [15:0] in_second;
  logic [15:0] idle_eop;
  logic        next_open;
  logic [1:0]  r1_np_starts;
  logic [15:0] np_start;
  logic [15:0] posted_start;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      dword[k] = in_data[32*k +: 32];
    end

    // start positions
    start_first = '0;
    start_second = '0;
    start_last = '0;
    for (int k = 0; k < 16; k++) begin
      if (in_sop[k] && !(|(in_sop & ((16'd1 << k) - 16'd1))))
        start_first[k] = 1'b1;
      if (in_sop[k] && !(|(in_sop & ~((16'd2 << k) - 16'd1))))
        start_last[k] = 1'b1;
    end
    for (int k = 0; k < 16; k++) begin
      if (in_sop[k] && !start_first[k] && !(|(in_sop & ~start_first & ((16'd1 << k) - 16'd1))))
        start_second[k] = 1'b1;
    end
    start_extra = in_sop & ~start_first & ~start_second;
    has_first = |start_first;
    has_second = |start_second;
    has_extra = |start_extra;
    pos_first = onehot_index(start_first);
    pos_second = onehot_index(start_second);

    header_first = '0;
    header_second = '0;
    for (int k = 0; k < 16; k++) begin
      if (start_first[k])
        header_first = header_first | dword[k];
      if (start_second[k])
        header_second = header_second | dword[k];
    end
    class_first = has_first ? header_class(header_first[31:24]) : CLASS_NONE;
    class_second = has_second ? header_class(header_second[31:24]) : CLASS_NONE;

    // regions by markers: a TLP ends at its eop or before the next sop
    for (int k = 0; k < 16; k++) begin
      after_first[k] = |(start_first & ((16'd2 << k) - 16'd1));
      after_second[k] = |(start_second & ((16'd2 << k) - 16'd1));
      after_extra[k] = |(start_extra & ((16'd2 << k) - 16'd1));
      after_last[k] = |(start_last & ((16'd2 << k) - 16'd1));
    end
    for (int k = 0; k < 16; k++) begin
      in_cont[k] = open && !(|(in_eop & ((16'd1 << k) - 16'd1))) && !(|(in_sop & ((16'd2 << k) - 16'd1)));
      in_first[k] = after_first[k] && !after_second[k] && !(|(in_eop & after_first & ((16'd1 << k) - 16'd1)));
      in_second[k] = after_second[k] && !after_extra[k] && !(|(in_eop & after_second & ((16'd1 << k) - 16'd1)));
    end
    end_first = in_first & in_eop;
    end_second = in_second & in_eop;
    found_first = |end_first;
    found_second = |end_second;
    marked_first = {1'b0, onehot_index(end_first)} - {1'b0, pos_first} + 5'd1;
    marked_second = {1'b0, onehot_index(end_second)} - {1'b0, pos_second} + 5'd1;
    idle_eop = in_eop & ~(in_cont | in_first | in_second | after_extra);

    next_open = open;
    if (in_valid) begin
      if (has_extra)
        next_open = !(|(in_eop & after_last));
      else if (has_second)
        next_open = !found_second;
      else if (has_first)
        next_open = !found_first;
      else
        next_open = in_cont[15] && !in_eop[15];
    end

    // classes decoded at every dword, which is shorter than waiting for the header selection
    for (int k = 0; k < 16; k++) begin
      np_start[k] = in_sop[k] && header_class(dword[k][31:24]) == CLASS_NON_POSTED;
      posted_start[k] = in_sop[k] && header_class(dword[k][31:24]) inside {CLASS_POSTED, CLASS_COMPLETION};
    end
    r1_np_starts = 2'd0;
    if (in_valid && np_start != 16'd0)
      r1_np_starts = 2'd1;
    if (in_valid && (np_start & (np_start - 16'd1)) != 16'd0)
      r1_np_starts = 2'd2;
  end

  always_ff @(posedge clk) begin
    if (rst)
      open <= 1'b0;
    else
      open <= next_open;
  end

  assign tlp_open = open;

  logic         r2_valid;
  logic [511:0] r2_data;
  logic [15:0]  r2_eop;
  logic [15:0]  r2_in_cont;
  logic [15:0]  r2_in_first;
  logic [15:0]  r2_in_second;
  logic         r2_has_first;
  logic         r2_has_second;
  logic         r2_has_extra;
  logic [3:0]   r2_pos_first;
  logic [3:0]   r2_pos_second;
  tlp_class_t   r2_class_first;
  tlp_class_t   r2_class_second;
  logic [12:0]  r2_fields_first;
  logic [12:0]  r2_fields_second;
  logic         r2_found_first;
  logic         r2_found_second;
  logic [4:0]   r2_marked_first;
  logic [4:0]   r2_marked_second;
  logic         r2_idle_any;
  logic         r2_idle_first;
  logic         r2_idle_second;
  logic         r2_open_before;
  logic         r2_open_after;
  logic         r2_np_grant;
  logic         r2_np_normal;
  logic         r2_has_posted;

  always_ff @(posedge clk) begin
    if (rst)
      r2_valid <= 1'b0;
    else
      r2_valid <= in_valid;
    r2_data <= in_data;
    r2_eop <= in_eop;
    r2_in_cont <= in_cont;
    r2_in_first <= in_first;
    r2_in_second <= in_second;
    r2_has_first <= has_first;
    r2_has_second <= has_second;
    r2_has_extra <= has_extra;
    r2_pos_first <= pos_first;
    r2_pos_second <= pos_second;
    r2_class_first <= class_first;
    r2_class_second <= class_second;
    r2_fields_first <= {header_first[30:29], header_first[15], header_first[9:0]};
    r2_fields_second <= {header_second[30:29], header_second[15], header_second[9:0]};
    r2_found_first <= found_first;
    r2_found_second <= found_second;
    r2_marked_first <= marked_first;
    r2_marked_second <= marked_second;
    r2_idle_any <= |idle_eop;
    r2_idle_first <= |(idle_eop & ~after_first);
    r2_idle_second <= |(idle_eop & after_first & ~after_second);
    r2_open_before <= open;
    r2_open_after <= next_open;
    r2_np_grant <= in_np_grant;
    r2_np_normal <= in_np_normal;
    r2_has_posted <= in_valid && (posted_start & (start_first | start_second)) != 16'd0;
  end

  // second stage, framing checks, modes and posted dwords
  logic        open_discard;
  logic [10:0] remaining;
  logic        open_posted;
  logic        open_np;
  logic        open_write;
  logic        error_hold;
  logic [15:0] posted_count;

  logic [10:0] size_first;
  logic [10:0] size_second;
  logic [15:0] cont_sized;
  logic        cont_open;
  logic        cont_checked;
  logic        cont_ends;
  logic        mode_contained;
  logic        cont_posted;
  logic        cont_cut;
  logic        first_posted;
  logic        second_posted;
  logic        first_write;
  logic        second_write;
  logic        first_np;
  logic        second_np;
  logic        error_cont;
  logic        error_first;
  logic        error_second;
  logic        beat_error;
  logic [15:0] posted_mask;
  logic [4:0]  posted_total;
  logic [3:0]  shift_first;
  logic [3:0]  shift_second;
  logic [3:0]  shift [16];
  logic        pack_valid [5][16];
  logic [3:0]  pack_shift [5][16];
  logic [15:0] take [4];
  logic [31:0] pack_data [5][16];
  logic [1:0]  r2_np_starts;

  always_comb begin
    mode_contained = contained || error_hold;

    // framing checks, each charged to the TLP in error
    size_first = header_size(r2_fields_first[12:11], r2_fields_first[10], r2_fields_first[9:0]);
    size_second = header_size(r2_fields_second[12:11], r2_fields_second[10], r2_fields_second[9:0]);
    cont_open = r2_open_before;
    cont_checked = cont_open && !open_discard;
    cont_ends = (remaining <= 11'd16);
    for (int k = 0; k < 16; k++) begin
      cont_sized[k] = !cont_ends || (11'(k) < remaining);
    end
    // r2_in_cont looks only at eops before each dword, so an eop on dword 15 is checked on its own
    error_cont = cont_checked && ((r2_in_cont != cont_sized)
                                  || (cont_ends ? !r2_eop[remaining[3:0] - 4'd1] : r2_eop[15]));

    first_np = (r2_class_first == CLASS_NON_POSTED);
    second_np = (r2_class_second == CLASS_NON_POSTED);
    error_first = r2_has_first && (r2_class_first == CLASS_NONE);
    if (first_np && (size_first > 11'(NP_MAX_DWORDS) || !r2_np_grant))
      error_first = 1'b1;
    if (r2_has_first && r2_found_first && size_first != {6'd0, r2_marked_first})
      error_first = 1'b1;
    if (r2_has_first && !r2_found_first && (r2_has_second || size_first + {7'd0, r2_pos_first} <= 11'd16))
      error_first = 1'b1;
    error_second = r2_has_second && (r2_class_second == CLASS_NONE);
    if (second_np && (size_second > 11'(NP_MAX_DWORDS) || !r2_np_grant))
      error_second = 1'b1;
    if (r2_has_second && r2_found_second && size_second != {6'd0, r2_marked_second})
      error_second = 1'b1;
    if (r2_has_second && !r2_found_second && (r2_has_extra || size_second + {7'd0, r2_pos_second} <= 11'd16))
      error_second = 1'b1;
    beat_error = r2_valid && (error_cont || error_first || error_second || r2_has_extra || r2_idle_any);

    // posted dwords and their shifts towards dword 0
    // containment takes effect at the beat where it is first seen. An open posted TLP is cut off there and
    // counted as dropped, and an open non-posted TLP is refused once complete. A beat with a framing error
    // writes no posted dword, so the ring clear finds no line after a partly written TLP. Both act only on
    // the dword count passed on, which keeps them out of the packing selects.
    first_posted = (r2_class_first == CLASS_POSTED || r2_class_first == CLASS_COMPLETION);
    second_posted = (r2_class_second == CLASS_POSTED || r2_class_second == CLASS_COMPLETION);
    cont_posted = cont_checked && open_posted && open_write;
    cont_cut = r2_valid && cont_checked && open_posted && open_write && (mode_contained || beat_error);
    first_write = first_posted && !mode_contained;
    second_write = second_posted && !mode_contained;
    posted_mask = (r2_in_cont & {16{cont_posted}}) | (r2_in_first & {16{first_posted}}) | (r2_in_second & {16{second_posted}});
    posted_total = '0;
    for (int k = 0; k < 16; k++) begin
      posted_total = posted_total + {4'd0, posted_mask[k]};
    end
    // every difference is formed from flops, and the TLP classes only pick one
    shift_first = cont_posted ? r2_pos_first - remaining[3:0] : r2_pos_first;
    case ({first_posted, cont_posted})
      2'b00: shift_second = r2_pos_second;
      2'b01: shift_second = r2_pos_second - remaining[3:0];
      2'b10: shift_second = r2_pos_second - r2_marked_first[3:0];
      default: shift_second = r2_pos_second - r2_marked_first[3:0] - remaining[3:0];
    endcase
    for (int k = 0; k < 16; k++) begin
      shift[k] = 4'd0;
      if (r2_in_first[k])
        shift[k] = shift_first;
      if (r2_in_second[k])
        shift[k] = shift_second;
    end

    // pack posted dwords at dword 0
    // shifting by the low bit first never lands two dwords in one place
    for (int k = 0; k < 16; k++) begin
      pack_valid[0][k] = posted_mask[k];
      pack_shift[0][k] = shift[k];
    end
    for (int k = 0; k < 16; k++) begin
      pack_data[0][k] = r2_data[32*k +: 32];
    end
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 16; k++) begin
        take[j][k] = k + (1 << j) < 16 && pack_valid[j][k + (1 << j)] && pack_shift[j][k + (1 << j)][j];
        if (take[j][k]) begin
          pack_data[j+1][k] = pack_data[j][k + (1 << j)];
          pack_valid[j+1][k] = 1'b1;
          pack_shift[j+1][k] = pack_shift[j][k + (1 << j)];
        end else begin
          pack_data[j+1][k] = pack_data[j][k];
          pack_valid[j+1][k] = pack_valid[j][k] && !pack_shift[j][k][j];
          pack_shift[j+1][k] = pack_shift[j][k];
        end
      end
    end

    // non-posted starts not yet in a slot
    r2_np_starts = r2_valid ? {1'b0, first_np} + {1'b0, second_np} : 2'd0;
  end

  // state of the open TLP
  logic        next_discard;
  logic [10:0] next_remaining;
  logic        next_posted;
  logic        next_np;
  logic        next_write;
  logic [1:0]  posted_started;

  always_comb begin
    next_discard = open_discard;
    next_remaining = remaining;
    next_posted = open_posted;
    next_np = open_np;
    next_write = open_write;
    if (r2_valid) begin
      if (r2_has_extra) begin
        next_discard = 1'b1;
        next_write = 1'b0;
      end else if (r2_has_second) begin
        next_discard = error_second;
        next_remaining = size_second + {7'd0, r2_pos_second} - 11'd16;
        next_posted = second_posted;
        next_np = second_np;
        next_write = second_posted ? second_write : !(mode_contained || !r2_np_normal);
      end else if (r2_has_first) begin
        next_discard = error_first;
        next_remaining = size_first + {7'd0, r2_pos_first} - 11'd16;
        next_posted = first_posted;
        next_np = first_np;
        next_write = first_posted ? first_write : !(mode_contained || !r2_np_normal);
      end else begin
        next_discard = open_discard || error_cont;
        next_remaining = remaining - 11'd16;
        next_write = open_write && !mode_contained;
      end
    end

    // stamps count posted-ring TLPs taken in normal mode, and the ring clear after a framing error resets them
    posted_started = 2'd0;
    if (r2_valid)
      posted_started = {1'b0, r2_has_first && first_write} + {1'b0, r2_has_second && second_write};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_discard <= 1'b0;
      remaining <= '0;
      open_posted <= 1'b0;
      open_np <= 1'b0;
      open_write <= 1'b0;
    end else begin
      open_discard <= next_discard;
      remaining <= next_remaining;
      open_posted <= next_posted;
      open_np <= next_np;
      open_write <= next_write;
    end
  end

  // a framing error holds containment mode until the containment controller has taken over
  always_ff @(posedge clk) begin
    if (rst)
      error_hold <= 1'b0;
    else if (beat_error)
      error_hold <= 1'b1;
    else if (contained || align_write)
      error_hold <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst || align_write)
      posted_count <= '0;
    else
      posted_count <= posted_count + {14'd0, posted_started};
  end

  always_ff @(posedge clk) begin
    if (rst)
      framing_error <= 1'b0;
    else
      framing_error <= beat_error;
  end

  assign ev_framing = framing_error;

  // modes from the position of the first framing error in the beat
  logic contained_first;
  logic contained_second;
  logic refuse_first;
  logic refuse_second;
  logic [1:0] dropped;

  always_comb begin
    contained_first = mode_contained || error_cont || r2_idle_first;
    contained_second = contained_first || error_first || r2_idle_second;
    refuse_first = contained_first || !r2_np_normal;
    refuse_second = contained_second || !r2_np_normal;

    // a dropped TLP is counted in the beat of its eop
    dropped = 2'd0;
    if (r2_valid)
      dropped = {1'b0, cont_checked && open_posted && cont_ends && mode_contained && !error_cont}
              + {1'b0, first_posted && r2_found_first && !error_first && contained_first}
              + {1'b0, second_posted && r2_found_second && !error_second && contained_second};
  end

  always_ff @(posedge clk) begin
    if (rst)
      ev_drop <= 2'd0;
    else
      ev_drop <= dropped;
  end

  // non-posted slots, oldest first
  // a request takes its slot in this stage, so the data are in the slot by the time the head is read.
  // A request in error still takes the slot that was reserved for it and leaves it dead, which keeps the
  // capture selects free of the framing checks.
  logic        slot_valid [SLOTS];
  logic        slot_complete [SLOTS];
  logic        slot_dead [SLOTS];
  logic        slot_refuse [SLOTS];
  logic [15:0] slot_stamp [SLOTS];
  logic [31:0] slot_data [SLOTS][NP_MAX_DWORDS];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  slot_count;
  logic [3:0]  open_start;

  logic        lane_cont;
  logic        lane_a;
  logic        lane_b;
  logic        a_first;
  logic [1:0]  cont_slot;
  logic [1:0]  b_slot;
  logic [15:0] first_at;
  logic [15:0] second_at;
  logic [15:0] open_before;
  logic [31:0] first_word [NP_MAX_DWORDS];
  logic [31:0] second_word [NP_MAX_DWORDS];
  logic [31:0] cont_word [NP_MAX_DWORDS];
  logic [NP_MAX_DWORDS-1:0] cont_keep;
  logic        take_first [SLOTS];
  logic        take_second [SLOTS];
  logic        take_cont [SLOTS];
  logic        pop_write;
  logic        pop_skip;
  logic        pop;
  logic        pop_allowed;
  logic        posted_write;
  logic        out_np_item;
  logic        out_refuse;
  logic        info_valid;
  logic        info_refuse;
  ur_info_t    info;

  always_comb begin
    lane_cont = r2_valid && cont_open && open_np && !open_discard;
    lane_a = r2_valid && r2_np_grant && (first_np || second_np);
    lane_b = r2_valid && r2_np_grant && first_np && second_np;
    a_first = first_np;
    cont_slot = tail - 2'd1;
    b_slot = tail + 2'd1;
    for (int i = 0; i < SLOTS; i++) begin
      take_first[i] = lane_a && tail == 2'(i) && a_first;
      take_second[i] = (lane_a && tail == 2'(i) && !a_first) || (lane_b && b_slot == 2'(i));
      take_cont[i] = lane_cont && cont_slot == 2'(i);
    end

    // requests are stored from slot dword 0
    // a request that starts here moves down by its start, which needs no wrap inside its first beat, and
    // the end of the open request moves up by the dwords that it had in the previous beat
    for (int k = 0; k < 16; k++) begin
      first_at[k] = (r2_pos_first == 4'(k));
      second_at[k] = (r2_pos_second == 4'(k));
      open_before[k] = (open_start == 4'(16 - k));
    end
    for (int j = 0; j < NP_MAX_DWORDS; j++) begin
      first_word[j] = '0;
      second_word[j] = '0;
      cont_word[j] = '0;
      cont_keep[j] = 1'b0;
      for (int k = 0; j + k < 16; k++) begin
        first_word[j] = first_word[j] | (r2_data[32*(j + k) +: 32] & {32{first_at[k] && r2_in_first[j + k]}});
        second_word[j] = second_word[j] | (r2_data[32*(j + k) +: 32] & {32{second_at[k] && r2_in_second[j + k]}});
      end
      for (int k = 1; k <= j; k++) begin
        cont_word[j] = cont_word[j] | (r2_data[32*(j - k) +: 32] & {32{open_before[k] && r2_in_cont[j - k]}});
        cont_keep[j] = cont_keep[j] | (open_before[k] && r2_in_cont[j - k]);
      end
    end

    // a refused request may wait on refuse_ready, so only one is in flight at a time
    pop_allowed = !posted_write && !(out_np_item && out_refuse) && !(info_valid && info_refuse && !refuse_ready);
    pop_write = slot_valid[head] && slot_complete[head] && !slot_dead[head] && pop_allowed;
    pop_skip = slot_valid[head] && slot_dead[head];
    pop = pop_write || pop_skip;
  end

  // a starting request clears the rest of its slot, so the line needs no length mask
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < NP_MAX_DWORDS; j++) begin
        if (take_first[i] || take_second[i] || (take_cont[i] && cont_keep[j]))
          slot_data[i][j] <= (first_word[j] & {32{take_first[i]}}) | (second_word[j] & {32{take_second[i]}})
                           | (cont_word[j] & {32{take_cont[i]}});
      end
      if (rst) begin
        slot_valid[i] <= 1'b0;
      end else if (lane_a && tail == 2'(i)) begin
        slot_valid[i] <= 1'b1;
        slot_dead[i] <= a_first ? error_first : error_second;
        slot_complete[i] <= (a_first ? r2_found_first : r2_found_second) || (a_first ? error_first : error_second);
        slot_refuse[i] <= a_first ? refuse_first : refuse_second;
        slot_stamp[i] <= a_first ? posted_count : posted_count + {15'd0, r2_has_first && first_write};
      end else if (lane_b && b_slot == 2'(i)) begin
        slot_valid[i] <= 1'b1;
        slot_dead[i] <= error_second;
        slot_complete[i] <= r2_found_second || error_second;
        slot_refuse[i] <= refuse_second;
        slot_stamp[i] <= posted_count;
      end else if (lane_cont && cont_slot == 2'(i)) begin
        slot_complete[i] <= 1'b1;
        slot_dead[i] <= slot_dead[i] || error_cont;
        slot_refuse[i] <= slot_refuse[i] || mode_contained;
      end else if (pop && head == 2'(i)) begin
        slot_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      slot_count <= '0;
    end else begin
      head <= head + {1'b0, pop};
      tail <= tail + {1'b0, lane_a} + {1'b0, lane_b};
      slot_count <= slot_count + {2'd0, lane_a} + {2'd0, lane_b} - {2'd0, pop};
    end
  end

  // only the last TLP of a beat can stay open
  always_ff @(posedge clk) begin
    if (r2_valid && r2_has_first)
      open_start <= r2_has_second ? r2_pos_second : r2_pos_first;
  end

  // third stage registers, posted dwords already packed at dword 0
  logic         r3_valid;
  logic [31:0]  r3_packed [16];
  logic [4:0]   r3_posted_total;
  logic         r3_cut;
  logic         r3_posted_open;

  always_ff @(posedge clk) begin
    if (rst)
      r3_valid <= 1'b0;
    else
      r3_valid <= r2_valid;
    r3_packed <= pack_data[4];
    r3_posted_total <= (beat_error || mode_contained) ? 5'd0 : posted_total;
    r3_cut <= cont_cut;
    r3_posted_open <= r2_open_after && next_posted && next_write;
  end

  // rotation to the fill point
  logic [31:0] rotated [16];
  logic [31:0] cur_line [15];
  logic [3:0]  fill;
  logic        posted_open;
  logic [4:0]  posted_in;
  logic [4:0]  total;
  logic        full;
  logic        cut;
  logic        flush;
  logic [15:0] rotated_wrap;
  logic [15:0] rotated_here;
  logic [31:0] posted_line [16];

  always_comb begin
    posted_in = r3_valid ? r3_posted_total : 5'd0;
    for (int k = 0; k < 16; k++) begin
      rotated[k] = r3_packed[(k - int'(fill)) & 15];
    end

    total = {1'b0, fill} + posted_in;
    full = total[4];
    for (int k = 0; k < 16; k++) begin
      rotated_here[k] = (4'(k) >= fill) && (full || 5'(k) < total);
      rotated_wrap[k] = full && 5'(k) < total - 5'd16;
    end

    // only a start in the next beat can hold back the flush, since an open TLP already does
    cut = r3_valid && r3_cut;
    flush = !full && total != 5'd0 && !(r3_valid ? r3_posted_open : posted_open) && !r2_has_posted;
    posted_write = !cut && (full || flush);

    // cur_line holds pads beyond the fill point, so a line is one choice a dword
    // a line is written in the cycle that fills its dword 15, so cur_line has no dword 15
    for (int k = 0; k < 15; k++) begin
      posted_line[k] = rotated_here[k] ? rotated[k] : cur_line[k];
    end
    posted_line[15] = rotated_here[15] ? rotated[15] : PAD_DWORD;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      posted_open <= 1'b0;
    end else begin
      if (cut || flush)
        fill <= '0;
      else
        fill <= total[3:0];
      if (r3_valid)
        posted_open <= r3_posted_open;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 15; k++) begin
      if (rst || cut || flush || (full && !rotated_wrap[k]))
        cur_line[k] <= PAD_DWORD;
      else if (rotated_here[k] || rotated_wrap[k])
        cur_line[k] <= rotated[k];
    end
  end

  // head select, one-hot so that the line multiplexer starts from flops
  logic [SLOTS-1:0] head_select;
  logic [31:0]      head_data [NP_MAX_DWORDS];
  logic [15:0]      head_stamp;
  logic [31:0]      np_line [16];

  always_ff @(posedge clk) begin
    if (rst)
      head_select <= SLOTS'(1);
    else if (pop)
      head_select <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
  end

  always_comb begin
    head_stamp = '0;
    for (int j = 0; j < NP_MAX_DWORDS; j++) begin
      head_data[j] = '0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      head_stamp = head_stamp | (slot_stamp[i] & {16{head_select[i]}});
      for (int j = 0; j < NP_MAX_DWORDS; j++) begin
        head_data[j] = head_data[j] | (slot_data[i][j] & {32{head_select[i]}});
      end
    end

    for (int j = 0; j < 16; j++) begin
      np_line[j] = 32'd0;
    end
    for (int j = 0; j < NP_MAX_DWORDS; j++) begin
      np_line[j] = head_data[j];
    end
    np_line[15] = {16'd0, head_stamp};
  end

  // line write register, placed by the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
      wr_np <= 1'b0;
      out_np_item <= 1'b0;
      out_refuse <= 1'b0;
    end else begin
      wr_en <= posted_write || (pop_write && !slot_refuse[head]);
      wr_np <= pop_write && !slot_refuse[head];
      out_np_item <= pop_write;
      out_refuse <= pop_write && slot_refuse[head];
    end
    for (int k = 0; k < 16; k++) begin
      wr_line[32*k +: 32] <= posted_write ? posted_line[k] : np_line[k];
    end
  end

  // UR fields of the request in the line register
  logic [4:0]  request_kind;
  logic [9:0]  request_length;
  logic [3:0]  first_be;
  logic [3:1]  last_be;
  logic [6:2]  request_address;
  logic [1:0]  first_skip;
  logic [1:0]  last_skip;
  logic [11:0] total_bytes;
  ur_info_t    request;

  always_comb begin
    request_kind = wr_line[28:24];
    request_length = wr_line[9:0];
    first_be = wr_line[35:32];
    last_be = wr_line[39:37];
    request_address = wr_line[29] ? wr_line[102:98] : wr_line[70:66];

    first_skip = 2'd3;
    if (first_be[2])
      first_skip = 2'd2;
    if (first_be[1])
      first_skip = 2'd1;
    if (first_be[0])
      first_skip = 2'd0;
    last_skip = 2'd3;
    if (last_be[1])
      last_skip = 2'd2;
    if (last_be[2])
      last_skip = 2'd1;
    if (last_be[3])
      last_skip = 2'd0;
    total_bytes = {request_length, 2'b00} - {10'd0, first_skip} - {10'd0, last_skip};

    request.locked = (request_kind == TYPE_MEM_LOCKED);
    request.requester_id = wr_line[63:48];
    request.tag = {wr_line[17:16], wr_line[11:10], wr_line[23], wr_line[19], wr_line[47:40]};
    request.tc = wr_line[22:20];
    request.attr = {wr_line[18], wr_line[13:12]};
    request.byte_count = 12'd4;
    request.lower_addr = 7'd0;

    // byte count and lower address of a memory read's first completion
    if (request_kind == TYPE_MEM || request_kind == TYPE_MEM_LOCKED) begin
      request.lower_addr = {request_address, first_be == 4'd0 ? 2'd0 : first_skip};
      if (request_length != 10'd1) begin
        request.byte_count = total_bytes;
      end else begin
        casez (first_be)
          4'b1??1: request.byte_count = 12'd4;
          4'b01?1: request.byte_count = 12'd3;
          4'b1?10: request.byte_count = 12'd3;
          4'b0011: request.byte_count = 12'd2;
          4'b0110: request.byte_count = 12'd2;
          4'b1100: request.byte_count = 12'd2;
          default: request.byte_count = 12'd1;
        endcase
      end
    end

    // operand size of an atomic
    if (request_kind == TYPE_FETCH_ADD || request_kind == TYPE_SWAP)
      request.byte_count = {request_length, 2'b00};
    if (request_kind == TYPE_CAS)
      request.byte_count = {1'b0, request_length, 1'b0};
  end

  // fill or refusal, a cycle after the line
  always_ff @(posedge clk) begin
    if (rst) begin
      info_valid <= 1'b0;
      info_refuse <= 1'b0;
    end else if (out_np_item) begin
      info_valid <= 1'b1;
      info_refuse <= out_refuse;
    end else if (!(info_valid && info_refuse && !refuse_ready)) begin
      info_valid <= 1'b0;
    end
    if (out_np_item)
      info <= request;
  end

  assign fill_valid = info_valid && !info_refuse;
  assign refuse_valid = info_valid && info_refuse;
  assign fill_info = info;
  assign refuse_info = info;

  // space checks
  logic       p_written_1;
  logic       np_written_1;
  logic [4:0] np_pending;
  logic [2:0] p_unseen;
  logic [2:0] np_unseen;
  logic [1:0] fills_unseen;
  logic       slots_ok;
  logic       normal_ok;
  logic       space_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_written_1 <= 1'b0;
      np_written_1 <= 1'b0;
    end else begin
      p_written_1 <= wr_en && !wr_np;
      np_written_1 <= wr_en && wr_np;
    end
  end

  // the beat now at the port may start two non-posted TLPs that are not decoded yet
  // the checks are made for each count of starts in the input register, whose decode arrives last
  logic [4:0] np_known;
  logic [2:0] slots_ok_for;
  logic [2:0] normal_ok_for;

  always_comb begin
    np_known = {2'd0, slot_count} + {3'd0, r2_np_starts};
    if (np_avail_q && core_tlp_ready)
      np_known = np_known + 5'd2;
    p_unseen = {2'd0, wr_en && !wr_np} + {2'd0, p_written_1};
    np_unseen = {2'd0, wr_en && wr_np} + {2'd0, np_written_1};
    fills_unseen = {1'b0, out_np_item && !out_refuse} + {1'b0, fill_valid};
    for (int n = 0; n < 3; n++) begin
      np_pending = np_known + 5'(n);
      slots_ok_for[n] = (np_pending + 5'd2 <= 5'(SLOTS));
      normal_ok_for[n] = ({1'b0, np_lines_free} >= {4'd0, np_pending} + {6'd0, np_unseen} + 9'd2)
                      && ({2'd0, fill_free} >= np_pending + {3'd0, fills_unseen} + 6'd2);
    end
    slots_ok = slots_ok_for[r1_np_starts];
    normal_ok = normal_ok_for[r1_np_starts];
    space_ok = ({1'b0, p_lines_free} >= {6'd0, p_unseen} + 9'(P_MARGIN));
  end

  // while contained, core_np_avail reserves no ring line or fill slot, so a request in a beat granted
  // that way is refused even when containment has ended before the beat is parsed
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      np_avail_q <= 1'b0;
      np_normal_q <= 1'b0;
    end else begin
      ready_q <= cfg_enable && !hold_input && (contained || space_ok);
      np_avail_q <= slots_ok && (contained || normal_ok);
      np_normal_q <= slots_ok && normal_ok;
    end
  end

  // idle once nothing can still reach the rings or the tracker
  logic busy;
  logic slots_writing;

  always_comb begin
    slots_writing = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_valid[i] && !slot_refuse[i] && !slot_dead[i])
        slots_writing = 1'b1;
    end
    busy = (in_valid && !mode_contained)
        || (r2_valid && !mode_contained)
        || (r3_valid && r3_posted_total != 5'd0)
        || fill != 4'd0
        || posted_open
        || slots_writing
        || wr_en
        || p_written_1
        || np_written_1
        || fill_valid;
  end

  always_ff @(posedge clk) begin
    if (rst)
      splitter_idle <= 1'b0;
    else
      splitter_idle <= !busy;
  end

endmodule
