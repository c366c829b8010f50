const
  TRACKS: 2;
  INDICES: 2;
  TAGS: 4;                        -- tag = track * INDICES + index
  SLOTS: 2;
  ENTRIES: 2;
  REQUEST_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  HIT_DEPTH: 2;
  SEQUENCES: 4;
  DECODER_MESSAGES: 3;
  LOOKUPS: 3;
  APB_SLOTS: 1;
  WINDOW_WRITES: 1;

type
  track_t: 0..TRACKS-1;
  index_t: 0..INDICES-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  sequence_t: 0..SEQUENCES-1;
  pin_t: 0..HIT_DEPTH;

  slot_state_t: enum { FREE, FILLING, VALID, STALE };
  status_t: enum { DECODED, FAILED, CRC_ERROR };
  answer_t: enum { HIT, MISS, PENDING, ANSWER_FAILED };
  message_kind_t: enum { DATA, RETRY };
  finish_kind_t: enum { END_GOOD, END_BAD, NOTICE_FAILED };
  outcome_t: enum { NONE, GOOD, BAD };

  -- one decoder action per cycle
  decoder_t: enum { IDLE, START_0, START_1, RETRY_0, RETRY_1, FAILED_0, FAILED_1, LAST_GOOD, LAST_BAD };

  directory_r: record
    valid: boolean;
    track: track_t;
    status: status_t;
    slot_valid: boolean;
    slot: slot_t;
  end;

  slot_r: record
    state: slot_state_t;
    owner: tag_t;
    pins: pin_t;
    latest: boolean;              -- latest completed copy of its owner in this window
  end;

  entry_r: record
    valid: boolean;
    tag: tag_t;
    receiving: boolean;           -- false while the entry waits for a retry
  end;

  start_r: record                 -- first beat accepted in cycle a, commit at the end of a+2
    active: boolean;
    tag: tag_t;
    kind: message_kind_t;
    stage: 1..2;                  -- cycle a + stage
  end;

  open_r: record                  -- committed data sector before its last beat
    active: boolean;
    tag: tag_t;
    slot: slot_t;
    entry: entry_t;
  end;

  finish_r: record                -- last beat in cycle L, directory write presented in L+3
    active: boolean;
    tag: tag_t;
    kind: finish_kind_t;
    slot: slot_t;
    entry: entry_t;
    has_entry: boolean;
    stage: 1..3;                  -- cycle L + stage
  end;

  request_r: record
    tag: tag_t;
    sequence: sequence_t;
  end;

  decision_r: record              -- registers filled in lookup cycle 1
    valid: boolean;
    tag: tag_t;
    sequence: sequence_t;
    entry: directory_r;
    pending: boolean;
    owner_match: array [slot_t] of boolean;
    flag: boolean;
    in_flight: boolean;           -- observer: sector committed and not yet written
    owed: boolean;                -- observer: a pending answer is allowed
    failed: boolean;              -- observer: a failed answer is allowed
    latest: boolean;              -- observer: the entry's slot holds the latest copy
  end;

  response_r: record
    sequence: sequence_t;
    answer: answer_t;
  end;

  hit_r: record
    slot: slot_t;
    tag: tag_t;
  end;

var
  -- DESIGN STATE
  window: track_t;
  move_pending: boolean;
  directory: array [index_t] of directory_r;
  window_flag: array [index_t] of boolean;
  inflight: array [entry_t] of entry_r;
  slots: array [slot_t] of slot_r;
  start: start_r;
  open: open_r;
  finish: finish_r;
  requests: array [0..REQUEST_DEPTH-1] of request_r;
  request_count: 0..REQUEST_DEPTH;
  decision: decision_r;
  responses: array [0..RESPONSE_DEPTH-1] of response_r;
  response_count: 0..RESPONSE_DEPTH;
  hits: array [0..HIT_DEPTH-1] of hit_r;
  hit_count: 0..HIT_DEPTH;
  request_ready: boolean;

  -- ENVIRONMENT
  decoder_budget: 0..DECODER_MESSAGES;
  lookup_budget: 0..LOOKUPS;
  apb_budget: 0..APB_SLOTS;
  window_budget: 0..WINDOW_WRITES;
  owed: array [tag_t] of boolean;           -- retry notice sent, sector still owed
  finished: boolean;

  -- OBSERVER STATE
  next_sequence: sequence_t;
  expected_sequence: sequence_t;
  outcome: array [tag_t] of outcome_t;

