const
  POSTED_TOTAL: 2;
  REQUEST_TOTAL: 3;
  POSTED_LINES: 2;
  REQUEST_LINES: 1;
  WAYS: 2;
  FILL_DEPTH: 1;
  TAGS: 2;
  TAP_DEPTH: 2;
  COUNT_MODULUS: 8;
  CREDIT_DROPS: 0;
  LINK_DOWNS: 1;
  RATE_SWITCHES: 1;
  FRAMING_ERRORS: 1;
  LINK_RESETS: 1;
  SPLITS: 1;
  LOSSES: 1;
  EVENTS: 1;

  -- fault switches, cleared only in the copies that model-faults builds
  STAMP_RULE: true;
  FLUSH_WAITS_FOR_TAP: true;
  LOST_MARK: true;
  ANSWER_AFTER_SENT_STEP: true;
  CLEAR_RESTARTS: true;
  RESTART_SKIPS_ACK: true;

type
  posted_id: 0..POSTED_TOTAL-1;
  request_id: 0..REQUEST_TOTAL-1;
  posted_count_t: 0..POSTED_TOTAL;
  request_count_t: 0..REQUEST_TOTAL;
  way_t: 0..WAYS-1;
  tag_t: scalarset(TAGS);
  count_t: 0..COUNT_MODULUS-1;
  posted_addr: 0..POSTED_LINES-1;
  request_addr: 0..REQUEST_LINES-1;

  posted_state_t: enum { P_NEW, P_RING, P_SENT, P_DROPPED };
  request_state_t: enum { R_NEW, R_OUT, R_DONE };
  device_state_t: enum { D_NONE, D_HELD, D_PART, D_ANSWERED, D_LOST };
  tlp_class_t: enum { POSTED, COMPLETION };
  egress_phase_t: enum { E_RUN, E_RESET_HELD, E_STOP_ACK, E_ALIGN_ACK };
  clear_phase_t: enum { C_IDLE, C_STOP, C_FLUSH, C_ALIGN, C_LOWER, C_DONE };
  cause_t: enum { FRAMING_CAUSE, TIMER_CAUSE, RESET_CAUSE };

  request_line_t: record
    request: request_id;
    stamp: count_t;
  end;

  way_entry_t: record
    valid: boolean;
    sent: boolean;
    lost: boolean;
    tag: tag_t;
    request: request_id;
  end;

  fill_entry_t: record
    tag: tag_t;
    request: request_id;
  end;

  tap_entry_t: record
    tag: tag_t;
    last: boolean;
    request: request_id;
  end;

var
  -- core and its view of each TLP
  posted_issued: posted_count_t;
  posted_state: array [posted_id] of posted_state_t;
  posted_class: array [posted_id] of tlp_class_t;
  request_issued: request_count_t;
  request_state: array [request_id] of request_state_t;
  request_tag: array [request_id] of tag_t;
  request_completions: array [request_id] of 0..2;
  request_posted_before: array [request_id] of posted_count_t;
  request_in_ring: array [request_id] of boolean;
  request_marked: array [request_id] of boolean;

  -- rings
  posted_ring: array [posted_addr] of posted_id;
  request_ring: array [request_addr] of request_line_t;
  posted_write: count_t;
  posted_read: count_t;
  posted_write_addr: posted_addr;
  posted_read_addr: posted_addr;
  request_write: count_t;
  request_read: count_t;
  request_write_addr: request_addr;
  request_read_addr: request_addr;
  posted_accepted: count_t;

  -- crossings
  posted_write_seen: count_t;
  request_write_seen: count_t;
  posted_read_seen: count_t;
  request_read_seen: count_t;
  fill_count: count_t;
  fill_count_seen: count_t;

  -- egress
  egress_phase: egress_phase_t;
  posted_sent: count_t;
  posted_avail: boolean;
  request_avail: boolean;
  completion_avail: boolean;

  -- tracker
  ways: array [way_t] of way_entry_t;
  fill_queue: array [0..FILL_DEPTH-1] of fill_entry_t;
  fill_queue_count: 0..FILL_DEPTH;
  unsent_queue: array [0..REQUEST_LINES-1] of way_t;
  unsent_count: 0..REQUEST_LINES;
  tap_fifo: array [0..TAP_DEPTH-1] of tap_entry_t;
  tap_count: 0..TAP_DEPTH;

  -- containment
  contained: boolean;
  cause_reset: boolean;
  clear_again: boolean;
  clear_phase: clear_phase_t;
  stop_req: boolean;
  align_req: boolean;
  link_reset_pending: boolean;

  -- link and device
  link_up: boolean;
  switching: boolean;
  timer_fired: boolean;
  device: array [request_id] of device_state_t;

  -- environment budgets
  credit_drops_left: 0..CREDIT_DROPS;
  link_downs_left: 0..LINK_DOWNS;
  rate_switches_left: 0..RATE_SWITCHES;
  framing_errors_left: 0..FRAMING_ERRORS;
  link_resets_left: 0..LINK_RESETS;
  splits_left: 0..SPLITS;
  losses_left: 0..LOSSES;
  events_left: 0..EVENTS;

