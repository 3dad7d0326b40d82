module tru_egress
  import tru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_link_n,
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
  output logic                  tlp_open,
  input  logic                  align
);

  // The read-to-release loop takes four cycles, so four posted slots keep one line a cycle moving and two read slots
  // carry one read every two cycles. A fifth posted slot lets the posted reads run a line ahead, because each
  // non-posted line read takes a read cycle from the posted stream and would otherwise leave the head empty.
  localparam int POSTED_SLOTS = 5;
  localparam int NP_SLOTS = 2;
  localparam int SLOT_BITS = $clog2(POSTED_SLOTS);
  localparam int NP_SLOT_BITS = $clog2(NP_SLOTS);
  localparam int NP_BITS = 32 * NP_MAX_DWORDS;
  localparam int DRY_WAIT = 4;
  localparam int REACH_SPAN = 2 * HDR_LANES;
  localparam int PAD_HOP = HDR_LANES > 1 ? HDR_LANES - 2 : 0;

  // header fields of a dword
  typedef struct packed {
    logic       pad;
    logic       completion;
    logic       with_data;
    logic       four_dword;
    logic       digest;
    logic [9:0] length;
  } header_t;

  // where a header at this dword would end
  typedef struct packed {
    logic       over;
    logic       fits;
    logic [3:0] low;
  } dword_end_t;

  // what a header at this dword would give
  typedef struct packed {
    logic       pad;
    logic       completion;
    logic       over;
    logic       fits;
    logic [3:0] low;
  } dword_info_t;

  // posted tlp sent + m may follow the read
  function automatic logic [REACH_SPAN-1:0] reach_flags(input logic [STAMP_BITS-1:0] sent,
                                                        input logic [STAMP_BITS-1:0] stamp);
    logic [REACH_SPAN-1:0] flags;
    logic [STAMP_BITS-1:0] gap;
    for (int m = 0; m < REACH_SPAN; m++) begin
      gap = sent + STAMP_BITS'(m) - stamp;
      flags[m] = !gap[STAMP_BITS-1];
    end
    return flags;
  endfunction

  function automatic logic [HDR_LANES-1:0] shift_flags(input logic [REACH_SPAN-1:0] flags,
                                                       input logic [HDR_LANES:0] shift);
    logic [HDR_LANES-1:0] result;
    result = '0;
    for (int c = 0; c <= HDR_LANES; c++) begin
      if (shift[c]) begin
        result = result | flags[c +: HDR_LANES];
      end
    end
    return result;
  endfunction

  // only a pad has this fmt and type, so the rest of the dword is not compared
  function automatic header_t header_fields(input logic [31:0] dword);
    header_t header;
    header.pad = dword[31:24] == PAD_DWORD[31:24];
    header.completion = dword[28:25] == 4'b0101;
    header.with_data = dword[30];
    header.four_dword = dword[29];
    header.digest = dword[15];
    header.length = dword[9:0];
    return header;
  endfunction

  // dword after the tlp that a header at this position starts
  function automatic logic [10:0] header_next(input header_t header, input int position);
    logic [10:0] data_dwords;
    data_dwords = '0;
    if (header.with_data) begin
      data_dwords = {header.length == 10'd0, header.length};
    end
    return 11'(position + 3) + 11'(header.four_dword) + 11'(header.digest) + data_dwords;
  endfunction

  function automatic dword_end_t decode_end(input header_t header, input int position);
    dword_end_t tail;
    logic [10:0] next;
    next = header_next(header, position);
    tail.over = next >= 11'd16;
    tail.fits = next <= 11'd16;
    tail.low = next[3:0];
    return tail;
  endfunction

  function automatic dword_info_t decode_dword(input header_t header, input dword_end_t tail);
    dword_info_t info;
    info.pad = header.pad;
    info.completion = header.completion;
    info.over = tail.over;
    info.fits = tail.fits;
    info.low = tail.low;
    return info;
  endfunction

  // whole lines left after the one that holds the header
  function automatic logic [6:0] rest_lines(input header_t header, input int position);
    logic [10:0] next;
    next = header_next(header, position);
    return next[10:4] - 7'd1;
  endfunction

  logic stopping;
  logic up_sampled;
  logic p_avail_sampled;
  logic np_avail_sampled;
  logic cpl_avail_sampled;
  logic clear_seen;
  logic running;
  logic can_start;
  logic advance;

  logic [1:0] read_pending;
  logic [1:0] read_np_pending;

  logic [LINE_BITS-1:0]          p_line [POSTED_SLOTS];
  header_t [LINE_DWORDS-1:0]     arrival_header;
  dword_end_t [LINE_DWORDS-1:0]  arrival_end;
  dword_info_t [LINE_DWORDS-1:0] arrival_info;
  logic [LINE_DWORDS-1:0]        arrival_pad_after;
  dword_end_t [LINE_DWORDS-1:0]  p_end [POSTED_SLOTS];
  logic [LINE_DWORDS-1:0]        p_pad_after [POSTED_SLOTS];
  logic [LINE_BITS-1:0]          next_line;
  header_t [LINE_DWORDS-1:0]     line_header;
  dword_end_t [LINE_DWORDS-1:0]  line_end;
  dword_info_t [LINE_DWORDS-1:0] line_info;
  logic [6:0]                    line_rest [LINE_DWORDS];
  logic [LINE_DWORDS-1:0]        line_pad_after;
  logic [POSTED_SLOTS-1:0]       p_capture_slot;
  logic [POSTED_SLOTS-1:0]       p_write_slot;
  logic [POSTED_SLOTS-1:0]       p_read_slot;
  logic [POSTED_SLOTS-1:0]       p_next_slot;
  logic [SLOT_BITS:0]            p_stored;
  logic [SLOT_BITS:0]            p_used;
  logic [LINE_BITS-1:0]          head_line;
  logic                          head_valid;

  logic [POSTED_SLOTS:0]         decode_select;
  logic [POSTED_SLOTS:0]         decode_select_step;
  logic [POSTED_SLOTS-1:0]       p_read_step;
  logic [SLOT_BITS:0]            p_stored_next;
  dword_info_t                   hop_info [HDR_LANES][LINE_DWORDS];
  logic [LINE_DWORDS-1:0]        hop_pad;
  dword_info_t                   head_table [2][HDR_LANES][LINE_DWORDS];
  logic [6:0]                    head_rest [2][LINE_DWORDS];
  logic [LINE_DWORDS-1:0]        head_pad [2];
  logic                          head_side;
  logic [LINE_DWORDS-1:0]        cursor_hot;

  logic [NP_BITS-1:0]    np_data [NP_SLOTS];
  logic [3:0]            np_size [NP_SLOTS];
  logic [STAMP_BITS-1:0] np_stamp [NP_SLOTS];
  logic [3:0]            line_np_size;
  logic [NP_SLOT_BITS-1:0] np_capture_ptr;
  logic [NP_SLOT_BITS:0] np_write_ptr;
  logic [NP_SLOT_BITS:0] np_read_ptr;
  logic [NP_SLOT_BITS:0] np_used;
  logic [NP_BITS-1:0]    np_head_data;
  logic [3:0]            np_head_size;
  logic                  np_head_valid;
  logic                  np_second_valid;
  logic [REACH_SPAN-1:0] reach_now [NP_SLOTS];
  logic [HDR_LANES-1:0]  reach [NP_SLOTS];
  logic [HDR_LANES:0]    sent_shift;
  logic [COUNT_BITS-1:0] np_started_next;
  logic                  fill_ahead;
  logic                  second_fill_ahead;
  logic [COUNT_BITS-1:0] np_started;

  logic [3:0]            line_pos;
  logic [10:0]           tlp_end;
  logic                  in_tlp;
  logic [STAMP_BITS-1:0] posted_sent;
  logic [STAMP_BITS-1:0] sent_plus [HDR_LANES+1];
  logic [STAMP_BITS-1:0] next_sent;
  logic [SLOT_BITS:0]    p_used_step;
  logic [SLOT_BITS:0]    p_stored_step;
  logic [NP_SLOT_BITS:0] np_used_step;

  logic                  p_want;
  logic                  np_want;

  logic                  np_ready;
  logic [HDR_LANES-1:0]  np_older;
  logic                  np_second_ready;
  logic [HDR_LANES-1:0]  np_second_older;
  logic                  np_go;
  logic                  posted_open;
  logic                  rest_fills_line;
  logic                  rest_ends_here;

  logic [3:0]            cursor [HDR_LANES+1];
  logic                  live [HDR_LANES+1];
  dword_info_t           lane_info [HDR_LANES+1];
  logic [6:0]            lane_rest [HDR_LANES];
  logic [HDR_LANES-1:0]  start;
  logic [3:0]            stop_cursor;
  logic                  pop;

  logic [3:0]            next_pos;
  logic [10:0]           next_end;
  logic                  next_in_tlp;

  logic                  dry;
  logic [2:0]            dry_count;
  logic                  abort_go;

  logic                  beat_valid;
  logic [15:0]           beat_sop;
  logic [15:0]           beat_eop;
  logic                  out_np;
  logic                  out_valid;
  logic [15:0]           out_sop;
  logic [15:0]           out_eop;
  logic                  out_abort;
  logic                  out_offered;
  logic                  outputs_off;

  // link state and credits, sampled
  // The interface allows four cycles from a sample to the beat, and a registered copy keeps the input delay off the
  // header chain.
  always_ff @(posedge clk) begin
    if (rst) begin
      up_sampled <= 1'b0;
      p_avail_sampled <= 1'b0;
      np_avail_sampled <= 1'b0;
      cpl_avail_sampled <= 1'b0;
    end else begin
      up_sampled <= link_up;
      p_avail_sampled <= link_p_avail;
      np_avail_sampled <= link_np_avail;
      cpl_avail_sampled <= link_cpl_avail;
    end
  end

  // run state
  assign running = !stopped && !stopping;
  assign can_start = running && !stop_req && up_sampled;
  assign advance = !out_valid || link_tx_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      stopped <= 1'b1;
      stopping <= 1'b0;
      clear_seen <= 1'b0;
    end else if (stopped) begin
      if (stop_req) begin
        clear_seen <= 1'b1;
      end else if (clear_seen) begin
        stopped <= 1'b0;
        clear_seen <= 1'b0;
      end
    end else if (stopping) begin
      if (!in_tlp && !out_valid && read_pending == 2'b00) begin
        stopping <= 1'b0;
        stopped <= 1'b1;
      end
    end else if (stop_req) begin
      stopping <= 1'b1;
    end
  end

  // line prefetch
  assign p_want = p_lines_avail != '0 && p_used < (SLOT_BITS+1)'(POSTED_SLOTS) && (running || (stopping && in_tlp));
  assign np_want = np_lines_avail != '0 && np_used < (NP_SLOT_BITS+1)'(NP_SLOTS) && running;
  assign rd_np = np_want;
  assign rd_en = (p_want || np_want) && !rst;

  assign p_used_step = p_used + (SLOT_BITS+1)'(rd_en && !rd_np);
  assign p_stored_step = p_stored + (SLOT_BITS+1)'(read_pending[1] && !read_np_pending[1]);
  assign np_used_step = np_used + (NP_SLOT_BITS+1)'(rd_en && rd_np);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
      read_np_pending <= '0;
    end else begin
      read_pending <= {read_pending[0], rd_en};
      read_np_pending <= {read_np_pending[0], rd_en && rd_np};
    end
  end

  // posted slots, one-hot pointers
  assign p_next_slot = {p_read_slot[POSTED_SLOTS-2:0], p_read_slot[POSTED_SLOTS-1]};

  always_comb begin
    head_line = '0;
    for (int i = 0; i < POSTED_SLOTS; i++) begin
      head_line = head_line | (p_line[i] & {LINE_BITS{p_read_slot[i]}});
    end
  end

  // arriving line decode
  // A line lands in its slot straight from the macro output, and its header fields are registered beside it, so the
  // decode starts from a register a cycle later. A pad_after bit holds the pad flag of the header that follows the one
  // at its dword.
  always_ff @(posedge clk) begin
    if (rd_valid) begin
      for (int i = 0; i < LINE_DWORDS; i++) begin
        arrival_header[i] <= header_fields(rd_line[32*i +: 32]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LINE_DWORDS; i++) begin
      arrival_end[i] = decode_end(arrival_header[i], i);
      arrival_info[i] = decode_dword(arrival_header[i], arrival_end[i]);
    end
    for (int i = 0; i < LINE_DWORDS; i++) begin
      arrival_pad_after[i] = arrival_info[arrival_info[i].low].pad;
    end
  end

  // next head line, stored or arriving
  // Every posted slot keeps where a header at each dword would end, and the select is a registered one-hot, so no
  // adder sits on the hop path. The flags and the lines left are formed from the selected line itself.
  always_comb begin
    next_line = '0;
    line_end = arrival_end & {$bits(line_end){decode_select[POSTED_SLOTS]}};
    line_pad_after = arrival_pad_after & {LINE_DWORDS{decode_select[POSTED_SLOTS]}};
    for (int i = 0; i < POSTED_SLOTS; i++) begin
      next_line = next_line | (p_line[i] & {LINE_BITS{decode_select[i]}});
      line_end = line_end | (p_end[i] & {$bits(line_end){decode_select[i]}});
      line_pad_after = line_pad_after | (p_pad_after[i] & {LINE_DWORDS{decode_select[i]}});
    end
    for (int p = 0; p < LINE_DWORDS; p++) begin
      line_header[p] = header_fields(next_line[32*p +: 32]);
      line_header[p] = line_header[p] | (arrival_header[p] & {$bits(header_t){decode_select[POSTED_SLOTS]}});
      line_info[p] = decode_dword(line_header[p], line_end[p]);
      line_rest[p] = rest_lines(line_header[p], p);
    end
  end

  assign line_np_size = 4'd3 + 4'(rd_line[29]) + 4'(rd_line[15]) + (rd_line[30] ? rd_line[3:0] : 4'd0);

  // line stores
  // The slot is taken when the read is issued, so it is free a cycle before the decode of its line is ready.
  always_ff @(posedge clk) begin
    for (int i = 0; i < POSTED_SLOTS; i++) begin
      if (rd_valid && !read_np_pending[0] && p_capture_slot[i]) begin
        p_line[i] <= rd_line;
      end
      if (read_pending[1] && !read_np_pending[1] && p_write_slot[i]) begin
        p_end[i] <= arrival_end;
        p_pad_after[i] <= arrival_pad_after;
      end
    end
    if (rd_valid && read_np_pending[0]) begin
      np_data[np_capture_ptr] <= rd_line[NP_BITS-1:0];
      np_size[np_capture_ptr] <= line_np_size;
      np_stamp[np_capture_ptr] <= rd_line[32*(LINE_DWORDS-1) +: STAMP_BITS];
    end
  end

  // header chain tables
  // Entry p of hop h describes the h-th header after the one at dword p, and hop_pad the pad flag one hop further.
  always_comb begin
    for (int p = 0; p < LINE_DWORDS; p++) begin
      hop_info[0][p] = line_info[p];
    end
    for (int h = 1; h < HDR_LANES; h++) begin
      for (int p = 0; p < LINE_DWORDS; p++) begin
        hop_info[h][p] = line_info[hop_info[h-1][p].low];
      end
    end
    for (int p = 0; p < LINE_DWORDS; p++) begin
      if (HDR_LANES == 1) begin
        hop_pad[p] = line_pad_after[p];
      end else begin
        hop_pad[p] = line_pad_after[hop_info[PAD_HOP][p].low];
      end
    end
  end

  // two table sides
  // The side not in use takes the line that becomes head next in every cycle, whatever the pop, so the pop stays off
  // the table enables. A side is read only after it has loaded for a cycle.
  assign head_valid = p_stored != '0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!head_valid || head_side != 1'(k)) begin
        head_table[k] <= hop_info;
        head_rest[k] <= line_rest;
        head_pad[k] <= hop_pad;
      end
    end
  end

  assign np_head_data = np_data[np_read_ptr[NP_SLOT_BITS-1:0]];
  assign np_head_size = np_size[np_read_ptr[NP_SLOT_BITS-1:0]];
  assign np_head_valid = np_write_ptr != np_read_ptr;
  assign np_second_valid = np_write_ptr - np_read_ptr > (NP_SLOT_BITS+1)'(1);

  // non-posted head
  // fill counts ahead by equality, to keep a subtractor off the read decision
  assign np_started_next = np_started + 1'b1;
  assign fill_ahead = fill_count != np_started;
  assign second_fill_ahead = fill_ahead && fill_count != np_started_next;
  assign np_ready = np_head_valid && fill_ahead && np_avail_sampled && can_start;

  // sums for every possible start count are formed early, the count only selects
  always_comb begin
    for (int k = 0; k <= HDR_LANES; k++) begin
      sent_plus[k] = posted_sent + STAMP_BITS'(k);
    end
  end

  // only one read fits a beat, so posted lanes after it also wait for an older second read
  assign np_second_ready = np_second_valid && second_fill_ahead && np_avail_sampled && can_start;
  assign np_older = reach[np_read_ptr[NP_SLOT_BITS-1:0]];
  assign np_second_older = reach[NP_SLOT_BITS'(np_read_ptr + 1'b1)];

  // stamp compares run a cycle ahead for every start count, to keep the 16-bit compare out of the beat decision
  always_comb begin
    for (int i = 0; i < NP_SLOTS; i++) begin
      reach_now[i] = reach_flags(posted_sent, np_stamp[i]);
    end
  end

  // a read's stamp is stored as it lands, a cycle before the read counts as written
  always_ff @(posedge clk) begin
    for (int i = 0; i < NP_SLOTS; i++) begin
      reach[i] <= shift_flags(reach_now[i], sent_shift);
    end
  end

  // a read placed at dwords 0..n-1 shares the beat with the posted line only from its position onwards
  assign np_go = np_ready && np_older[0] && !in_tlp;
  assign posted_open = head_valid && (!np_go || np_head_size <= line_pos);
  assign rest_fills_line = in_tlp && tlp_end[10:4] != 7'd0;
  assign rest_ends_here = in_tlp && tlp_end <= 11'd16;

  // table lookup, one-hot select
  always_comb begin
    for (int j = 0; j <= HDR_LANES; j++) begin
      lane_info[j] = '0;
    end
    lane_rest[0] = '0;
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < LINE_DWORDS; p++) begin
        if (head_side == 1'(k) && cursor_hot[p]) begin
          for (int j = 0; j < HDR_LANES; j++) begin
            lane_info[j] = lane_info[j] | head_table[k][j][p];
          end
          lane_info[HDR_LANES].pad = lane_info[HDR_LANES].pad | head_pad[k][p];
          lane_rest[0] = lane_rest[0] | head_rest[k][p];
        end
      end
    end
  end

  // later lanes index the lines left by the lane before, because only the parse end waits for them
  always_comb begin
    for (int j = 1; j < HDR_LANES; j++) begin
      lane_rest[j] = head_rest[head_side][lane_info[j-1].low];
    end
  end

  // header chain
  always_comb begin
    cursor[0] = tlp_end[3:0];
    live[0] = posted_open && !rest_fills_line;
    for (int j = 0; j < HDR_LANES; j++) begin
      start[j] = live[j] && !lane_info[j].pad && can_start;
      if (lane_info[j].completion) begin
        start[j] = start[j] && cpl_avail_sampled;
      end else begin
        start[j] = start[j] && p_avail_sampled;
      end
      if (j + int'(np_go) >= HDR_LANES) begin
        start[j] = 1'b0;
      end
      if (np_ready && !np_go && np_older[j]) begin
        start[j] = 1'b0;
      end
      if (np_go && np_second_ready && np_second_older[j]) begin
        start[j] = 1'b0;
      end
      live[j+1] = start[j] && !lane_info[j].over;
      cursor[j+1] = lane_info[j].low;
    end
  end

  always_comb begin
    pop = rest_fills_line;
    stop_cursor = cursor[0];
    next_sent = sent_plus[0];
    sent_shift = (HDR_LANES+1)'(1);
    for (int j = 0; j <= HDR_LANES; j++) begin
      if (live[j] && lane_info[j].pad) begin
        pop = 1'b1;
      end
    end
    for (int j = 0; j < HDR_LANES; j++) begin
      if (start[j]) begin
        stop_cursor = cursor[j+1];
        next_sent = sent_plus[j+1];
        sent_shift = (HDR_LANES+1)'(1) << (j + 1);
      end
      if (start[j] && lane_info[j].over) begin
        pop = 1'b1;
      end
    end
    pop = pop && posted_open;
    if (!advance) begin
      sent_shift = (HDR_LANES+1)'(1);
    end
  end

  // parse state update
  always_comb begin
    next_pos = line_pos;
    next_end = tlp_end;
    next_in_tlp = in_tlp;
    if (abort_go) begin
      next_pos = '0;
      next_end = '0;
      next_in_tlp = 1'b0;
    end else if (pop) begin
      next_pos = '0;
      next_end = '0;
      next_in_tlp = 1'b0;
      if (rest_fills_line) begin
        next_end = {tlp_end[10:4] - 7'd1, tlp_end[3:0]};
        next_in_tlp = tlp_end != 11'd16;
      end
      for (int j = 0; j < HDR_LANES; j++) begin
        if (start[j] && lane_info[j].over) begin
          next_end = {lane_rest[j], lane_info[j].low};
          next_in_tlp = !lane_info[j].fits;
        end
      end
    end else if (posted_open) begin
      next_pos = stop_cursor;
      next_end = 11'(stop_cursor);
      next_in_tlp = 1'b0;
    end
  end

  // ring dry in the middle of a tlp while stopping
  // the wait covers a line whose count is still crossing when the stop request arrives
  assign dry = stopping && in_tlp && p_used == '0 && p_lines_avail == '0;
  assign abort_go = dry && dry_count == 3'(DRY_WAIT);

  always_ff @(posedge clk) begin
    if (rst || !dry) begin
      dry_count <= '0;
    end else if (dry_count != 3'(DRY_WAIT)) begin
      dry_count <= dry_count + 3'd1;
    end
  end

  // beat markers
  always_comb begin
    beat_sop = '0;
    beat_eop = '0;
    if (np_go) begin
      beat_sop[0] = 1'b1;
      beat_eop[np_head_size-4'd1] = 1'b1;
    end
    if (posted_open && rest_ends_here) begin
      beat_eop[tlp_end[3:0]-4'd1] = 1'b1;
    end
    for (int j = 0; j < HDR_LANES; j++) begin
      if (start[j]) begin
        beat_sop[cursor[j]] = 1'b1;
      end
      if (start[j] && lane_info[j].fits) begin
        beat_eop[lane_info[j].low-4'd1] = 1'b1;
      end
    end
    if (abort_go) begin
      beat_eop[0] = 1'b1;
    end
  end

  assign beat_valid = np_go || (posted_open && (in_tlp || start[0])) || abort_go;

  // output beat
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sop <= '0;
      out_eop <= '0;
      out_abort <= 1'b0;
      out_np <= 1'b0;
    end else if (advance) begin
      out_valid <= beat_valid;
      out_sop <= beat_sop;
      out_eop <= beat_eop;
      out_abort <= abort_go;
      out_np <= np_go;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < NP_MAX_DWORDS; i++) begin
        if (np_go && 4'(i) < np_head_size) begin
          link_tx_data[32*i +: 32] <= np_head_data[32*i +: 32];
        end else begin
          link_tx_data[32*i +: 32] <= head_line[32*i +: 32];
        end
      end
      link_tx_data[LINE_BITS-1:NP_BITS] <= head_line[LINE_BITS-1:NP_BITS];
    end
  end

  // the reset is synchronous, so its first cycle must not show the old beat
  assign out_offered = out_valid && !rst;

  // at power-up lclk may not run until the clock switch has left reset, and the synchronized reset can hold any value
  // until then, so the reset input itself holds the outputs low. np_release stays on out_offered to keep that
  // asynchronous input out of every register but the synchronizers.
  assign outputs_off = rst || !rst_link_n;
  assign link_tx_valid = out_offered && rst_link_n;
  assign link_tx_sop = outputs_off ? '0 : out_sop;
  assign link_tx_eop = outputs_off ? '0 : out_eop;
  assign link_tx_abort = out_abort && !outputs_off;
  assign np_release = out_offered && link_tx_ready && out_np;

  // ring pointers and counts
  assign p_read_step = advance && pop ? p_next_slot : p_read_slot;
  assign p_stored_next = advance && pop ? p_stored_step - 1'b1 : p_stored_step;

  always_comb begin
    decode_select_step = '0;
    if (p_stored_next > (SLOT_BITS+1)'(1)) begin
      decode_select_step[POSTED_SLOTS-1:0] = {p_read_step[POSTED_SLOTS-2:0], p_read_step[POSTED_SLOTS-1]};
    end else begin
      decode_select_step[POSTED_SLOTS] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stopped) begin
      p_capture_slot <= POSTED_SLOTS'(1);
      p_write_slot <= POSTED_SLOTS'(1);
      p_read_slot <= POSTED_SLOTS'(1);
      decode_select <= (POSTED_SLOTS+1)'(1) << POSTED_SLOTS;
      head_side <= 1'b0;
      p_stored <= '0;
      p_used <= '0;
      np_capture_ptr <= '0;
      np_write_ptr <= '0;
      np_read_ptr <= '0;
      np_used <= '0;
      p_release <= 1'b0;
    end else begin
      if (rd_valid && !read_np_pending[0]) begin
        p_capture_slot <= {p_capture_slot[POSTED_SLOTS-2:0], p_capture_slot[POSTED_SLOTS-1]};
      end
      if (read_pending[1] && !read_np_pending[1]) begin
        p_write_slot <= {p_write_slot[POSTED_SLOTS-2:0], p_write_slot[POSTED_SLOTS-1]};
      end
      if (rd_valid && read_np_pending[0]) begin
        np_capture_ptr <= np_capture_ptr + 1'b1;
      end
      if (read_pending[1] && read_np_pending[1]) begin
        np_write_ptr <= np_write_ptr + 1'b1;
      end
      if (advance && pop) begin
        p_read_slot <= p_next_slot;
        head_side <= !head_side;
      end
      decode_select <= decode_select_step;
      if (advance && np_go) begin
        np_read_ptr <= np_read_ptr + 1'b1;
      end
      if (advance && pop) begin
        p_used <= p_used_step - 1'b1;
      end else begin
        p_used <= p_used_step;
      end
      p_stored <= p_stored_next;
      if (advance && np_go) begin
        np_used <= np_used_step - 1'b1;
      end else begin
        np_used <= np_used_step;
      end
      p_release <= advance && pop;
    end
  end

  // A TLP is open from the beat that starts it until the beat that ends it has been taken on link_tx, so a beat
  // that waits in the output register keeps it open. The flag is registered for its crossing into cclk: it takes
  // the next values of in_tlp and out_valid, and a held beat (no advance) is always valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      tlp_open <= 1'b0;
    end else begin
      tlp_open <= !advance || beat_valid || (next_in_tlp && !stopped);
    end
  end

  // parse state
  always_ff @(posedge clk) begin
    if (rst || stopped) begin
      line_pos <= '0;
      tlp_end <= '0;
      cursor_hot <= LINE_DWORDS'(1);
      in_tlp <= 1'b0;
    end else if (advance) begin
      line_pos <= next_pos;
      tlp_end <= next_end;
      cursor_hot <= LINE_DWORDS'(1) << next_end[3:0];
      in_tlp <= next_in_tlp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || align) begin
      posted_sent <= '0;
    end else if (advance) begin
      posted_sent <= next_sent;
    end
  end

  // the hold buffer's release count settles during the clear, so it is copied until the unit runs again
  always_ff @(posedge clk) begin
    if (rst || stopped) begin
      np_started <= np_sent_count;
    end else if (advance && np_go) begin
      np_started <= np_started_next;
    end
  end

endmodule