-- HELPERS

function track_of(tag: tag_t): track_t;
begin
  return tag / INDICES;
end;

function index_of(tag: tag_t): index_t;
begin
  return tag % INDICES;
end;

function window_tag(index: index_t): tag_t;
begin
  return window * INDICES + index;
end;

function owed_count(): 0..TAGS;
var count: 0..TAGS;
begin
  count := 0;
  for tag: tag_t do
    if owed[tag] then count := count + 1; endif;
  endfor;
  return count;
end;

function entry_match(tag: tag_t): boolean;
begin
  return exists e: entry_t do inflight[e].valid & inflight[e].tag = tag endexists;
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do !inflight[e].valid endexists;
end;

function committed(tag: tag_t): boolean;
begin
  return (open.active & open.tag = tag)
       | (finish.active & finish.tag = tag & finish.kind != NOTICE_FAILED);
end;

-- Victim order is lowest FREE slot, then lowest VALID slot without a pin. Fill
-- age is left out.
function evictable(s: slot_t): boolean;
begin
  return slots[s].state = FREE | (slots[s].state = VALID & slots[s].pins = 0);
end;

procedure free_slot(s: slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].owner;
  slots[s].pins := 0;
  slots[s].latest := false;
end;

function message_tag(action: decoder_t): tag_t;
begin
  if action = START_0 | action = RETRY_0 | action = FAILED_0 then return window_tag(0); endif;
  return window_tag(1);
end;

function decoder_legal(action: decoder_t): boolean;
var tag: tag_t;
begin
  if action = IDLE then return true; endif;
  if action = LAST_GOOD | action = LAST_BAD then
    return open.active & !finish.active;
  endif;
  if open.active | start.active | move_pending then return false; endif;
  tag := message_tag(action);
  if decoder_budget = 0 & !owed[tag] then return false; endif;
  if action = RETRY_0 | action = RETRY_1 then
    return !owed[tag] & owed_count() < ENTRIES - 1;
  endif;
  if action = FAILED_0 | action = FAILED_1 then
    return !finish.active;
  endif;
  return true;
end;

-- CLOCK EDGE

