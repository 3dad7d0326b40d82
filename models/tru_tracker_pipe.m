const
  WAYS: 2;
  KEYS: 3;
  REQUEST_TOTAL: 4;
  FILL_DEPTH: 1;
  UNSENT_DEPTH: 2;
  TAP_DEPTH: 2;
  SPLITS: 1;
  UNEXPECTED: 1;

  -- fault switches, cleared only in the copies that model-faults builds
  EXCLUDE_WRITTEN_WAY: true;
  SENT_ONLY_COMPARE: true;
  SWEEP_RECHECKS_VALID: true;

type
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  request_id: 0..REQUEST_TOTAL-1;
  request_count_t: 0..REQUEST_TOTAL;
  fill_choice_t: 0..KEYS;
  answer_t: enum { OPEN, RETIRED, SWEPT };

  fill_entry_t: record
    key: key_t;
    request: request_id;
  end;

  tap_entry_t: record
    key: key_t;
    last: boolean;
    expected: boolean;
    request: request_id;
  end;

var
  -- flops and macro word per way of the one set
  valid: array [way_t] of boolean;
  sent: array [way_t] of boolean;
  expired: array [way_t] of boolean;
  newest: way_t;
  macro_key: array [way_t] of key_t;
  owner: array [way_t] of request_id;

  fill_queue: array [0..FILL_DEPTH-1] of fill_entry_t;
  fill_count: 0..FILL_DEPTH;
  unsent_queue: array [0..UNSENT_DEPTH-1] of way_t;
  unsent_count: 0..UNSENT_DEPTH;
  tap_fifo: array [0..TAP_DEPTH-1] of tap_entry_t;
  tap_count: 0..TAP_DEPTH;

  -- retire read in flight
  retire_busy: boolean;
  retire_entry: tap_entry_t;
  retire_word: array [way_t] of key_t;
  retire_excluded: array [way_t] of boolean;
  retire_live: array [way_t] of boolean;

  -- sweep read in flight
  sweep_busy: boolean;
  sweep_way: way_t;
  sweep_owner: request_id;

  -- requests as the core and the device see them
  issued: request_count_t;
  request_key: array [request_id] of key_t;
  core_done: array [request_id] of boolean;
  request_sent: array [request_id] of boolean;
  device_done: array [request_id] of boolean;
  answer: array [request_id] of answer_t;
  splits_left: 0..SPLITS;
  unexpected_left: 0..UNEXPECTED;
  finished: boolean;

procedure free_way_flops(w: way_t);
begin
  valid[w] := false;
  sent[w] := false;
  expired[w] := false;
  undefine owner[w];
end;

procedure push_unsent(w: way_t);
begin
  assert unsent_count < UNSENT_DEPTH "unsent queue overflow";
  unsent_queue[unsent_count] := w;
  unsent_count := unsent_count + 1;
end;

procedure pop_unsent();
begin
  for i: 0..UNSENT_DEPTH-1 do
    if i + 1 < unsent_count then
      unsent_queue[i] := unsent_queue[i+1];
    end;
  end;
  unsent_count := unsent_count - 1;
  undefine unsent_queue[unsent_count];
end;