function next(x: count_t): count_t;
begin
  return (x + 1) % COUNT_MODULUS;
end;

function distance(later: count_t; earlier: count_t): count_t;
begin
  return (later + COUNT_MODULUS - earlier) % COUNT_MODULUS;
end;

function stamp_reached(sent: count_t; stamp: count_t): boolean;
begin
  return distance(sent, stamp) < COUNT_MODULUS / 2;
end;

function lclk_running(): boolean;
begin
  return !switching;
end;

function way_free(): boolean;
begin
  return exists w: way_t do !ways[w].valid end;
end;

function first_free_way(): way_t;
begin
  for w: way_t do
    if !ways[w].valid then
      return w;
    end;
  end;
  error "no free way";
end;

function tap_holds(r: request_id): boolean;
begin
  return exists i: 0..TAP_DEPTH-1 do i < tap_count & tap_fifo[i].request = r end;
end;

-- core side of a completion
procedure deliver_completion(r: request_id);
begin
  assert request_completions[r] = 0 "second completion for one request";
  assert request_state[r] = R_OUT "completion for a request the core never made";
  request_completions[r] := 1;
  request_state[r] := R_DONE;
end;

procedure free_way(w: way_t);
begin
  undefine ways[w];
  ways[w].valid := false;
  ways[w].sent := false;
  ways[w].lost := false;
end;

procedure answer_way(w: way_t);
begin
  deliver_completion(ways[w].request);
  free_way(w);
end;

procedure fill_way(tag: tag_t; r: request_id);
var w: way_t;
begin
  w := first_free_way();
  ways[w].valid := true;
  ways[w].sent := false;
  ways[w].lost := false;
  ways[w].tag := tag;
  ways[w].request := r;
  assert unsent_count < REQUEST_LINES "unsent queue overflow";
  unsent_queue[unsent_count] := w;
  unsent_count := unsent_count + 1;
  fill_count := next(fill_count);
end;

procedure pop_fill_queue();
begin
  for i: 0..FILL_DEPTH-1 do
    if i + 1 < fill_queue_count then
      fill_queue[i] := fill_queue[i+1];
    end;
  end;
  fill_queue_count := fill_queue_count - 1;
  undefine fill_queue[fill_queue_count];
end;

procedure pop_unsent();
begin
  for i: 0..REQUEST_LINES-1 do
    if i + 1 < unsent_count then
      unsent_queue[i] := unsent_queue[i+1];
    end;
  end;
  unsent_count := unsent_count - 1;
  undefine unsent_queue[unsent_count];
end;

procedure pop_tap();
begin
  for i: 0..TAP_DEPTH-1 do
    if i + 1 < tap_count then
      tap_fifo[i] := tap_fifo[i+1];
    end;
  end;
  tap_count := tap_count - 1;
  undefine tap_fifo[tap_count];
end;

-- the timer marks only entries already sent, because the egress can still send after the link returns
procedure start_containment(cause: cause_t);
var link_cause: boolean;
begin
  link_cause := cause != FRAMING_CAUSE;
  if cause = RESET_CAUSE | (cause = TIMER_CAUSE & !LOST_MARK) then
    cause_reset := true;
  end;
  if cause = TIMER_CAUSE then
    for w: way_t do
      if ways[w].valid & ways[w].sent then
        ways[w].lost := true;
      end;
    end;
  end;
  if !contained then
    contained := true;
    clear_phase := C_STOP;
    stop_req := true;
  elsif CLEAR_RESTARTS & link_cause & clear_phase = C_DONE then
    clear_phase := C_STOP;
    stop_req := true;
  elsif link_cause & (clear_phase = C_ALIGN | clear_phase = C_LOWER) then
    clear_again := true;
  end;
