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
  input  logic [FILL_FREE_BITS-1:0] fill_free,
  output logic                  refuse_valid,
  output ur_info_t              refuse_info,
  input  logic                  refuse_ready,
  output logic                  framing_error,
  output logic [DROP_BITS-1:0]  ev_drop,
  output logic                  ev_framing
);

  // the beat at the port is not decoded yet, so a grant reserves slots for it and for the beat that it
  // admits. The one slot more keeps the grant high at one request a cycle in beats of two.
  localparam int SLOTS = 2 * HDR_LANES + 1;
  localparam int SLOT_BITS = $clog2(SLOTS + 1);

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
  logic [15:0] start_third;
  logic [15:0] start_extra;
  logic [15:0] start_last;
  logic        has_first;
  logic        has_second;
  logic        has_third;
  logic        has_extra;
  logic [3:0]  pos_first;
  logic [3:0]  pos_second;
  logic [3:0]  pos_third;
  logic [31:0] header_first;
  logic [31:0] header_second;
  logic [31:0] header_third;
  tlp_class_t  class_first;
  tlp_class_t  class_second;
  tlp_class_t  class_third;
  logic [15:0] after_first;
  logic [15:0] after_second;
  logic [15:0] after_third;
  logic [15:0] after_extra;
  logic [15:0] after_last;
  logic [15:0] end_first;
  logic [15:0] end_second;
  logic [15:0] end_third;
  logic        found_first;
  logic        found_second;
  logic        found_third;
  logic [4:0]  marked_first;
  logic [4:0]  marked_second;
  logic [4:0]  marked_third;
  logic [15:0] in_cont;
  logic [15:0] in_first;
  logic [15:0] in_second;
  logic [15:0] in_third;
  logic [15:0] idle_eop;
  logic        next_open;
  logic [1:0]  r1_np_starts;
  logic [15:0] np_start;
  logic [15:0] np_start_rest;
  logic [15:0] posted_start;
  logic        np_before_second;
  logic [1:0]  np_before_third;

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
    if (HDR_LANES < 2)
      start_second = '0;
    start_third = '0;
    for (int k = 0; k < 16; k++) begin
      if (in_sop[k] && !start_first[k] && !start_second[k]
          && !(|(in_sop & ~start_first & ~start_second & ((16'd1 << k) - 16'd1))))
        start_third[k] = 1'b1;
    end
    if (HDR_LANES < 3)
      start_third = '0;
    start_extra = in_sop & ~start_first & ~start_second & ~start_third;
    has_first = |start_first;
    has_second = |start_second;
    has_third = |start_third;
    has_extra = |start_extra;
    pos_first = onehot_index(start_first);
    pos_second = onehot_index(start_second);
    pos_third = onehot_index(start_third);

    header_first = '0;
    header_second = '0;
    header_third = '0;
    for (int k = 0; k < 16; k++) begin
      if (start_first[k])
        header_first = header_first | dword[k];
      if (start_second[k])
        header_second = header_second | dword[k];
      if (start_third[k])
        header_third = header_third | dword[k];
    end
    class_first = has_first ? header_class(header_first[31:24]) : CLASS_NONE;
    class_second = has_second ? header_class(header_second[31:24]) : CLASS_NONE;
    class_third = has_third ? header_class(header_third[31:24]) : CLASS_NONE;

    // regions by markers: a TLP ends at its eop or before the next sop
    for (int k = 0; k < 16; k++) begin
      after_first[k] = |(start_first & ((16'd2 << k) - 16'd1));
      after_second[k] = |(start_second & ((16'd2 << k) - 16'd1));
      after_third[k] = |(start_third & ((16'd2 << k) - 16'd1));
      after_extra[k] = |(start_extra & ((16'd2 << k) - 16'd1));
      after_last[k] = |(start_last & ((16'd2 << k) - 16'd1));
    end
    for (int k = 0; k < 16; k++) begin
      in_cont[k] = open && !(|(in_eop & ((16'd1 << k) - 16'd1))) && !(|(in_sop & ((16'd2 << k) - 16'd1)));
      in_first[k] = after_first[k] && !after_second[k] && !(|(in_eop & after_first & ((16'd1 << k) - 16'd1)));
      in_second[k] = after_second[k] && !after_extra[k] && !(|(in_eop & after_second & ((16'd1 << k) - 16'd1)));
    end

    // a third lane ends the second region, and with one lane the first region ends at the extra start
    for (int k = 0; k < 16; k++) begin
      in_third[k] = after_third[k] && !after_extra[k] && !(|(in_eop & after_third & ((16'd1 << k) - 16'd1)));
    end
    in_second = in_second & ~after_third;
    if (HDR_LANES < 2)
      in_first = in_first & ~after_extra;

    end_first = in_first & in_eop;
    end_second = in_second & in_eop;
    end_third = in_third & in_eop;
    found_first = |end_first;
    found_second = |end_second;
    found_third = |end_third;
    marked_first = {1'b0, onehot_index(end_first)} - {1'b0, pos_first} + 5'd1;
    marked_second = {1'b0, onehot_index(end_second)} - {1'b0, pos_second} + 5'd1;
    marked_third = {1'b0, onehot_index(end_third)} - {1'b0, pos_third} + 5'd1;
    idle_eop = in_eop & ~(in_cont | in_first | in_second | in_third | after_extra);

    next_open = open;
    if (in_valid) begin
      if (has_extra)
        next_open = !(|(in_eop & after_last));
      else if (has_third)
        next_open = !found_third;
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
    // counted up to HDR_LANES, since a further start is in error and takes no slot
    np_start_rest = np_start & (np_start - 16'd1);
    r1_np_starts = 2'd0;
    if (in_valid && np_start != 16'd0)
      r1_np_starts = 2'd1;
    if (in_valid && np_start_rest != 16'd0 && HDR_LANES > 1)
      r1_np_starts = 2'd2;
    if (in_valid && (np_start_rest & (np_start_rest - 16'd1)) != 16'd0 && HDR_LANES > 2)
      r1_np_starts = 2'd3;

    // slot offsets of the later starts
    np_before_second = (class_first == CLASS_NON_POSTED);
    np_before_third = {1'b0, np_before_second} + {1'b0, class_second == CLASS_NON_POSTED};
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
  logic [15:0]  r2_in_third;
  logic         r2_has_first;
  logic         r2_has_second;
  logic         r2_has_third;
  logic         r2_has_extra;
  logic [3:0]   r2_pos_first;
  logic [3:0]   r2_pos_second;
  logic [3:0]   r2_pos_third;
  tlp_class_t   r2_class_first;
  tlp_class_t   r2_class_second;
  tlp_class_t   r2_class_third;
  logic [12:0]  r2_fields_first;
  logic [12:0]  r2_fields_second;
  logic [12:0]  r2_fields_third;
  logic         r2_found_first;
  logic         r2_found_second;
  logic         r2_found_third;
  logic [4:0]   r2_marked_first;
  logic [4:0]   r2_marked_second;
  logic [4:0]   r2_marked_third;
  logic [3:0]   r2_third_step;
  logic [3:0]   r2_third_gap;
  logic         r2_idle_any;
  logic         r2_idle_first;
  logic         r2_idle_second;
  logic         r2_idle_third;
  logic         r2_take_first;
  logic         r2_take_second;
  logic         r2_take_third;
  logic         r2_offset_second;
  logic [1:0]   r2_offset_third;
  logic         r2_open_before;
  logic         r2_open_after;
  logic         r2_np_grant;
  logic         r2_np_normal;
  logic         r2_has_posted;

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
      r2_take_first <= 1'b0;
      r2_take_second <= 1'b0;
    end else begin
      r2_valid <= in_valid;
      r2_take_first <= in_valid && in_np_grant && class_first == CLASS_NON_POSTED;
      r2_take_second <= in_valid && in_np_grant && class_second == CLASS_NON_POSTED;
    end
    r2_offset_second <= np_before_second;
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
    r2_has_posted <= in_valid && (posted_start & (start_first | start_second | start_third)) != 16'd0;
  end

  // third lane, left out below three lanes
  if (HDR_LANES > 2) begin : lane_third
    always_ff @(posedge clk) begin
      if (rst)
        r2_take_third <= 1'b0;
      else
        r2_take_third <= in_valid && in_np_grant && class_third == CLASS_NON_POSTED;
      r2_offset_third <= np_before_third;
      r2_in_third <= in_third;
      r2_has_third <= has_third;
      r2_pos_third <= pos_third;
      r2_class_third <= class_third;
      r2_fields_third <= {header_third[30:29], header_third[15], header_third[9:0]};
      r2_found_third <= found_third;
      r2_marked_third <= marked_third;
      r2_third_step <= pos_third - pos_second;
      r2_third_gap <= pos_third - pos_second - marked_second[3:0];
      r2_idle_third <= |(idle_eop & after_second & ~after_third);
    end
  end else begin : lane_none
    assign r2_take_third = 1'b0;
    assign r2_offset_third = 2'd0;
    assign r2_in_third = '0;
    assign r2_has_third = 1'b0;
    assign r2_pos_third = '0;
    assign r2_class_third = CLASS_NONE;
    assign r2_fields_third = '0;
    assign r2_found_third = 1'b0;
    assign r2_marked_third = '0;
    assign r2_third_step = '0;
    assign r2_third_gap = '0;
    assign r2_idle_third = 1'b0;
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
  logic [10:0] size_third;
  logic [15:0] cont_sized;
  logic        cont_open;
  logic        cont_checked;
  logic        cont_ends;
  logic        mode_contained;
  logic        cont_posted;
  logic        cont_cut;
  logic        first_posted;
  logic        second_posted;
  logic        third_posted;
  logic        first_write;
  logic        second_write;
  logic        third_write;
  logic        first_np;
  logic        second_np;
  logic        third_np;
  logic        error_cont;
  logic        error_first;
  logic        error_second;
  logic        error_third;
  logic        contained_third;
  logic        refuse_third;
  logic        dropped_third;
  logic        beat_error;
  logic [15:0] posted_mask;
  logic [4:0]  posted_total;
  logic [3:0]  shift_first;
  logic [3:0]  shift_second;
  logic [3:0]  shift_third;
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
    // with one lane the start that cuts the first one short is an extra start, which from two lanes up comes
    // with a second one. A read left open here would keep the head slot for good.
    if (HDR_LANES < 2 && r2_has_first && !r2_found_first && r2_has_extra)
      error_first = 1'b1;
    error_second = r2_has_second && (r2_class_second == CLASS_NONE);
    if (second_np && (size_second > 11'(NP_MAX_DWORDS) || !r2_np_grant))
      error_second = 1'b1;
    if (r2_has_second && r2_found_second && size_second != {6'd0, r2_marked_second})
      error_second = 1'b1;
    if (r2_has_second && !r2_found_second
        && (r2_has_third || r2_has_extra || size_second + {7'd0, r2_pos_second} <= 11'd16))
      error_second = 1'b1;

    third_np = (r2_class_third == CLASS_NON_POSTED);
    size_third = header_size(r2_fields_third[12:11], r2_fields_third[10], r2_fields_third[9:0]);
    error_third = r2_has_third && (r2_class_third == CLASS_NONE);
    if (third_np && (size_third > 11'(NP_MAX_DWORDS) || !r2_np_grant))
      error_third = 1'b1;
    if (r2_has_third && r2_found_third && size_third != {6'd0, r2_marked_third})
      error_third = 1'b1;
    if (r2_has_third && !r2_found_third && (r2_has_extra || size_third + {7'd0, r2_pos_third} <= 11'd16))
      error_third = 1'b1;
    third_posted = (r2_class_third == CLASS_POSTED || r2_class_third == CLASS_COMPLETION);
    third_write = third_posted && !mode_contained;
    beat_error = r2_valid && (error_cont || error_first || error_second || error_third || r2_has_extra || r2_idle_any);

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
    posted_mask = (r2_in_cont & {16{cont_posted}}) | (r2_in_first & {16{first_posted}}) | (r2_in_second & {16{second_posted}})
                | (r2_in_third & {16{third_posted}});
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
    shift_third = shift_second + (second_posted ? r2_third_gap : r2_third_step);
    for (int k = 0; k < 16; k++) begin
      shift[k] = 4'd0;
      if (r2_in_first[k])
        shift[k] = shift_first;
      if (r2_in_second[k])
        shift[k] = shift_second;
      if (r2_in_third[k])
        shift[k] = shift_third;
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
    r2_np_starts = r2_valid ? {1'b0, first_np} + {1'b0, second_np} + {1'b0, third_np} : 2'd0;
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
      end else if (r2_has_third) begin
        next_discard = error_third;
        next_remaining = size_third + {7'd0, r2_pos_third} - 11'd16;
        next_posted = third_posted;
        next_np = third_np;
        next_write = third_posted ? third_write : !(mode_contained || !r2_np_normal);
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
      posted_started = {1'b0, r2_has_first && first_write} + {1'b0, r2_has_second && second_write}
                     + {1'b0, r2_has_third && third_write};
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
      ev_drop <= '0;
    else
      ev_drop <= DROP_BITS'(dropped) + DROP_BITS'(dropped_third);
  end

  // third lane mode, as for the second
  always_comb begin
    contained_third = contained_second || error_second || r2_idle_third;
    refuse_third = contained_third || !r2_np_normal;
    dropped_third = r2_valid && third_posted && r2_found_third && !error_third && contained_third;
  end

  // non-posted slots, oldest first
  // a request takes its slot in this stage, so the data are in the slot by the time the head is read.
  // A request in error still takes the slot that was reserved for it and leaves it dead, which keeps the
  // capture selects free of the framing checks.
  logic                 slot_valid [SLOTS];
  logic                 slot_complete [SLOTS];
  logic                 slot_dead [SLOTS];
  logic                 slot_refuse [SLOTS];
  logic [15:0]          slot_stamp [SLOTS];
  logic [31:0]          slot_data [SLOTS][NP_MAX_DWORDS];
  logic [SLOTS-1:0]     head_select;
  logic [SLOTS-1:0]     tail_select;
  logic [SLOT_BITS-1:0] slot_count;
  logic [3:0]           open_start;

  function automatic logic [SLOTS-1:0] rotate_up(input logic [SLOTS-1:0] select, input int steps);
    rotate_up = select;
    for (int n = 0; n < steps; n++) begin
      rotate_up = {rotate_up[SLOTS-2:0], rotate_up[SLOTS-1]};
    end
  endfunction

  logic                 lane_cont;
  logic [SLOTS-1:0]     cont_select;
  logic [SLOTS-1:0]     second_select;
  logic [SLOTS-1:0]     third_select;
  logic [15:0]          first_at;
  logic [15:0]          second_at;
  logic [15:0]          third_at;
  logic [15:0]          open_before;
  logic [31:0]          first_word [NP_MAX_DWORDS];
  logic [31:0]          second_word [NP_MAX_DWORDS];
  logic [31:0]          third_word [NP_MAX_DWORDS];
  logic [31:0]          cont_word [NP_MAX_DWORDS];
  logic [NP_MAX_DWORDS-1:0] cont_keep;
  logic                 take_first [SLOTS];
  logic                 take_second [SLOTS];
  logic                 take_third [SLOTS];
  logic                 take_cont [SLOTS];
  logic [1:0]           slots_taken;
  logic                 head_valid;
  logic                 head_complete;
  logic                 head_dead;
  logic                 head_refuse;
  logic                 head_ready;
  logic                 pop_write;
  logic                 pop_refuse;
  logic                 pop_skip;
  logic                 pop;
  logic                 posted_write;
  logic                 info_valid;
  ur_info_t             info;

  // slot selects from flops only
  // a start's slot is the tail moved on by the non-posted starts before it in the beat, and the open
  // request sits in the slot behind the tail
  always_comb begin
    lane_cont = r2_valid && cont_open && open_np && !open_discard;
    cont_select = rotate_up(tail_select, SLOTS - 1);
    second_select = r2_offset_second ? rotate_up(tail_select, 1) : tail_select;
    case (r2_offset_third)
      2'd0: third_select = tail_select;
      2'd1: third_select = rotate_up(tail_select, 1);
      default: third_select = rotate_up(tail_select, 2);
    endcase
    for (int i = 0; i < SLOTS; i++) begin
      take_first[i] = r2_take_first && tail_select[i];
      take_second[i] = r2_take_second && second_select[i];
      take_third[i] = r2_take_third && third_select[i];
      take_cont[i] = lane_cont && cont_select[i];
    end
    slots_taken = {1'b0, r2_take_first} + {1'b0, r2_take_second} + {1'b0, r2_take_third};

    // requests are stored from slot dword 0
    // a request that starts here moves down by its start, which needs no wrap inside its first beat, and
    // the end of the open request moves up by the dwords that it had in the previous beat
    for (int k = 0; k < 16; k++) begin
      first_at[k] = (r2_pos_first == 4'(k));
      second_at[k] = (r2_pos_second == 4'(k));
      third_at[k] = (r2_pos_third == 4'(k));
      open_before[k] = (open_start == 4'(16 - k));
    end
    for (int j = 0; j < NP_MAX_DWORDS; j++) begin
      first_word[j] = '0;
      second_word[j] = '0;
      third_word[j] = '0;
      cont_word[j] = '0;
      cont_keep[j] = 1'b0;
      for (int k = 0; j + k < 16; k++) begin
        first_word[j] = first_word[j] | (r2_data[32*(j + k) +: 32] & {32{first_at[k] && r2_in_first[j + k]}});
        second_word[j] = second_word[j] | (r2_data[32*(j + k) +: 32] & {32{second_at[k] && r2_in_second[j + k]}});
        third_word[j] = third_word[j] | (r2_data[32*(j + k) +: 32] & {32{third_at[k] && r2_in_third[j + k]}});
      end
      for (int k = 1; k <= j; k++) begin
        cont_word[j] = cont_word[j] | (r2_data[32*(j - k) +: 32] & {32{open_before[k] && r2_in_cont[j - k]}});
        cont_keep[j] = cont_keep[j] | (open_before[k] && r2_in_cont[j - k]);
      end
    end

    // head slot
    head_valid = 1'b0;
    head_complete = 1'b0;
    head_dead = 1'b0;
    head_refuse = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      head_valid = head_valid | (slot_valid[i] && head_select[i]);
      head_complete = head_complete | (slot_complete[i] && head_select[i]);
      head_dead = head_dead | (slot_dead[i] && head_select[i]);
      head_refuse = head_refuse | (slot_refuse[i] && head_select[i]);
    end

    // a refused request needs no line, so it leaves from the head slot straight to the UR queue
    head_ready = head_valid && head_complete && !head_dead;
    pop_write = head_ready && !head_refuse && !posted_write;
    pop_refuse = head_ready && head_refuse && refuse_ready;
    pop_skip = head_valid && head_dead;
    pop = pop_write || pop_refuse || pop_skip;
  end

  // a starting request clears the rest of its slot, so the line needs no length mask
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < NP_MAX_DWORDS; j++) begin
        if (take_first[i] || take_second[i] || take_third[i] || (take_cont[i] && cont_keep[j]))
          slot_data[i][j] <= (first_word[j] & {32{take_first[i]}}) | (second_word[j] & {32{take_second[i]}})
                           | (third_word[j] & {32{take_third[i]}}) | (cont_word[j] & {32{take_cont[i]}});
      end
      if (rst) begin
        slot_valid[i] <= 1'b0;
      end else if (take_first[i]) begin
        slot_valid[i] <= 1'b1;
        slot_dead[i] <= error_first;
        slot_complete[i] <= r2_found_first || error_first;
        slot_refuse[i] <= refuse_first;
        slot_stamp[i] <= posted_count;
      end else if (take_second[i]) begin
        slot_valid[i] <= 1'b1;
        slot_dead[i] <= error_second;
        slot_complete[i] <= r2_found_second || error_second;
        slot_refuse[i] <= refuse_second;
        slot_stamp[i] <= posted_count + {15'd0, first_write};
      end else if (take_third[i]) begin
        slot_valid[i] <= 1'b1;
        slot_dead[i] <= error_third;
        slot_complete[i] <= r2_found_third || error_third;
        slot_refuse[i] <= refuse_third;
        slot_stamp[i] <= posted_count + {15'd0, first_write} + {15'd0, second_write};
      end else if (take_cont[i]) begin
        slot_complete[i] <= 1'b1;
        slot_dead[i] <= slot_dead[i] || error_cont;
        slot_refuse[i] <= slot_refuse[i] || mode_contained;
      end else if (pop && head_select[i]) begin
        slot_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_select <= SLOTS'(1);
      tail_select <= SLOTS'(1);
      slot_count <= '0;
    end else begin
      if (pop)
        head_select <= rotate_up(head_select, 1);
      case (slots_taken)
        2'd0: tail_select <= tail_select;
        2'd1: tail_select <= rotate_up(tail_select, 1);
        2'd2: tail_select <= rotate_up(tail_select, 2);
        default: tail_select <= rotate_up(tail_select, 3);
      endcase
      slot_count <= slot_count + SLOT_BITS'(slots_taken) - SLOT_BITS'(pop);
    end
  end

  // only the last TLP of a beat can stay open
  always_ff @(posedge clk) begin
    if (r2_valid && r2_has_first)
      open_start <= r2_has_third ? r2_pos_third : r2_has_second ? r2_pos_second : r2_pos_first;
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
  logic [31:0]      head_data [NP_MAX_DWORDS];
  logic [15:0]      head_stamp;
  logic [31:0]      np_line [16];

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
    end else begin
      wr_en <= posted_write || pop_write;
      wr_np <= pop_write;
    end
    for (int k = 0; k < 16; k++) begin
      wr_line[32*k +: 32] <= posted_write ? posted_line[k] : np_line[k];
    end
  end

  // UR fields of a request from its first four dwords
  function automatic ur_info_t request_fields(input logic [127:0] header);
    logic [4:0]  kind;
    logic [9:0]  length;
    logic [3:0]  first_be;
    logic [3:1]  last_be;
    logic [6:2]  address;
    logic [1:0]  first_skip;
    logic [1:0]  last_skip;
    logic [11:0] total_bytes;
    ur_info_t    fields;
    kind = header[28:24];
    length = header[9:0];
    first_be = header[35:32];
    last_be = header[39:37];
    address = header[29] ? header[102:98] : header[70:66];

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
    total_bytes = {length, 2'b00} - {10'd0, first_skip} - {10'd0, last_skip};

    fields.locked = (kind == TYPE_MEM_LOCKED);
    fields.requester_id = header[63:48];
    fields.tag = {header[17:16], header[11:10], header[23], header[19], header[47:40]};
    fields.tc = header[22:20];
    fields.attr = {header[18], header[13:12]};
    fields.byte_count = 12'd4;
    fields.lower_addr = 7'd0;

    // byte count and lower address of a memory read's first completion
    if (kind == TYPE_MEM || kind == TYPE_MEM_LOCKED) begin
      fields.lower_addr = {address, first_be == 4'd0 ? 2'd0 : first_skip};
      if (length != 10'd1) begin
        fields.byte_count = total_bytes;
      end else begin
        casez (first_be)
          4'b1??1: fields.byte_count = 12'd4;
          4'b01?1: fields.byte_count = 12'd3;
          4'b1?10: fields.byte_count = 12'd3;
          4'b0011: fields.byte_count = 12'd2;
          4'b0110: fields.byte_count = 12'd2;
          4'b1100: fields.byte_count = 12'd2;
          default: fields.byte_count = 12'd1;
        endcase
      end
    end

    // operand size of an atomic
    if (kind == TYPE_FETCH_ADD || kind == TYPE_SWAP)
      fields.byte_count = {length, 2'b00};
    if (kind == TYPE_CAS)
      fields.byte_count = {1'b0, length, 1'b0};
    return fields;
  endfunction

  // fill beside the line write, refusal straight from the head slot
  ur_info_t head_fields;

  assign head_fields = request_fields({np_line[3], np_line[2], np_line[1], np_line[0]});

  always_ff @(posedge clk) begin
    if (rst)
      info_valid <= 1'b0;
    else
      info_valid <= pop_write;
    if (pop_write)
      info <= head_fields;
  end

  assign fill_valid = info_valid;
  assign fill_info = info;
  assign refuse_valid = head_ready && head_refuse;
  assign refuse_info = head_fields;

  // space checks
  logic       p_written_1;
  logic       np_written_1;
  logic [4:0] np_pending;
  logic [2:0] p_unseen;
  logic [2:0] np_unseen;
  logic       pop_sure;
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

  // the beat now at the port may start HDR_LANES non-posted TLPs that are not decoded yet
  // the checks are made for each count of starts in the input register and for a pop at this edge, whose
  // terms arrive last. A line write counts as a pop only while no posted dword waits, which keeps the
  // grant off the posted line select.
  logic [4:0]           np_known;
  logic [HDR_LANES:0]   slots_ok_for;
  logic [HDR_LANES:0]   slots_ok_popped_for;
  logic [HDR_LANES:0]   normal_ok_for;

  always_comb begin
    np_known = 5'(slot_count) + {3'd0, r2_np_starts};
    if (np_avail_q && core_tlp_ready)
      np_known = np_known + 5'(HDR_LANES);
    p_unseen = {2'd0, wr_en && !wr_np} + {2'd0, p_written_1};
    np_unseen = {2'd0, wr_en && wr_np} + {2'd0, np_written_1};
    for (int n = 0; n <= HDR_LANES; n++) begin
      np_pending = np_known + 5'(n);
      slots_ok_for[n] = (np_pending + 5'(HDR_LANES) <= 5'(SLOTS));
      slots_ok_popped_for[n] = (np_pending + 5'(HDR_LANES) <= 5'(SLOTS + 1));
      normal_ok_for[n] = ({1'b0, np_lines_free} >= {4'd0, np_pending} + {6'd0, np_unseen} + 9'(HDR_LANES))
                      && (6'(fill_free) >= np_pending + {4'd0, fill_valid} + 6'(HDR_LANES));
    end
    pop_sure = pop_skip || (head_ready && (head_refuse ? refuse_ready : fill == 4'd0 && posted_in == 5'd0));
    slots_ok = pop_sure ? slots_ok_popped_for[r1_np_starts] : slots_ok_for[r1_np_starts];
    normal_ok = normal_ok_for[r1_np_starts];
    space_ok = ({1'b0, p_lines_free} >= {6'd0, p_unseen} + 9'(P_MARGIN));
  end

  // write port gap
  // a request that has waited 15 cycles for the write port behind posted lines gets one idle beat in the
  // core stream, which leaves the line stage without posted dwords four cycles later. Free cycles that
  // come by themselves are used first, and no second gap is made until the first has passed.
  logic       write_blocked;
  logic [3:0] wait_cycles;
  logic       write_wait;
  logic       gap_now;
  logic [2:0] gap_timer;

  assign write_blocked = head_ready && !head_refuse && posted_write;
  assign gap_now = write_wait && gap_timer == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_cycles <= '0;
      write_wait <= 1'b0;
      gap_timer <= '0;
    end else begin
      if (write_blocked)
        wait_cycles <= wait_cycles + {3'd0, wait_cycles != 4'd15};
      else
        wait_cycles <= '0;
      write_wait <= write_blocked && wait_cycles == 4'd15;
      if (gap_now)
        gap_timer <= 3'd5;
      else if (gap_timer != 3'd0)
        gap_timer <= gap_timer - 3'd1;
    end
  end

  // while contained, core_np_avail stays high and core_tlp_ready guards the slots, because a refused
  // request still passes a slot on its way to the UR queue. A grant made that way reserves no ring line
  // or fill slot, so a request in such a beat is refused even when containment has ended before the
  // beat is parsed.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      np_avail_q <= 1'b0;
      np_normal_q <= 1'b0;
    end else begin
      ready_q <= cfg_enable && !hold_input && (contained ? slots_ok : space_ok && !gap_now);
      np_avail_q <= contained || (slots_ok && normal_ok);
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
