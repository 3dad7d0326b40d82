package tru_ref_model_pkg;

  import tru_tb_pkg::*;

  class tru_ref_model;

    // link-side expectations, each in core order
    tlp_item posted_queue[$];
    tlp_item np_queue[$];

    // requests since the last core reset, and the live ones by key in core order
    tlp_item requests[int];
    int live_keys[logic [29:0]][$];

    int epoch;
    int posted_accepted;
    bit window_open;
    cause_e window_cause;
    bit link_back_known;
    bit link_back_strict;
    realtime link_back_time;
    bit core_reset_window;

    logic [15:0] completer_id;
    real cclk_period;
    real timeout_min_ns;
    real timeout_max_ns;
    bit tap_flood;
    int flood_urs;
    bit reads_first;
    realtime last_read_time;

    int errors;
    int ur_seen;
    int timeouts;
    int tlps_sent;
    int posted_dropped;
    int dropped_in_window;
    string case_name;

    function new();
      completer_id = 16'h0000;
      cclk_period = 1.0;
      timeout_min_ns = 1.0e12;
      timeout_max_ns = 1.0e12;
      case_name = "power-on";
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40) begin
        $display("BENCH FAIL: %t [%s] %s", $realtime, case_name, message);
      end
    endfunction

    // the UR comes (L - 1) x T - 8 to L x T + 64 cclk cycles after the reference
    function void set_timeout(int tick, int limit);
      real tick_cycles;
      if (tick == 0) begin
        tick = 1;
      end
      if (limit == 0) begin
        limit = 1;
      end
      tick_cycles = real'(tick) * 64.0;
      timeout_min_ns = (real'(limit - 1) * tick_cycles - 8.0) * cclk_period;
      timeout_max_ns = (real'(limit) * tick_cycles + 64.0) * cclk_period;
    endfunction

    function void add_live(tlp_item item);
      live_keys[item.key()].push_back(item.id);
    endfunction

    function void remove_live(tlp_item item);
      logic [29:0] key;
      int ids[$];
      int kept[$];
      key = item.key();
      if (!live_keys.exists(key)) begin
        return;
      end
      ids = live_keys[key];
      foreach (ids[i]) begin
        if (ids[i] != item.id) begin
          kept.push_back(ids[i]);
        end
      end
      if (kept.size() == 0) begin
        live_keys.delete(key);
      end else begin
        live_keys[key] = kept;
      end
    endfunction

    // core side, called when the core has delivered the TLP's eop
    function void core_accepted(tlp_item item);
      if (item.malformed) begin
        window_begin(CAUSE_FRAMING);
      end
      item.epoch = epoch;
      item.accept_time = $realtime;
      item.in_window = window_open;
      if (item.kind == KIND_NON_POSTED) begin
        if (!item.malformed) begin
          item.stamp = posted_accepted;
          item.state = STATE_HELD;
          requests[item.id] = item;
          add_live(item);
          np_queue.push_back(item);
        end
      end else begin
        item.posted_seq = posted_accepted;
        posted_accepted++;
        posted_queue.push_back(item);
      end
      if (item.error_after) begin
        window_begin(CAUSE_FRAMING);
      end
    endfunction

    // a TLP that the core began and never finished
    function void core_abandoned(tlp_item item);
      item.epoch = epoch;
      item.partial = 1'b1;
      item.accept_time = $realtime;
      if (item.kind != KIND_NON_POSTED) begin
        item.posted_seq = posted_accepted;
        posted_accepted++;
        posted_queue.push_back(item);
      end
    endfunction

    function bit same_prefix(logic [31:0] seen[$], tlp_item item, int count);
      if (count > item.dwords.size() || count > seen.size()) begin
        return 1'b0;
      end
      for (int i = 0; i < count; i++) begin
        if (seen[i] !== item.dwords[i]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit matches_head(logic [31:0] seen[$], tlp_item queue[$]);
      if (queue.size() == 0) begin
        return 1'b0;
      end
      if (seen.size() != queue[0].dwords.size()) begin
        return 1'b0;
      end
      return same_prefix(seen, queue[0], seen.size());
    endfunction

    function string where_is(logic [31:0] seen[$]);
      foreach (posted_queue[i]) begin
        if (same_prefix(seen, posted_queue[i], seen.size())) begin
          return $sformatf("it is %s id %0d, %0d places behind the head of the posted-ring order",
                           posted_queue[i].name, posted_queue[i].id, i);
        end
      end
      foreach (np_queue[i]) begin
        if (same_prefix(seen, np_queue[i], seen.size())) begin
          return $sformatf("it is %s id %0d, %0d places behind the head of the non-posted order",
                           np_queue[i].name, np_queue[i].id, i);
        end
      end
      foreach (requests[id]) begin
        if (same_prefix(seen, requests[id], seen.size())) begin
          return $sformatf("it is %s id %0d in state %s, so it went out twice or after its UR",
                           requests[id].name, id, requests[id].state.name());
        end
      end
      return "no TLP that the unit still holds has these dwords";
    endfunction

    // link side; returns the TLP that it matched, or null
    function tlp_item link_tlp(logic [31:0] seen[$], bit aborted, int prefix_count, realtime presented,
                               bit credit_ok);
      tlp_kind_e kind;
      tlp_item head;
      kind = classify(seen[0]);
      tlps_sent++;
      if (!credit_ok) begin
        fail($sformatf("%s TLP %08h started with its credit or link_up low at the four edges before it",
                       kind.name(), seen[0]));
      end

      if (aborted) begin
        if (posted_queue.size() == 0) begin
          fail($sformatf("aborted TLP %s with no posted-ring TLP waiting; %s", hex_dwords(seen, 4),
                         where_is(seen)));
          return null;
        end
        if (!same_prefix(seen, posted_queue[0], prefix_count)) begin
          fail($sformatf("aborted TLP %s is not the next posted-ring TLP %s id %0d; %s", hex_dwords(seen, 4),
                         posted_queue[0].name, posted_queue[0].id, where_is(seen)));
          return null;
        end
        head = posted_queue.pop_front();
        if (!(head.partial || head.malformed || head.may_abort || window_open || core_reset_window)) begin
          fail($sformatf("%s id %0d aborted on link_tx with no reset, framing error or containment", head.name,
                         head.id));
        end
        return head;
      end

      if (kind == KIND_NON_POSTED) begin
        if (!matches_head(seen, np_queue)) begin
          fail($sformatf("non-posted TLP %s on link_tx out of order; %s", hex_dwords(seen, 4), where_is(seen)));
          return null;
        end
        head = np_queue.pop_front();
        if (posted_queue.size() > 0) begin
          if (posted_queue[0].posted_seq < head.stamp) begin
            fail($sformatf("%s id %0d passed the older posted-ring %s id %0d", head.name, head.id,
                           posted_queue[0].name, posted_queue[0].id));
          end
        end
        if (head.state != STATE_HELD) begin
          fail($sformatf("%s id %0d sent on link_tx in state %s", head.name, head.id, head.state.name()));
        end
        head.state = STATE_SENT;
        head.sent_time = presented;
        last_read_time = presented;
        head.restart_time = presented;
        return head;
      end

      if (!matches_head(seen, posted_queue)) begin
        fail($sformatf("posted-ring TLP %s on link_tx out of order; %s", hex_dwords(seen, 4), where_is(seen)));
        return null;
      end
      head = posted_queue.pop_front();

      // with every credit high and no fill waiting, a read at its stamp goes before younger posted-ring TLPs,
      // once two cycles have passed since the read before it started
      if (reads_first && np_queue.size() > 0 && np_queue[0].state == STATE_HELD &&
          np_queue[0].stamp <= head.posted_seq && presented - last_read_time > 2.5) begin
        fail($sformatf("%s id %0d left before the older %s id %0d, whose stamp was reached", head.name, head.id,
                       np_queue[0].name, np_queue[0].id));
      end
      if (head.partial || head.malformed) begin
        fail($sformatf("%s id %0d, cut short or in error, went out whole without link_tx_abort", head.name,
                       head.id));
      end else if (head.in_window && !core_reset_window) begin
        fail($sformatf("%s id %0d, taken from the core during containment, was sent", head.name, head.id));
      end
      return head;
    endfunction

    // a completion header on the tap retires the oldest sent request with its key
    function void tap_completion(logic [29:0] key, bit last, realtime tap_time);
      tlp_item request;
      int ids[$];
      if (!live_keys.exists(key)) begin
        return;
      end
      ids = live_keys[key];
      foreach (ids[i]) begin
        if (requests[ids[i]].state == STATE_SENT) begin
          request = requests[ids[i]];
          break;
        end
      end
      if (request == null) begin
        return;
      end
      request.completions_sent++;
      if (last) begin
        request.state = STATE_DONE_REAL;
        request.done_time = tap_time;
        remove_live(request);
      end else begin
        request.restart_time = tap_time;
      end
    endfunction

    function void ur_completion(logic [127:0] data);
      logic [29:0] key;
      tlp_item request;
      tlp_item candidate;
      int ids[$];
      realtime waited;
      ur_seen++;
      key = ur_key(data);

      // among live requests with this key, the one whose UR fields match
      if (live_keys.exists(key)) begin
        ids = live_keys[key];
        foreach (ids[i]) begin
          candidate = requests[ids[i]];
          if (data === expected_ur(candidate, completer_id)) begin
            request = candidate;
            break;
          end
        end
        if (request == null) begin
          request = requests[ids[0]];
          fail($sformatf("UR for %s id %0d: got %032h, expected %032h", request.name, request.id, data,
                         expected_ur(request, completer_id)));
        end
      end else begin
        foreach (requests[id]) begin
          if (requests[id].key() == key && requests[id].state == STATE_DONE_REAL && requests[id].race_ok) begin
            request = requests[id];
          end
        end
        if (request == null) begin
          fail($sformatf("UR %032h for key %h, which no live request holds (a second completion, or none due)",
                         data, key));
          return;
        end
        if (data !== expected_ur(request, completer_id)) begin
          fail($sformatf("UR for %s id %0d: got %032h, expected %032h", request.name, request.id, data,
                         expected_ur(request, completer_id)));
        end
        if (tap_flood) begin
          flood_urs++;
        end
        timeouts++;
        request.state = STATE_DONE_UR;
        return;
      end

      case (request.state)
        STATE_HELD: begin
          if (!window_open && !request.in_window) begin
            fail($sformatf("UR for %s id %0d, held and not sent, with no containment", request.name, request.id));
          end
          foreach (np_queue[i]) begin
            if (np_queue[i] == request) begin
              np_queue.delete(i);
              break;
            end
          end
        end
        STATE_SENT: begin
          waited = $realtime - request.restart_time;
          if (window_open && (window_cause == CAUSE_TIMER || window_cause == CAUSE_LINK_RESET)) begin
            request.lost_with_link = 1'b1;
            // containment had started before the link came back, so this request was not sent on the lost link
            if (link_back_strict && request.sent_time > link_back_time) begin
              fail($sformatf("UR for %s id %0d, sent %0.1f ns after the link came back in containment, as if lost with the link",
                             request.name, request.id, request.sent_time - link_back_time));
            end
          end else begin
            timeouts++;
            if (waited < timeout_min_ns) begin
              fail($sformatf("UR for sent %s id %0d %0.1f ns after its reference, before the timeout window (%0.1f ns) and with no link loss",
                             request.name, request.id, waited, timeout_min_ns));
            end
          end
        end
        default: begin
          fail($sformatf("UR for %s id %0d, which is already %s", request.name, request.id, request.state.name()));
        end
      endcase
      request.state = STATE_DONE_UR;
      request.done_time = $realtime;
      remove_live(request);
    endfunction

    // a sent request without its completion must get its UR in time
    function void check_overdue(real slack_ns);
      foreach (requests[id]) begin
        if (requests[id].state == STATE_SENT && $realtime - requests[id].restart_time > timeout_max_ns + slack_ns) begin
          fail($sformatf("%s id %0d, sent at %t, got no completion and no UR within %0.1f ns", requests[id].name,
                         id, requests[id].sent_time, timeout_max_ns + slack_ns));
          requests[id].state = STATE_DONE_UR;
          remove_live(requests[id]);
        end
      end
    endfunction

    // containment and resets
    function void window_begin(cause_e cause);
      if (!window_open) begin
        window_open = 1'b1;
        window_cause = cause;
      end else if (cause == CAUSE_LINK_RESET || cause == CAUSE_TIMER) begin
        window_cause = cause;
      end
    endfunction

    // after release nothing of the old epoch may appear on link_tx
    function void window_end();
      dropped_in_window = 0;
      foreach (posted_queue[i]) begin
        dropped_in_window++;
      end
      posted_dropped += dropped_in_window;
      posted_queue.delete();
      foreach (np_queue[i]) begin
        if (np_queue[i].state == STATE_HELD && requests.exists(np_queue[i].id)) begin
          fail($sformatf("%s id %0d was held at containment and got no UR by the release", np_queue[i].name,
                         np_queue[i].id));
          np_queue[i].state = STATE_DONE_UR;
          remove_live(np_queue[i]);
        end
      end
      np_queue.delete();
      if (window_cause == CAUSE_TIMER || window_cause == CAUSE_LINK_RESET) begin
        foreach (requests[id]) begin
          if (requests[id].state == STATE_SENT && !(link_back_known && requests[id].sent_time > link_back_time)) begin
            fail($sformatf("%s id %0d was on the link when it was lost and got no UR by the release",
                           requests[id].name, id));
            requests[id].state = STATE_DONE_UR;
            remove_live(requests[id]);
          end
        end
      end
      window_open = 1'b0;
      window_cause = CAUSE_NONE;
      link_back_known = 1'b0;
      link_back_strict = 1'b0;
      epoch++;
    endfunction

    // a window opened for a containment that did not start
    function void window_cancel();
      window_open = 1'b0;
      window_cause = CAUSE_NONE;
      link_back_known = 1'b0;
      link_back_strict = 1'b0;
    endfunction

    // a core reset drops every request without a UR, as the core itself does
    function void core_reset();
      core_reset_window = 1'b1;
      requests.delete();
      live_keys.delete();
      window_open = 1'b0;
      window_cause = CAUSE_NONE;
      link_back_known = 1'b0;
      link_back_strict = 1'b0;
    endfunction

    // from the end of a core reset no held TLP may be sent, only the one in progress may end
    function void core_reset_released(bit link_open, logic [31:0] open_dword0);
      tlp_item keep;
      if (link_open && classify(open_dword0) != KIND_NON_POSTED && posted_queue.size() > 0) begin
        keep = posted_queue[0];
        keep.may_abort = 1'b1;
      end
      if (link_open && classify(open_dword0) == KIND_NON_POSTED && np_queue.size() > 0) begin
        keep = np_queue[0];
      end
      posted_dropped += posted_queue.size();
      posted_queue.delete();
      np_queue.delete();
      if (keep != null) begin
        if (keep.kind == KIND_NON_POSTED) begin
          np_queue.push_back(keep);
        end else begin
          posted_queue.push_back(keep);
        end
      end
      core_reset_window = 1'b0;
      epoch++;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (requests[id]) begin
        if (requests[id].state == STATE_HELD || requests[id].state == STATE_SENT) begin
          count++;
        end
      end
      return count;
    endfunction

    function void final_check();
      foreach (requests[id]) begin
        if (requests[id].state == STATE_HELD || requests[id].state == STATE_SENT) begin
          fail($sformatf("%s id %0d key %h ended %s with no completion", requests[id].name, id, requests[id].key(),
                         requests[id].state.name()));
        end
      end
      foreach (posted_queue[i]) begin
        fail($sformatf("%s id %0d taken from the core never reached link_tx", posted_queue[i].name,
                       posted_queue[i].id));
      end
    endfunction

  endclass

endpackage