ruleset action: decoder_t do
ruleset request: 0..INDICES do          -- INDICES means no request
ruleset response_ready: boolean do
ruleset apb_slot: boolean do
ruleset egress_done: boolean do
ruleset window_write: boolean do
  rule "clock"
    !finished
    & decoder_legal(action)
    & (request = INDICES | (request_ready & lookup_budget > 0))
    & (!response_ready | response_count > 0)
    & (!apb_slot | apb_budget > 0)
    & (!egress_done | hit_count > 0)
    & (!window_write | (window_budget > 0 & !move_pending))
  ==>
  var port_to_apb: boolean;
      port_to_finish: boolean;
      port_to_lookup: boolean;
      captured: decision_r;
      answer: answer_t;
      s: slot_t;
      chosen: entry_t;
      found: boolean;
      can_commit: boolean;
      allocated: boolean;
      victim: slot_t;
      victim_found: boolean;
      tag: tag_t;
      stage2_count: 0..1;
      hit_pipeline: 0..REQUEST_DEPTH + 1;
  begin
    -- Directory port
    port_to_apb := apb_slot;
    port_to_finish := !apb_slot & finish.active & finish.stage = 3;
    port_to_lookup := !apb_slot & !port_to_finish & request_count > 0;
    if apb_slot then apb_budget := apb_budget - 1; endif;
    assert !(port_to_lookup & (port_to_apb | port_to_finish)) "directory port granted twice";

    -- Lookup cycle 1 registers, taken from the state before this edge
    undefine captured;
    captured.valid := false;
    if port_to_lookup then
      tag := requests[0].tag;
      captured.valid := true;
      captured.tag := tag;
      captured.sequence := requests[0].sequence;
      captured.entry := directory[index_of(tag)];
      captured.pending := entry_match(tag);
      for other: slot_t do
        captured.owner_match[other] := !isundefined(slots[other].owner) & slots[other].owner = tag;
      endfor;
      captured.flag := window_flag[index_of(tag)];
      captured.in_flight := committed(tag) | (owed[tag] & !(start.active & start.tag = tag));
      captured.owed := committed(tag) | owed[tag] | (start.active & start.tag = tag)
                     | (finish.active & finish.tag = tag);
      captured.failed := outcome[tag] = BAD;
      captured.latest := false;
      if captured.entry.valid then
        if captured.entry.slot_valid then
          captured.latest := slots[captured.entry.slot].latest;
        endif;
      endif;
    endif;

    -- Lookup cycle 2 decision
    if decision.valid then
      tag := decision.tag;
      answer := MISS;
      if decision.pending then
        answer := PENDING;
      elsif !decision.flag | !decision.entry.valid then
        answer := MISS;
      elsif decision.entry.track != track_of(tag) then
        answer := MISS;
      elsif decision.entry.status = FAILED | decision.entry.status = CRC_ERROR then
        answer := ANSWER_FAILED;
      elsif decision.entry.slot_valid then
        s := decision.entry.slot;
        -- A FILLING slot answers miss. Its owner may have changed at the last
        -- edge, and the in-flight table already answers pending from the same edge.
        if decision.owner_match[s] & slots[s].state = VALID then
          answer := HIT;
        endif;
      endif;

      if decision.in_flight then
        assert answer = PENDING "sector in flight not answered pending";
      endif;
      if answer = HIT then
        assert slots[s].owner = tag "hit on a slot of another sector";
        assert decision.latest "hit returns an older copy";
        assert hit_count < HIT_DEPTH "hit queue full at the decision";
        slots[s].pins := slots[s].pins + 1;
        hits[hit_count].slot := s;
        hits[hit_count].tag := tag;
        hit_count := hit_count + 1;
      elsif answer = PENDING then
        assert decision.owed "pending answer for a sector that is not in flight";
      elsif answer = ANSWER_FAILED then
        assert decision.failed "failed answer without a failure";
      endif;
      assert response_count < RESPONSE_DEPTH "response buffer full at the decision";
      responses[response_count].sequence := decision.sequence;
      responses[response_count].answer := answer;
      response_count := response_count + 1;
      undefine decision;
      decision.valid := false;
    endif;

    -- Sector start commit, after this edge's pins so that a pin wins over the victim
    allocated := false;
    if start.active & start.stage = 2 then
      -- A sector takes over only a retry entry of its own tag, and never the
      -- entry that the end pipe will release, because that release may land
      -- after the takeover. The entry released at this edge counts as free.
      found := false;
      for e: entry_t do
        if inflight[e].valid & inflight[e].tag = start.tag & !inflight[e].receiving
           & !(finish.active & finish.has_entry & finish.entry = e) & !found then
          chosen := e;
          found := true;
        endif;
      endfor;
      for e: entry_t do
        if !inflight[e].valid & !found then chosen := e; found := true; endif;
      endfor;
      if port_to_finish & finish.has_entry & !found then
        chosen := finish.entry;
        found := true;
      endif;
      can_commit := found;
      if start.kind = DATA then
        victim_found := false;
        for other: slot_t do
          if slots[other].state = FREE & !victim_found then victim := other; victim_found := true; endif;
        endfor;
        for other: slot_t do
          if evictable(other) & !victim_found then victim := other; victim_found := true; endif;
        endfor;
        can_commit := can_commit & victim_found;
      endif;
      if can_commit then
        inflight[chosen].valid := true;
        inflight[chosen].tag := start.tag;
        inflight[chosen].receiving := start.kind = DATA;
        allocated := true;
        if start.kind = DATA then
          slots[victim].state := FILLING;
          slots[victim].owner := start.tag;
          slots[victim].pins := 0;
          slots[victim].latest := false;
          open.active := true;
          open.tag := start.tag;
          open.slot := victim;
          open.entry := chosen;
        endif;
        undefine start;
        start.active := false;
      endif;
    endif;

    -- Directory write and completion
    if port_to_finish then
      tag := finish.tag;
      alias entry: directory[index_of(tag)] do
        entry.valid := true;
        entry.track := track_of(tag);
        entry.slot_valid := false;
        undefine entry.slot;
        if finish.kind = END_GOOD then
          entry.status := DECODED;
          entry.slot_valid := true;
          entry.slot := finish.slot;
        elsif finish.kind = END_BAD then
          entry.status := CRC_ERROR;
        else
          entry.status := FAILED;
        endif;
      endalias;
      window_flag[index_of(tag)] := true;

      -- An entry released and allocated at the same edge stays allocated.
      if finish.has_entry & !(allocated & chosen = finish.entry) then
        undefine inflight[finish.entry];
        inflight[finish.entry].valid := false;
      endif;

      for other: slot_t do
        if !isundefined(slots[other].owner) then
          if slots[other].owner = tag then slots[other].latest := false; endif;
        endif;
      endfor;
      if finish.kind = END_GOOD then
        for other: slot_t do
          if other != finish.slot & slots[other].state = VALID & slots[other].owner = tag then
            if slots[other].pins = 0 then free_slot(other); else slots[other].state := STALE; endif;
          endif;
        endfor;
        slots[finish.slot].state := VALID;
        slots[finish.slot].latest := true;
        outcome[tag] := GOOD;
      elsif finish.kind = END_BAD then
        free_slot(finish.slot);
        outcome[tag] := BAD;
      else
        outcome[tag] := BAD;
      endif;
      undefine finish;
      finish.active := false;
    elsif finish.active & finish.stage < 3 then
      finish.stage := finish.stage + 1;
    endif;

    -- Lookup cycle 1 moves on
    if port_to_lookup then
      decision := captured;
      for position: 0..REQUEST_DEPTH-1 do
        if position < REQUEST_DEPTH - 1 then requests[position] := requests[position + 1]; endif;
      endfor;
      undefine requests[REQUEST_DEPTH-1];
      request_count := request_count - 1;
    endif;

    -- Response port
    if response_ready then
      assert responses[0].sequence = expected_sequence "response out of request order";
      expected_sequence := (expected_sequence + 1) % SEQUENCES;
      for position: 0..RESPONSE_DEPTH-1 do
        if position < RESPONSE_DEPTH - 1 then responses[position] := responses[position + 1]; endif;
      endfor;
      undefine responses[RESPONSE_DEPTH-1];
      response_count := response_count - 1;
    endif;

    -- Hit egress, unpin at the last word
    if egress_done then
      s := hits[0].slot;
      assert (slots[s].state = VALID | slots[s].state = STALE) & slots[s].pins > 0
        "unpin of a slot that holds no pin";
      slots[s].pins := slots[s].pins - 1;
      if slots[s].state = STALE & slots[s].pins = 0 then free_slot(s); endif;
      for position: 0..HIT_DEPTH-1 do
        if position < HIT_DEPTH - 1 then hits[position] := hits[position + 1]; endif;
      endfor;
      undefine hits[HIT_DEPTH-1];
      hit_count := hit_count - 1;
    endif;

    -- Lookup cycle 0
    if request != INDICES then
      assert request_count < REQUEST_DEPTH "lookup request dropped";
      lookup_budget := lookup_budget - 1;
      requests[request_count].tag := window_tag(request);
      requests[request_count].sequence := next_sequence;
      request_count := request_count + 1;
      next_sequence := (next_sequence + 1) % SEQUENCES;
    endif;

    -- Window move at a sector boundary. It also waits for the last update to be
    -- written, because clearing the entry of a sector still in its end pipe loses
    -- its pending answer and frees the entry twice.
    if move_pending & !open.active & !start.active & !finish.active then
      move_pending := false;
      window := (window + 1) % TRACKS;
      for index: index_t do
        window_flag[index] := false;
      endfor;
      for e: entry_t do
        if inflight[e].valid then
          if track_of(inflight[e].tag) != window then
            undefine inflight[e];
            inflight[e].valid := false;
          endif;
        endif;
      endfor;
      for other: slot_t do
        slots[other].latest := false;
      endfor;
      for t: tag_t do
        outcome[t] := NONE;
        if track_of(t) != window then owed[t] := false; endif;
      endfor;
    elsif window_write then
      window_budget := window_budget - 1;
      move_pending := true;
    endif;

    -- Decoder
    if start.active & start.stage < 2 then
      start.stage := start.stage + 1;
    endif;
    if action = LAST_GOOD | action = LAST_BAD then
      finish.active := true;
      finish.tag := open.tag;
      if action = LAST_GOOD then finish.kind := END_GOOD; else finish.kind := END_BAD; endif;
      finish.slot := open.slot;
      finish.entry := open.entry;
      finish.has_entry := true;
      finish.stage := 1;
      undefine open;
      open.active := false;
    elsif action != IDLE then
      tag := message_tag(action);
      if !owed[tag] then decoder_budget := decoder_budget - 1; endif;
      if action = FAILED_0 | action = FAILED_1 then
        owed[tag] := false;
        finish.active := true;
        finish.tag := tag;
        finish.kind := NOTICE_FAILED;
        undefine finish.slot;
        finish.has_entry := false;
        for e: entry_t do
          if inflight[e].valid & inflight[e].tag = tag then
            finish.entry := e;
            finish.has_entry := true;
          endif;
        endfor;
        finish.stage := 1;
      else
        owed[tag] := action = RETRY_0 | action = RETRY_1;
        start.active := true;
        start.tag := tag;
        if owed[tag] then start.kind := RETRY; else start.kind := DATA; endif;
        start.stage := 1;
      endif;
    endif;

    -- Registered lookup ready
    if decision.valid then stage2_count := 1; else stage2_count := 0; endif;
    hit_pipeline := request_count + stage2_count;
    request_ready := request_count + stage2_count + response_count < RESPONSE_DEPTH
                   & hit_pipeline + hit_count < HIT_DEPTH;
  end;