end;

-- core issues a posted-ring TLP
rule "core posted"
  posted_issued < POSTED_TOTAL &
  (contained | distance(posted_write, posted_read_seen) < POSTED_LINES)
==>
var p: posted_id;
begin
  p := posted_issued;
  posted_issued := posted_issued + 1;
  if contained then
    posted_state[p] := P_DROPPED;
  else
    posted_state[p] := P_RING;
    posted_ring[posted_write_addr] := p;
    posted_write_addr := (posted_write_addr + 1) % POSTED_LINES;
    posted_write := next(posted_write);
    posted_accepted := next(posted_accepted);
  end;
end;

-- core issues a request with a tag it has no request outstanding on
ruleset t: tag_t do
  rule "core request"
    request_issued < REQUEST_TOTAL &
    !(exists r: request_id do request_state[r] = R_OUT & request_tag[r] = t end) &
    (contained |
     (distance(request_write, request_read_seen) < REQUEST_LINES & fill_queue_count < FILL_DEPTH))
  ==>
  var r: request_id;
  begin
    r := request_issued;
    request_issued := request_issued + 1;
    request_tag[r] := t;
    request_state[r] := R_OUT;
    request_posted_before[r] := posted_issued;
    if contained then
      deliver_completion(r);
    else
      request_ring[request_write_addr].request := r;
      request_ring[request_write_addr].stamp := posted_accepted;
      request_write_addr := (request_write_addr + 1) % REQUEST_LINES;
      request_write := next(request_write);
      request_in_ring[r] := true;

      if fill_queue_count = 0 & way_free() then
        fill_way(t, r);
      else
        fill_queue[fill_queue_count].tag := t;
        fill_queue[fill_queue_count].request := r;
        fill_queue_count := fill_queue_count + 1;
      end;
    end;
  end;
end;

-- framing error in the core stream
rule "framing error"
  events_left > 0 & framing_errors_left > 0 & !contained
==>
begin
  events_left := events_left - 1;
  framing_errors_left := framing_errors_left - 1;
  start_containment(FRAMING_CAUSE);
end;

-- count crossings
rule "sync posted write into lclk"
  lclk_running() & posted_write_seen != posted_write
==>
begin
  posted_write_seen := next(posted_write_seen);
end;

rule "sync request write into lclk"
  lclk_running() & request_write_seen != request_write
==>
begin
  request_write_seen := next(request_write_seen);
end;

rule "sync fill count into lclk"
  lclk_running() & fill_count_seen != fill_count
==>
begin
  fill_count_seen := fill_count;
end;

-- a count that jumps in the align step is not followed
rule "sync posted read into cclk"
  clear_phase != C_ALIGN & posted_read_seen != posted_read
==>
begin
  posted_read_seen := next(posted_read_seen);
end;

-- each step of the request read count marks one entry sent
rule "sync request read into cclk"
  clear_phase != C_ALIGN & request_read_seen != request_read
==>
begin
  request_read_seen := next(request_read_seen);
  assert unsent_count > 0 "request sent with no unsent entry";
  ways[unsent_queue[0]].sent := true;
  if ways[unsent_queue[0]].valid then
    request_marked[ways[unsent_queue[0]].request] := true;
  end;
  pop_unsent();
end;

-- egress sends the posted-ring head
rule "egress posted"
  lclk_running() & egress_phase = E_RUN & link_up &
  posted_read != posted_write_seen &
  (posted_class[posted_ring[posted_read_addr]] = POSTED -> posted_avail) &
  (posted_class[posted_ring[posted_read_addr]] = COMPLETION -> completion_avail)
==>
var p: posted_id;
begin
  p := posted_ring[posted_read_addr];
  assert posted_state[p] = P_RING "posted TLP sent twice";
  for q: posted_id do
    if q < p then
      assert posted_state[q] != P_RING "posted TLP passed an older one";
    end;
  end;
  posted_state[p] := P_SENT;
  undefine posted_ring[posted_read_addr];
  posted_read_addr := (posted_read_addr + 1) % POSTED_LINES;
  posted_read := next(posted_read);
  posted_sent := next(posted_sent);
