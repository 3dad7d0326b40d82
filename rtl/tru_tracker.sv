module tru_tracker
  import tru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  fill_valid,
  input  ur_info_t              fill_info,
  output logic [FILL_FREE_BITS-1:0] fill_free,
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

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int UNSENT_DEPTH = 128;
  localparam bit FILL_WRAP = FILL_QUEUE_DEPTH != 1 << FILL_INDEX_BITS;
  localparam logic [FILL_INDEX_BITS-1:0] FILL_LAST = FILL_INDEX_BITS'(FILL_QUEUE_DEPTH - 1);

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_LOST,
    FLUSH_CATCH_UP,
    FLUSH_DISCARD,
    FLUSH_MARK,
    FLUSH_DRAIN,
    FLUSH_DONE
  } flush_state_t;

  function automatic logic [6:0] key_hash(input logic [15:0] requester_id, input logic [13:0] tag);
    logic [29:0] key;
    key = {requester_id, tag};
    return key[6:0] ^ key[13:7] ^ key[20:14] ^ key[27:21] ^ {5'b0, key[29:28]};
  endfunction

  // one-hot decodes
  function automatic logic [ENTRIES-1:0] entry_select(input logic enable, input logic [7:0] index);
    logic [15:0] high;
    logic [15:0] low;
    logic [ENTRIES-1:0] result;
    for (int i = 0; i < 16; i++) begin
      high[i] = enable && (index[7:4] == 4'(i));
      low[i] = (index[3:0] == 4'(i));
    end
    for (int e = 0; e < ENTRIES; e++) begin
      result[e] = high[e/16] && low[e%16];
    end
    return result;
  endfunction

  function automatic logic [TRACKER_SETS-1:0] set_select(input logic [6:0] index);
    logic [7:0] high;
    logic [15:0] low;
    logic [TRACKER_SETS-1:0] result;
    for (int i = 0; i < 8; i++) begin
      high[i] = (index[6:4] == 3'(i));
    end
    for (int i = 0; i < 16; i++) begin
      low[i] = (index[3:0] == 4'(i));
    end
    for (int s = 0; s < TRACKER_SETS; s++) begin
      result[s] = high[s/16] && low[s%16];
    end
    return result;
  endfunction

  // entry number is {set, way}
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_sent;
  logic [ENTRIES-1:0] ur_pending;
  logic [4*ENTRIES-1:0] entry_stamp;

  logic [ENTRIES-1:0] fill_entry;
  logic [ENTRIES-1:0] sent_entry;
  logic [7:0]         sent_index;
  logic [ENTRIES-1:0] retire_entry;
  logic [ENTRIES-1:0] restart_entry;
  logic [ENTRIES-1:0] expire_entry;
  logic [ENTRIES-1:0] pick_entry_onehot;
  logic [ENTRIES-1:0] free_entry;
  logic [ENTRIES-1:0] mark_entry;
  logic               lost_mark;

  flush_state_t state;
  flush_state_t state_next;

  // fill queue
  ur_info_t   fill_queue [FILL_QUEUE_DEPTH];
  logic [6:0] fill_queue_set [FILL_QUEUE_DEPTH];
  logic [FILL_INDEX_BITS-1:0] fill_head;
  logic [FILL_INDEX_BITS-1:0] fill_tail;
  logic [FILL_FREE_BITS-1:0]  fill_used;
  logic [FILL_FREE_BITS-1:0]  fill_used_next;
  logic [FILL_INDEX_BITS-1:0] fill_head_next;
  logic [6:0] fill_push_set;
  logic [6:0] fill_head_set;
  logic [TRACKER_SETS-1:0] fill_head_select;
  logic [6:0] fill_stay_set;
  logic [6:0] fill_step_set;
  logic [1:0] fill_head_ways;
  logic       fill_push;
  logic       fill_go;
  logic       fill_way;
  logic       fill_discard;
  logic       fill_pop;
  logic [1:0] way_wen;
  logic [63:0] fill_word;

  // unsent queue
  logic [7:0] unsent_queue [UNSENT_DEPTH];
  logic [6:0] unsent_head;
  logic [6:0] unsent_tail;
  logic [7:0] unsent_used;
  logic       unsent_write;
  logic [6:0] unsent_write_index;
  logic [7:0] unsent_write_entry;
  logic [COUNT_BITS-1:0] sent_seen;
  logic       sent_step;
  logic       sent_pop;
  logic       sent_pop_valid;
  logic [7:0] unsent_head_entry;

  // read port
  logic [6:0] tap_set;
  logic [12:0] tap_payload_bytes;
  logic [12:0] tap_byte_count;
  logic       tap_last;
  logic       answer_ready;
  logic       answer_launch;
  logic [2:0] answer_wait;
  logic [6:0] read_set;
  logic [1:0] way_ren;
  logic [63:0] way_word [2];
  ur_info_t   way_info [2];
  logic [1:0][29:0] way_key;

  // retire compare
  logic        compare_valid;
  logic [29:0] compare_key;
  logic [6:0]  compare_set;
  logic        compare_retire;
  logic [1:0]  compare_exclude;
  logic [1:0]  compare_ways;
  logic [1:0]  tap_valid_ways;
  logic [1:0]  tap_sent_ways;
  logic [1:0]  tap_retire_ways;
  logic [1:0]  tap_free_ways;
  logic [1:0]  tap_fill_ways;
  logic [1:0]  tap_sent_mark;
  logic [1:0]  way_hit;
  logic [1:0]  way_take;
  logic [TRACKER_SETS-1:0] compare_set_select;
  logic        match_valid;
  logic [7:0]  match_entry;

  // timeout sweep
  logic [5:0]  tick_prescale;
  logic [15:0] tick_units;
  logic [15:0] tick_period;
  logic [3:0]  tick_now;
  logic [3:0]  timeout_limit;
  logic [7:0]  sweep_expired;
  logic [7:0]  sweep_valid;
  logic [7:0]  sweep_sent;
  logic [31:0] sweep_stamp;
  logic [31:0] sweep_group_select;

  // ur answers
  logic [4:0]  answer_group;
  logic [31:0] answer_group_select;
  logic [7:0]  group_pending;
  logic [7:0]  group_valid;
  logic [7:0]  group_waiting;
  logic [7:0]  group_sent;
  logic [2:0]  pick_index;
  logic        pick_go;
  logic        pick_valid;
  logic [7:0]  pick_entry;
  logic        pick_collide;
  logic        answer_valid;
  logic [7:0]  answer_entry;
  logic        answer_load;
  logic        drain_pending;
  logic        sent_lost;
  logic        pick_timeout;
  logic        answer_timeout;

  // fill queue head
  assign fill_push = fill_valid && !rst;
  assign fill_head_select = set_select(fill_head_set);

  always_comb begin
    fill_head_ways = '0;
    for (int s = 0; s < TRACKER_SETS; s++) begin
      fill_head_ways |= {2{fill_head_select[s]}} & entry_valid[2*s +: 2];
    end
  end

  assign fill_way = fill_head_ways[0];
  assign fill_go = (fill_used != '0) && (fill_head_ways != 2'b11) &&
                   (state != FLUSH_DISCARD) && (state != FLUSH_MARK);
  assign fill_discard = (state == FLUSH_DISCARD) && (fill_used != '0) && !answer_valid &&
                        (!ur_valid || ur_ready);
  assign fill_pop = fill_go || fill_discard;
  assign fill_used_next = fill_used + FILL_FREE_BITS'(fill_push) - FILL_FREE_BITS'(fill_pop);
  assign fill_head_next = fill_head + FILL_INDEX_BITS'(fill_pop);
  assign fill_push_set = key_hash(fill_info.requester_id, fill_info.tag);

  assign way_wen[0] = fill_go && !fill_way;
  assign way_wen[1] = fill_go && fill_way;
  assign fill_word = {8'b0, fill_queue[fill_head]};

  // next head set, with and without a pop
  assign fill_stay_set = (fill_push && (fill_tail == fill_head)) ? fill_push_set : fill_queue_set[fill_head];
  if (FILL_WRAP) begin : fill_wrapped
    logic [FILL_INDEX_BITS-1:0] fill_head_step;

    assign fill_head_step = (fill_head == FILL_LAST) ? '0 : fill_head + FILL_INDEX_BITS'(1);
    assign fill_step_set = (fill_push && (fill_tail == fill_head_step)) ? fill_push_set : fill_queue_set[fill_head_step];
  end else begin : fill_binary
    assign fill_step_set = (fill_push && (fill_tail == fill_head + FILL_INDEX_BITS'(1))) ? fill_push_set :
                           fill_queue_set[fill_head + FILL_INDEX_BITS'(1)];
  end

  // the head's set has flops of its own to keep the queue's read mux out of the pop decision
  always_ff @(posedge clk) begin
    if (fill_push) begin
      fill_queue[fill_tail] <= fill_info;
      fill_queue_set[fill_tail] <= fill_push_set;
    end
    if (fill_pop) begin
      fill_head_set <= fill_step_set;
    end else begin
      fill_head_set <= fill_stay_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_head <= '0;
      fill_tail <= '0;
      fill_used <= '0;
      fill_free <= '0;
    end else begin
      fill_head <= fill_head_next;
      fill_tail <= fill_tail + FILL_INDEX_BITS'(fill_push);
      fill_used <= fill_used_next;
      fill_free <= FILL_FREE_BITS'(FILL_QUEUE_DEPTH) - fill_used_next;

      // pointers wrap at the last entry of a queue that is not a power of two deep
      if (FILL_WRAP) begin
        if (fill_pop && (fill_head == FILL_LAST)) begin
          fill_head <= '0;
        end
        if (fill_push && (fill_tail == FILL_LAST)) begin
          fill_tail <= '0;
        end
      end
    end
  end

  // completed fills
  always_ff @(posedge clk) begin
    if (align_fill) begin
      fill_count <= np_write_count;
    end else if (fill_go) begin
      fill_count <= fill_count + 1'b1;
    end
  end

  // unsent queue
  assign sent_step = (sent_seen != np_sent_count) &&
                     ((state == FLUSH_IDLE) || (state == FLUSH_LOST) || (state == FLUSH_CATCH_UP));
  assign sent_pop = sent_step && (unsent_used != 8'd0);

  // the queue write is one cycle late to keep fill_go off its 1024 enables, so a pop of that slot takes the staged entry
  always_ff @(posedge clk) begin
    unsent_write_index <= unsent_tail;
    unsent_write_entry <= {fill_head_set, fill_way};
    if (unsent_write) begin
      unsent_queue[unsent_write_index] <= unsent_write_entry;
    end
  end

  assign unsent_head_entry = (unsent_write && (unsent_write_index == unsent_head)) ? unsent_write_entry :
                             unsent_queue[unsent_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      unsent_head <= '0;
      unsent_tail <= '0;
      unsent_used <= '0;
      sent_pop_valid <= 1'b0;
      unsent_write <= 1'b0;
    end else begin
      sent_pop_valid <= sent_pop;
      unsent_write <= fill_go;
      if (state == FLUSH_MARK) begin
        unsent_head <= unsent_tail;
        unsent_used <= '0;
      end else begin
        unsent_head <= unsent_head + 7'(sent_pop);
        unsent_tail <= unsent_tail + 7'(fill_go);
        unsent_used <= unsent_used + 8'(fill_go) - 8'(sent_pop);
      end
    end
  end

  // the popped entry is loaded under an enable, because a plain read register is folded into the queue's address side
  always_ff @(posedge clk) begin
    if (sent_pop) begin
      sent_index <= unsent_head_entry;
    end
  end

  assign sent_entry = entry_select(sent_pop_valid, sent_index);

  // the sent count jumps during a ring clear, so it is copied, not followed, until the clear ends
  always_ff @(posedge clk) begin
    if (rst || (state == FLUSH_DONE)) begin
      sent_seen <= np_sent_count;
    end else if (sent_step) begin
      sent_seen <= sent_seen + 1'b1;
    end
  end

  // read port: tap first, but an answer kept waiting for eight cycles takes one
  assign tap_set = key_hash(tap_entry.requester_id, tap_entry.tag);
  assign tap_pop = tap_valid && !rst && !answer_launch;
  assign tap_payload_bytes = {(tap_entry.length == 10'd0), tap_entry.length, 2'b00};
  assign tap_byte_count = {(tap_entry.byte_count == 12'd0), tap_entry.byte_count};
  assign tap_last = !tap_entry.with_data || (tap_entry.status != CPL_STATUS_SC) ||
                    (tap_byte_count <= tap_payload_bytes);

  assign pick_collide = match_valid && (match_entry == pick_entry);
  assign answer_ready = pick_valid && !pick_collide && !answer_valid && (!ur_valid || ur_ready) &&
                        (state != FLUSH_LOST) && (state != FLUSH_CATCH_UP) && (state != FLUSH_DISCARD);
  assign answer_launch = answer_ready && (!tap_valid || (answer_wait == 3'd7));

  always_ff @(posedge clk) begin
    if (rst || !answer_ready || answer_launch) begin
      answer_wait <= '0;
    end else begin
      answer_wait <= answer_wait + 1'b1;
    end
  end

  assign read_set = answer_launch ? pick_entry[7:1] : tap_set;
  assign way_ren[0] = tap_pop || (answer_launch && !pick_entry[0]);
  assign way_ren[1] = tap_pop || (answer_launch && pick_entry[0]);

  tru_sram_128x64 u_way_sram_0 (
    .wclk  (clk),
    .wen   (way_wen[0]),
    .waddr (fill_head_set),
    .wdata (fill_word),
    .rclk  (clk),
    .ren   (way_ren[0]),
    .raddr (read_set),
    .rdata (way_word[0])
  );

  tru_sram_128x64 u_way_sram_1 (
    .wclk  (clk),
    .wen   (way_wen[1]),
    .waddr (fill_head_set),
    .wdata (fill_word),
    .rclk  (clk),
    .ren   (way_ren[1]),
    .raddr (read_set),
    .rdata (way_word[1])
  );

  assign way_info[0] = way_word[0][55:0];
  assign way_info[1] = way_word[1][55:0];
  // key bits of the stored ur_info_t
  assign way_key[0] = way_word[0][54:25];
  assign way_key[1] = way_word[1][54:25];

  // state of the set being read, as it will be after the launch edge
  assign tap_valid_ways = entry_valid[{tap_set, 1'b0} +: 2];
  assign tap_sent_ways = entry_sent[{tap_set, 1'b0} +: 2];
  assign tap_retire_ways = way_take & {2{compare_retire && (compare_set == tap_set)}};
  assign tap_free_ways = {answer_entry[0], !answer_entry[0]} & {2{answer_load && (answer_entry[7:1] == tap_set)}};
  assign tap_fill_ways = way_wen & {2{fill_head_set == tap_set}};
  assign tap_sent_mark = {sent_index[0], !sent_index[0]} & {2{sent_pop_valid && (sent_index[7:1] == tap_set)}};

  // a way written by a fill at the edge that launches the read returns no valid word
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= tap_pop;
    end
    compare_key <= {tap_entry.requester_id, tap_entry.tag};
    compare_set <= tap_set;
    compare_retire <= tap_last;
    compare_exclude <= tap_fill_ways;
  end

  // only sent entries match, because a stale completion must not free a request that is still held
  // the set's valid and sent bits are registered at the launch edge with that edge's updates merged in, which keeps
  // the valid bit mux out of the one-cycle macro read, key compare and way select
  always_ff @(posedge clk) begin
    compare_ways <= tap_valid_ways & (tap_sent_ways | tap_sent_mark) & ~(tap_retire_ways | tap_free_ways | tap_fill_ways);
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_hit[w] = compare_valid && compare_ways[w] && !compare_exclude[w] && (way_key[w] == compare_key);
    end
  end

  // way 0 wins a double match
  assign way_take[0] = way_hit[0];
  assign way_take[1] = way_hit[1] && !way_hit[0];

  // decoded from the set flops to run beside the macro read
  assign compare_set_select = set_select(compare_set);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      retire_entry[e] = compare_set_select[e/2] && way_take[e%2] && compare_retire;
      restart_entry[e] = compare_set_select[e/2] && way_take[e%2] && !compare_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= |way_hit;
    end
    match_entry <= {compare_set, !way_hit[0]};
  end

  // timeout ticks
  assign tick_period = (cfg_tick == 16'd0) ? 16'd1 : cfg_tick;
  assign timeout_limit = (cfg_timeout == 4'd0) ? 4'd1 : cfg_timeout;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_prescale <= '0;
      tick_units <= '0;
      tick_now <= '0;
      sweep_group_select <= 32'd1;
    end else begin
      tick_prescale <= tick_prescale + 1'b1;
      if (tick_prescale == 6'd63) begin
        if (tick_units >= tick_period - 16'd1) begin
          tick_units <= '0;
          tick_now <= tick_now + 1'b1;
        end else begin
          tick_units <= tick_units + 1'b1;
        end
      end
      sweep_group_select <= {sweep_group_select[30:0], sweep_group_select[31]};
    end
  end

  // sweep, eight entries a cycle, selected by a one-hot group
  always_comb begin
    sweep_valid = '0;
    sweep_sent = '0;
    sweep_stamp = '0;
    for (int g = 0; g < 32; g++) begin
      sweep_valid |= {8{sweep_group_select[g]}} & entry_valid[8*g +: 8];
      sweep_sent |= {8{sweep_group_select[g]}} & entry_sent[8*g +: 8];
      sweep_stamp |= {32{sweep_group_select[g]}} & entry_stamp[32*g +: 32];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sweep_expired[k] = sweep_valid[k] && sweep_sent[k] && (4'(tick_now - sweep_stamp[4*k +: 4]) >= timeout_limit);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      expire_entry[e] = sweep_group_select[e/8] && sweep_expired[e%8];
    end
  end

  // pick an entry that waits for its ur, the group kept in binary and one-hot
  always_comb begin
    group_valid = '0;
    group_waiting = '0;
    group_sent = '0;
    for (int g = 0; g < 32; g++) begin
      group_valid |= {8{answer_group_select[g]}} & entry_valid[8*g +: 8];
      group_waiting |= {8{answer_group_select[g]}} & ur_pending[8*g +: 8];
      group_sent |= {8{answer_group_select[g]}} & entry_sent[8*g +: 8];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      group_pending[k] = group_waiting[k] && group_valid[k] &&
                         !(answer_valid && (answer_entry == {answer_group, 3'(k)}));
    end
    pick_index = '0;
    for (int k = 7; k >= 0; k--) begin
      if (group_pending[k]) begin
        pick_index = 3'(k);
      end
    end
  end

  assign pick_go = !pick_valid && (group_pending != 8'd0);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pick_entry_onehot[e] = pick_go && answer_group_select[e/8] && (pick_index == 3'(e % 8));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_group <= '0;
      answer_group_select <= 32'd1;
      pick_valid <= 1'b0;
    end else begin
      if ((group_pending & ~(8'(pick_go) << pick_index)) == 8'd0) begin
        answer_group <= answer_group + 1'b1;
        answer_group_select <= {answer_group_select[30:0], answer_group_select[31]};
      end
      pick_valid <= pick_go || (pick_valid && !answer_launch && !pick_collide);
    end
    if (pick_go) begin
      pick_entry <= {answer_group, pick_index};
      pick_timeout <= group_sent[pick_index] && !sent_lost;
    end
  end

  // held entries are answered only by a flush, and sent ones by their timeout unless a clear answers every sent
  // entry. sent_lost marks such a clear until its drain has ended.
  always_ff @(posedge clk) begin
    if (rst || (state_next == FLUSH_DONE)) begin
      sent_lost <= 1'b0;
    end else if (flush_sent) begin
      sent_lost <= 1'b1;
    end
  end

  // ur answer read; a retire or restart at the launch edge cancels it
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= answer_launch;
    end
    if (answer_launch) begin
      answer_entry <= pick_entry;
      answer_timeout <= pick_timeout;
    end
  end

  assign answer_load = answer_valid && !(match_valid && (match_entry == answer_entry));
  assign free_entry = entry_select(answer_load, answer_entry);

  always_ff @(posedge clk) begin
    if (rst) begin
      ur_valid <= 1'b0;
      ev_timeout <= 1'b0;
    end else begin
      ur_valid <= answer_load || fill_discard || (ur_valid && !ur_ready);
      ev_timeout <= answer_load && answer_timeout;
    end
    if (answer_load) begin
      ur_info <= answer_entry[0] ? way_info[1] : way_info[0];
    end else if (fill_discard) begin
      ur_info <= fill_queue[fill_head];
    end
  end

  // entry state
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill_entry[e] = fill_go && fill_head_select[e/2] && (fill_way == 1'(e % 2));
    end
  end
  assign lost_mark = (state == FLUSH_IDLE) && flush_sent && !flush_held;
  assign mark_entry = (state == FLUSH_MARK) ? (entry_valid & (~entry_sent | {ENTRIES{flush_sent}})) :
                      lost_mark ? (entry_valid & entry_sent) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~retire_entry & ~free_entry) | fill_entry;
    end
    entry_sent <= (entry_sent | sent_entry) & ~fill_entry;
    ur_pending <= mark_entry | ((ur_pending | expire_entry) & ~(fill_entry | pick_entry_onehot | restart_entry));
    for (int e = 0; e < ENTRIES; e++) begin
      if (sent_entry[e] || restart_entry[e]) begin
        entry_stamp[4*e +: 4] <= tick_now;
      end
    end
  end

  // ring clear flush
  assign drain_pending = (ur_pending & entry_valid) != '0;

  always_comb begin
    state_next = state;
    case (state)
      FLUSH_IDLE: begin
        if (flush_held) begin
          state_next = FLUSH_CATCH_UP;
        end else if (flush_sent) begin
          state_next = FLUSH_LOST;
        end
      end
      FLUSH_LOST: begin
        if (flush_held) begin
          state_next = FLUSH_CATCH_UP;
        end
      end
      FLUSH_CATCH_UP: begin
        if ((sent_seen == np_sent_count) && !sent_pop_valid) begin
          state_next = FLUSH_DISCARD;
        end
      end
      // a completion already in the tap fifo retires its entry before the sent entries are answered
      FLUSH_DISCARD: begin
        if ((fill_used == '0) && !(flush_sent && tap_valid)) begin
          state_next = FLUSH_MARK;
        end
      end
      FLUSH_MARK: begin
        state_next = FLUSH_DRAIN;
      end
      FLUSH_DRAIN: begin
        if (!drain_pending && !pick_valid && !answer_valid && !ur_valid) begin
          state_next = FLUSH_DONE;
        end
      end
      FLUSH_DONE: begin
        if (!flush_held) begin
          state_next = FLUSH_IDLE;
        end
      end
      default: begin
        state_next = FLUSH_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FLUSH_IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign flush_done = (state == FLUSH_DONE);

endmodule