procedure pop_fill();
begin
  for i: 0..FILL_DEPTH-1 do
    if i + 1 < fill_count then
      fill_queue[i] := fill_queue[i+1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill_queue[fill_count];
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

function expiring(r: request_id): boolean;
begin
  return (sweep_busy & sweep_owner = r) |
         (exists w: way_t do valid[w] & owner[w] = r & expired[w] end);
end;

function key_in_use(k: key_t): boolean;
begin
  return exists r: request_id do r < issued & request_key[r] = k & !core_done[r] end;
end;

-- an unexpected completion with a live key is indistinguishable from a real one
function key_blocked(k: key_t): boolean;
begin
  return key_in_use(k) |
         exists i: 0..TAP_DEPTH-1 do i >= 1 & i < tap_count & !tap_fifo[i].expected & tap_fifo[i].key = k end;
end;

-- one cclk edge, with a possible fill (choice 0 is none) and a possible step of the sent count
ruleset fill_choice: fill_choice_t; sent_step: boolean do
  rule "cclk edge"
    (fill_choice = 0 | (issued < REQUEST_TOTAL & fill_count < FILL_DEPTH & !key_blocked(fill_choice - 1))) &
    (!sent_step | unsent_count > 0)
  ==>
  var clear_retire: array [way_t] of boolean;
  var clear_sweep: array [way_t] of boolean;
  var restart: array [way_t] of boolean;
  var hit: boolean;
  var chosen: way_t;
  var write_way: way_t;
  var writing: boolean;
  var write_key: key_t;
  var write_owner: request_id;
  var free_found: boolean;
  var launch_retire: boolean;
  var launch_sweep: boolean;
  var sweep_target: way_t;
  var sent_way: way_t;
  begin
    for w: way_t do
      clear_retire[w] := false;
      clear_sweep[w] := false;
      restart[w] := false;
    end;

    -- retire compare and way select
    if retire_busy then
      hit := false;
      for w: way_t do
        if valid[w] & (sent[w] | !SENT_ONLY_COMPARE) & !(EXCLUDE_WRITTEN_WAY & retire_excluded[w]) &
           retire_word[w] = retire_entry.key then
          if !hit | w != newest then
            chosen := w;
          end;
          hit := true;
        end;
      end;
      if hit then
        if retire_entry.last then
          assert retire_live[chosen] "retire freed an entry filled at its launch edge";
          if retire_entry.expected then
            assert owner[chosen] = retire_entry.request "retire freed another request's entry";
          end;
          clear_retire[chosen] := true;
        else
          restart[chosen] := true;
        end;
      end;
    end;

    -- sweep answer
    if sweep_busy then
      if !SWEEP_RECHECKS_VALID then
        assert valid[sweep_way] & !clear_retire[sweep_way] "sweep answered a retired entry";
      end;
      if valid[sweep_way] & expired[sweep_way] & !clear_retire[sweep_way] & !restart[sweep_way] then
        assert owner[sweep_way] = sweep_owner "sweep answered a refilled entry";
        clear_sweep[sweep_way] := true;
      end;
    end;

    -- fill way from the valid flops
    writing := false;
    free_found := false;
    for w: way_t do
      if !valid[w] & !free_found then
        write_way := w;
        free_found := true;
      end;
    end;
    if fill_count > 0 & free_found then
      writing := true;
      write_key := fill_queue[0].key;
      write_owner := fill_queue[0].request;
    elsif fill_choice != 0 & free_found then
      writing := true;
      write_key := fill_choice - 1;
      write_owner := issued;
    end;

    -- read launch, retire first
    launch_retire := tap_count > 0;
    launch_sweep := false;
    if !launch_retire then
      for w: way_t do
        if valid[w] & expired[w] & !launch_sweep & !(sweep_busy & sweep_way = w) then
          launch_sweep := true;
          sweep_target := w;
        end;
      end;
    end;

    -- pipeline registers at the edge
    if launch_retire then
      retire_busy := true;
      retire_entry := tap_fifo[0];
      for w: way_t do
        retire_word[w] := macro_key[w];
        retire_excluded[w] := writing & write_way = w;
        retire_live[w] := valid[w];
      end;
      pop_tap();
    else
      retire_busy := false;
      undefine retire_entry;
      undefine retire_word;
      undefine retire_excluded;
      undefine retire_live;
    end;
    if launch_sweep then
      sweep_busy := true;
      sweep_way := sweep_target;
      sweep_owner := owner[sweep_target];
    else
      sweep_busy := false;
      undefine sweep_way;
      undefine sweep_owner;
    end;

    -- frees at the edge
    for w: way_t do
      if clear_retire[w] & clear_sweep[w] then
        error "entry retired and swept at one edge";
      end;
      if clear_retire[w] then
        assert answer[owner[w]] = OPEN "request answered twice";
        answer[owner[w]] := RETIRED;
        free_way_flops(w);
      elsif clear_sweep[w] then
        assert answer[owner[w]] = OPEN "request answered twice";
        answer[owner[w]] := SWEPT;
        core_done[owner[w]] := true;
        free_way_flops(w);
      elsif restart[w] then
        expired[w] := false;
      end;
    end;

    -- sent step pops the oldest unsent entry
    if sent_step then
      sent_way := unsent_queue[0];
      pop_unsent();
      sent[sent_way] := true;
      expired[sent_way] := false;
      if valid[sent_way] then
        request_sent[owner[sent_way]] := true;
      end;
    end;

    -- fill write at the edge
    if writing then
      valid[write_way] := true;
      sent[write_way] := false;
      expired[write_way] := false;
      macro_key[write_way] := write_key;
      owner[write_way] := write_owner;
      newest := write_way;
      push_unsent(write_way);
      if fill_count > 0 then
        pop_fill();
      end;
    end;
    if fill_choice != 0 then
      request_key[issued] := fill_choice - 1;
      if !(writing & write_owner = issued) then
        fill_queue[fill_count].key := fill_choice - 1;
        fill_queue[fill_count].request := issued;
        fill_count := fill_count + 1;
      end;
      issued := issued + 1;
    end;
  end;
end;

-- device completions arrive on the tap
ruleset r: request_id do
  rule "tap last"
    r < issued & request_sent[r] & !device_done[r] & answer[r] != SWEPT & !expiring(r) &
    tap_count < TAP_DEPTH
  ==>
  begin
    device_done[r] := true;
    core_done[r] := true;
    tap_fifo[tap_count].key := request_key[r];
    tap_fifo[tap_count].last := true;
    tap_fifo[tap_count].expected := true;
    tap_fifo[tap_count].request := r;
    tap_count := tap_count + 1;
  end;

  rule "tap split"
    r < issued & request_sent[r] & !device_done[r] & answer[r] != SWEPT & !expiring(r) &
    tap_count < TAP_DEPTH & splits_left > 0
  ==>
  begin
    splits_left := splits_left - 1;
    tap_fifo[tap_count].key := request_key[r];
    tap_fifo[tap_count].last := false;
    tap_fifo[tap_count].expected := true;
    tap_fifo[tap_count].request := r;
    tap_count := tap_count + 1;
  end;
end;

-- a completion that matches no request must be ignored
ruleset k: key_t do
  rule "tap unexpected"
    unexpected_left > 0 & tap_count < TAP_DEPTH & !key_in_use(k) &
    !(exists w: way_t do valid[w] & macro_key[w] = k end)
  ==>
  begin
    unexpected_left := unexpected_left - 1;
    tap_fifo[tap_count].key := k;
    tap_fifo[tap_count].last := true;
    tap_fifo[tap_count].expected := false;
    tap_count := tap_count + 1;
  end;
end;

-- a timestamp may run out while its completion waits in the tap fifo, but no completion starts after it
ruleset w: way_t do
  rule "timestamp expires"
    valid[w] & sent[w] & !expired[w]
  ==>
  begin
    expired[w] := true;
  end;
end;

rule "idle"
  issued = REQUEST_TOTAL & tap_count = 0 & fill_count = 0 & unsent_count = 0 &
  !retire_busy & !sweep_busy & (forall w: way_t do !valid[w] end)
==>
begin
  for q: request_id do
    assert answer[q] != OPEN "request never answered";
  end;
  finished := !finished;
end;

startstate
begin
  for w: way_t do
    valid[w] := false;
    sent[w] := false;
    expired[w] := false;
    macro_key[w] := 0;
  end;
  undefine owner;
  newest := 0;
  undefine fill_queue;
  fill_count := 0;
  undefine unsent_queue;
  unsent_count := 0;
  undefine tap_fifo;
  tap_count := 0;
  retire_busy := false;
  undefine retire_entry;
  undefine retire_word;
  undefine retire_excluded;
  undefine retire_live;
  sweep_busy := false;
  undefine sweep_way;
  undefine sweep_owner;
  issued := 0;
  undefine request_key;
  for q: request_id do
    core_done[q] := false;
    request_sent[q] := false;
    device_done[q] := false;
    answer[q] := OPEN;
  end;
  splits_left := SPLITS;
  unexpected_left := UNEXPECTED;
  finished := false;
end;

invariant "valid way has an owner"
  forall w: way_t do valid[w] -> !isundefined(owner[w]) end;

invariant "answered request holds no way"
  forall w: way_t do valid[w] -> answer[owner[w]] = OPEN end;