end;

-- egress sends the request-ring head
rule "egress request"
  lclk_running() & egress_phase = E_RUN & link_up & request_avail &
  request_read != request_write_seen &
  distance(fill_count_seen, request_read) >= 1 &
  distance(fill_count_seen, request_read) <= REQUEST_LINES &
  (!STAMP_RULE | stamp_reached(posted_sent, request_ring[request_read_addr].stamp))
==>
var r: request_id;
begin
  r := request_ring[request_read_addr].request;
  assert request_in_ring[r] "request line sent twice";
  assert request_state[r] = R_OUT "request sent after it was answered";
  for q: posted_id do
    if q < request_posted_before[r] then
      assert posted_state[q] != P_RING "request passed an older posted TLP";
    end;
  end;
  request_in_ring[r] := false;
  device[r] := D_HELD;
  undefine request_ring[request_read_addr];
  request_read_addr := (request_read_addr + 1) % REQUEST_LINES;
  request_read := next(request_read);
end;

-- credits
rule "credit posted drop"
  credit_drops_left > 0 & posted_avail
==>
begin
  credit_drops_left := credit_drops_left - 1;
  posted_avail := false;
end;

rule "credit request drop"
  credit_drops_left > 0 & request_avail
==>
begin
  credit_drops_left := credit_drops_left - 1;
  request_avail := false;
end;

rule "credit completion drop"
  credit_drops_left > 0 & completion_avail
==>
begin
  credit_drops_left := credit_drops_left - 1;
  completion_avail := false;
end;

rule "credit return"
  !posted_avail | !request_avail | !completion_avail
==>
begin
  posted_avail := true;
  request_avail := true;
  completion_avail := true;
end;

-- link state and rate switch
rule "link down"
  events_left > 0 & link_downs_left > 0 & link_up
==>
begin
  events_left := events_left - 1;
  link_downs_left := link_downs_left - 1;
  link_up := false;
  timer_fired := false;
end;

rule "rate switch start"
  rate_switches_left > 0 & !link_up & !switching
==>
begin
  rate_switches_left := rate_switches_left - 1;
  switching := true;
end;

rule "rate switch end"
  switching
==>
begin
  switching := false;
end;

rule "link up"
  !link_up & !switching
==>
begin
  link_up := true;
end;

-- the containment time is far longer than the tap drains
rule "containment timer"
  !link_up & !timer_fired & tap_count = 0
==>
begin
  timer_fired := true;
  for r: request_id do
    if device[r] = D_HELD | device[r] = D_PART then
      device[r] := D_LOST;
    end;
  end;
  start_containment(TIMER_CAUSE);
end;

rule "link reset"
  events_left > 0 & link_resets_left > 0 & lclk_running()
==>
begin
  events_left := events_left - 1;
  link_resets_left := link_resets_left - 1;
  link_up := false;
  timer_fired := true;
  egress_phase := E_RESET_HELD;
  for r: request_id do
    if device[r] = D_HELD | device[r] = D_PART then
      device[r] := D_LOST;
    end;
  end;
  link_reset_pending := true;
end;

rule "link reset reaches cclk"
  link_reset_pending
==>
begin
  link_reset_pending := false;
  start_containment(RESET_CAUSE);
end;

-- device completions, seen by the core and on the tap together
-- a completion that beats the sent step into cclk is ignored by the retire, so the partner waits for it
ruleset r: request_id do
  rule "device completes"
    (device[r] = D_HELD | device[r] = D_PART) & link_up & lclk_running() & tap_count < TAP_DEPTH &
    (!ANSWER_AFTER_SENT_STEP | request_marked[r])
  ==>
  begin
    device[r] := D_ANSWERED;
    deliver_completion(r);
    tap_fifo[tap_count].tag := request_tag[r];
    tap_fifo[tap_count].last := true;
    tap_fifo[tap_count].request := r;
    tap_count := tap_count + 1;
  end;

  rule "device splits"
    splits_left > 0 & device[r] = D_HELD & link_up & lclk_running() & tap_count < TAP_DEPTH &
    (!ANSWER_AFTER_SENT_STEP | request_marked[r])
  ==>
  begin
    splits_left := splits_left - 1;
    device[r] := D_PART;
    tap_fifo[tap_count].tag := request_tag[r];
    tap_fifo[tap_count].last := false;
    tap_fifo[tap_count].request := r;
    tap_count := tap_count + 1;
  end;

  rule "device loses request"
    losses_left > 0 & (device[r] = D_HELD | device[r] = D_PART)
  ==>
  begin
    losses_left := losses_left - 1;
    device[r] := D_LOST;
  end;