endruleset;
endruleset;
endruleset;
endruleset;
endruleset;
endruleset;

-- With the budgets spent every run must reach this state. The rule toggles a
-- bit so that a state with only idle clock edges is reported as a deadlock.
rule "drained"
  !start.active & !open.active & !finish.active & request_count = 0 & !decision.valid
  & response_count = 0 & hit_count = 0 & !move_pending & owed_count() = 0
  & decoder_budget = 0 & lookup_budget = 0 & window_budget = 0
==>
begin
  for s: slot_t do
    assert slots[s].pins = 0 & slots[s].state != STALE & slots[s].state != FILLING
      "slot left busy at the end";
  endfor;
  assert next_sequence = expected_sequence "request left unanswered";
  assert !exists e: entry_t do inflight[e].valid endexists "in-flight entry left at the end";
  finished := !finished;
end;

-- START

startstate "reset"
begin
  window := 0;
  move_pending := false;
  for index: index_t do
    undefine directory[index];
    directory[index].valid := false;
    window_flag[index] := false;
  endfor;
  for e: entry_t do
    undefine inflight[e];
    inflight[e].valid := false;
  endfor;
  for s: slot_t do
    undefine slots[s];
    free_slot(s);
  endfor;
  undefine start;
  start.active := false;
  undefine open;
  open.active := false;
  undefine finish;
  finish.active := false;
  undefine requests;
  request_count := 0;
  undefine decision;
  decision.valid := false;
  undefine responses;
  response_count := 0;
  undefine hits;
  hit_count := 0;
  request_ready := true;
  decoder_budget := DECODER_MESSAGES;
  lookup_budget := LOOKUPS;
  apb_budget := APB_SLOTS;
  window_budget := WINDOW_WRITES;
  for tag: tag_t do
    owed[tag] := false;
    outcome[tag] := NONE;
  endfor;
  finished := false;
  next_sequence := 0;
  expected_sequence := 0;
end;

-- PROPERTIES

invariant "pinned slot keeps its owner"
  forall position: 0..HIT_DEPTH-1 do
    position < hit_count ->
      ((slots[hits[position].slot].state = VALID | slots[hits[position].slot].state = STALE)
       & slots[hits[position].slot].owner = hits[position].tag)
  endforall;

invariant "one pin per queued hit"
  forall s: slot_t do
    slots[s].pins = ((hit_count >= 1 & hits[0].slot = s) ? 1 : 0)
                  + ((hit_count >= 2 & hits[1].slot = s) ? 1 : 0)
  endforall;

invariant "one valid copy of a tag"
  forall s: slot_t do forall other: slot_t do
    (s != other & slots[s].state = VALID & slots[other].state = VALID) -> slots[s].owner != slots[other].owner
  endforall endforall;