end;

-- tracker retire from the tap
rule "tracker retire"
  tap_count > 0
==>
var hit: boolean;
var oldest: way_t;
begin
  hit := false;
  for w: way_t do
    if ways[w].valid & ways[w].sent & ways[w].tag = tap_fifo[0].tag then
      if !hit then
        oldest := w;
        hit := true;
      elsif ways[w].request < ways[oldest].request then
        oldest := w;
      end;
    end;
  end;
  if hit & tap_fifo[0].last then
    assert ways[oldest].request = tap_fifo[0].request "retire freed another request's entry";
    free_way(oldest);
  end;
  pop_tap();
end;

rule "tracker fill from queue"
  fill_queue_count > 0 & way_free()
==>
begin
  fill_way(fill_queue[0].tag, fill_queue[0].request);
  pop_fill_queue();
end;

-- the completion timeout is far longer than any answer that will come
ruleset w: way_t do
  rule "tracker timeout"
    ways[w].valid & ways[w].sent &
    device[ways[w].request] != D_HELD & device[ways[w].request] != D_PART &
    !tap_holds(ways[w].request)
  ==>
  begin
    answer_way(w);
  end;
end;

-- ring clear, cclk side
-- stop_ack is the egress's stopped flag, which a link reset also raises
rule "clear sees stop ack"
  clear_phase = C_STOP & egress_phase != E_RUN
==>
begin
  clear_phase := C_FLUSH;
end;

rule "clear flush"
  clear_phase = C_FLUSH & request_read_seen = request_read &
  (!FLUSH_WAITS_FOR_TAP | tap_count = 0 | !(cause_reset | exists w: way_t do ways[w].lost end))
==>
begin
  while unsent_count > 0 do
    assert ways[unsent_queue[0]].valid "unsent queue names a free entry";
    answer_way(unsent_queue[0]);
    pop_unsent();
  end;
  while fill_queue_count > 0 do
    deliver_completion(fill_queue[0].request);
    pop_fill_queue();
  end;
  for w: way_t do
    if ways[w].valid then
      assert ways[w].sent "held entry left after the unsent queue was flushed";
      if cause_reset | ways[w].lost then
        answer_way(w);
      end;
    end;
  end;
  clear_phase := C_ALIGN;
  align_req := true;
end;

rule "clear sees align ack"
  clear_phase = C_ALIGN & egress_phase = E_ALIGN_ACK
==>
begin
  posted_write_addr := 0;
  request_write_addr := 0;
  posted_accepted := 0;
  fill_count := request_write;
  posted_read_seen := posted_write;
  request_read_seen := request_write;
  stop_req := false;
  align_req := false;
  clear_phase := C_LOWER;
end;

-- an egress held by a link reset keeps stop_ack high until the next clear, which need not wait for it
rule "clear sees acks fall"
  clear_phase = C_LOWER & egress_phase != E_ALIGN_ACK & (egress_phase = E_RUN | (RESTART_SKIPS_ACK & clear_again))
==>
begin
  if clear_again then
    clear_again := false;
    clear_phase := C_STOP;
    stop_req := true;
  else
    clear_phase := C_DONE;
  end;
end;

rule "release"
  contained & clear_phase = C_DONE & link_up & !link_reset_pending
==>
begin
  contained := false;
  cause_reset := false;
  clear_phase := C_IDLE;
end;

-- ring clear, lclk side
rule "egress stops"
  lclk_running() & stop_req & (egress_phase = E_RUN | egress_phase = E_RESET_HELD)
==>
begin
  egress_phase := E_STOP_ACK;
end;

-- the write counts stopped before stop_req rose, so they have crossed by now
rule "egress aligns"
  lclk_running() & align_req & egress_phase = E_STOP_ACK &
  posted_write_seen = posted_write & request_write_seen = request_write
==>
begin
  while posted_read != posted_write_seen do
    assert posted_state[posted_ring[posted_read_addr]] = P_RING "stale posted line in the ring";
    posted_state[posted_ring[posted_read_addr]] := P_DROPPED;
    undefine posted_ring[posted_read_addr];
    posted_read_addr := (posted_read_addr + 1) % POSTED_LINES;
    posted_read := next(posted_read);
  end;
  while request_read != request_write_seen do
    assert request_state[request_ring[request_read_addr].request] = R_DONE "held request dropped without an answer";
    request_in_ring[request_ring[request_read_addr].request] := false;
    undefine request_ring[request_read_addr];
    request_read_addr := (request_read_addr + 1) % REQUEST_LINES;
    request_read := next(request_read);
  end;
  posted_read_addr := 0;
  request_read_addr := 0;
  posted_sent := 0;
  egress_phase := E_ALIGN_ACK;
end;

rule "egress resumes"
  lclk_running() & !stop_req & !align_req & (egress_phase = E_STOP_ACK | egress_phase = E_ALIGN_ACK)
==>
begin
  egress_phase := E_RUN;
end;

-- quiescent with every TLP accounted for
rule "idle"
  !contained & !link_reset_pending & link_up & egress_phase = E_RUN &
  posted_read = posted_write & request_read = request_write &
  (forall p: posted_id do posted_state[p] != P_RING end) &
  (forall r: request_id do request_state[r] != R_OUT end) &
  (forall w: way_t do !ways[w].valid end) &
  fill_queue_count = 0 & unsent_count = 0 & tap_count = 0
==>
begin
end;

startstate
begin
  posted_issued := 0;
  request_issued := 0;
  for p: posted_id do
    posted_state[p] := P_NEW;
    if p = POSTED_TOTAL - 1 then
      posted_class[p] := COMPLETION;
    else
      posted_class[p] := POSTED;
    end;
  end;
  undefine posted_ring;
  for r: request_id do
    request_state[r] := R_NEW;
    undefine request_tag[r];
    request_completions[r] := 0;
    undefine request_posted_before[r];
    request_in_ring[r] := false;
    request_marked[r] := false;
    device[r] := D_NONE;
  end;
  for a: request_addr do
    undefine request_ring[a];
  end;
  posted_write := 0;
  posted_read := 0;
  posted_write_addr := 0;
  posted_read_addr := 0;
  request_write := 0;
  request_read := 0;
  request_write_addr := 0;
  request_read_addr := 0;
  posted_accepted := 0;
  posted_write_seen := 0;
  request_write_seen := 0;
  posted_read_seen := 0;
  request_read_seen := 0;
  fill_count := 0;
  fill_count_seen := 0;

  egress_phase := E_RUN;
  posted_sent := 0;
  posted_avail := true;
  request_avail := true;
  completion_avail := true;

  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].sent := false;
    ways[w].lost := false;
  end;
  undefine fill_queue;
  fill_queue_count := 0;
  undefine unsent_queue;
  unsent_count := 0;
  undefine tap_fifo;
  tap_count := 0;

  contained := false;
  cause_reset := false;
  clear_again := false;
  clear_phase := C_IDLE;
  stop_req := false;
  align_req := false;
  link_reset_pending := false;

  link_up := true;
  switching := false;
  timer_fired := false;

  credit_drops_left := CREDIT_DROPS;
  link_downs_left := LINK_DOWNS;
  rate_switches_left := RATE_SWITCHES;
  framing_errors_left := FRAMING_ERRORS;
  link_resets_left := LINK_RESETS;
  splits_left := SPLITS;
  losses_left := LOSSES;
  events_left := EVENTS;
end;

invariant "exactly one completion or none yet"
  forall r: request_id do
    request_completions[r] <= 1 &
    (request_state[r] = R_DONE -> request_completions[r] = 1)
  end;

invariant "ring occupancy within its lines"
  distance(posted_write, posted_read) <= POSTED_LINES &
  distance(request_write, request_read) <= REQUEST_LINES;

invariant "answered request tracked only until its retire"
  forall w: way_t do
    ways[w].valid & request_state[ways[w].request] = R_DONE -> tap_holds(ways[w].request)
  end;
