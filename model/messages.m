const
  TRACKS: 2;
  INDICES: 2;
  TAGS: 4;                        -- tag = track * INDICES + index
  SLOTS: 3;                       -- smallest count at which a band switch can snapshot
  ENTRIES: 2;
  HIT_DEPTH: 1;
  FORMAT_DEPTH: 3;
  MAX_PINS: 2;                    -- a hit and a rewrite
  DECODER_MESSAGES: 4;            -- sectors and notices in one run, retries owed come on top
  FIRMWARE_WRITES: 3;
  LOOKUPS: 2;

type
  track_t: 0..TRACKS-1;
  index_t: 0..INDICES-1;
  tag_t: 0..TAGS-1;
  slot_t: scalarset(SLOTS);
  entry_t: 0..ENTRIES-1;
  pin_t: 0..MAX_PINS;
  hit_count_t: 0..HIT_DEPTH;
  format_count_t: 0..FORMAT_DEPTH;

  slot_state_t: enum { FREE, FILLING, VALID, STALE, CANCEL, SNAPSHOT, QUEUED };
  status_t: enum { DECODED, DECODED_RETRY, FAILED, CRC_ERROR };
  answer_t: enum { HIT, MISS, PENDING, ANSWER_FAILED };
  outcome_t: enum { NONE, GOOD, BAD, NOTICE_FAILED };
  format_kind_t: enum { KIND_DATA, KIND_P, KIND_Q };

  slot_r: record
    state: slot_state_t;
    owner: tag_t;
    pins: pin_t;
    latest: boolean;              -- holds the latest completed copy of its owner in this window
  end;

  directory_r: record
    valid: boolean;
    status: status_t;
    slot_valid: boolean;
    slot: slot_t;
    band_member: boolean;
    track: track_t;
  end;

  entry_r: record
    valid: boolean;
    tag: tag_t;
    receiving: boolean;           -- false while the entry waits for a retry
  end;

  band_r: record
    valid: boolean;
    open: boolean;                -- takes members until a window move
    first: index_t;
    last: index_t;
  end;

  sector_r: record
    open: boolean;
    tag: tag_t;
    dropped: boolean;
    slot: slot_t;
    accumulating: boolean;
    switching: boolean;
  end;

  hit_r: record
    slot: slot_t;
    tag: tag_t;
  end;

  format_r: record
    kind: format_kind_t;
    slot: slot_t;
    tag: tag_t;
  end;

var
  -- DESIGN STATE
  window: track_t;
  move_pending: boolean;
  move_target: track_t;
  directory: array [index_t] of directory_r;
  window_flag: array [index_t] of boolean;
  accumulated: array [index_t] of boolean;
  band_cur: band_r;
  band_next: band_r;
  inflight: array [entry_t] of entry_r;
  slots: array [slot_t] of slot_r;
  sector: sector_r;
  hit_queue: array [0..HIT_DEPTH-1] of hit_r;
  hit_count: hit_count_t;
  format_queue: array [0..FORMAT_DEPTH-1] of format_r;
  format_count: format_count_t;
  format_reserved: format_count_t;   -- places held for the P and Q of a running pass
  pass_running: boolean;
  pass_flush: boolean;
  pass_slot_p: slot_t;
  pass_slot_q: slot_t;
  cancel_pending: boolean;
  cancel_slot: slot_t;
  cancel_tag: tag_t;
  flush_pending: boolean;
  command_busy: boolean;

  -- ENVIRONMENT
  decoder_budget: 0..DECODER_MESSAGES;
  firmware_budget: 0..FIRMWARE_WRITES;
  lookup_budget: 0..LOOKUPS;
  finished: boolean;

  -- OBSERVER STATE
  outstanding: array [tag_t] of boolean;    -- decoder owes a sector after a retry notice
  owed: array [tag_t] of boolean;           -- retry notice taken by the design, sector still owed
  outcome: array [tag_t] of outcome_t;      -- last completion in this window
  contribution: array [tag_t] of boolean;   -- sector is folded into P and Q
  contribution_good: array [tag_t] of boolean;
  band_track: track_t;

-- HELPERS

procedure spend_decoder(tag: tag_t);
begin
  if !outstanding[tag] then decoder_budget := decoder_budget - 1; endif;
end;

procedure spend_firmware();
begin
  firmware_budget := firmware_budget - 1;
end;

function track_of(tag: tag_t): track_t;
begin
  return tag / INDICES;
end;

function index_of(tag: tag_t): index_t;
begin
  return tag % INDICES;
end;

function in_band(band: band_r; index: index_t): boolean;
begin
  return band.valid & band.first <= index & index <= band.last;
end;

function outstanding_count(): 0..TAGS;
var count: 0..TAGS;
begin
  count := 0;
  for tag: tag_t do
    if outstanding[tag] then count := count + 1; endif;
  endfor;
  return count;
end;

function entry_of(tag: tag_t): boolean;
begin
  return exists e: entry_t do inflight[e].valid & inflight[e].tag = tag endexists;
end;

function free_entries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if !inflight[e].valid then count := count + 1; endif;
  endfor;
  return count;
end;

function evictable(s: slot_t): boolean;
begin
  return slots[s].state = FREE | (slots[s].state = VALID & slots[s].pins = 0);
end;

function available_slots(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: slot_t do
    if evictable(s) then count := count + 1; endif;
  endfor;
  return count;
end;

-- Victim rule: a FREE slot, else a VALID slot without a pin. Slot number and
-- fill age are left open so that every such slot is tried.
function victim_allowed(s: slot_t): boolean;
begin
  if slots[s].state = FREE then return true; endif;
  return slots[s].state = VALID & slots[s].pins = 0
       & forall other: slot_t do slots[other].state != FREE endforall;
end;

function old_member_outstanding(): boolean;
begin
  return exists e: entry_t do
    inflight[e].valid & !inflight[e].receiving
    & track_of(inflight[e].tag) = window & band_cur.open
    & in_band(band_cur, index_of(inflight[e].tag))
  endexists;
end;

function format_room(places: 0..2): boolean;
begin
  return format_count + format_reserved + places <= FORMAT_DEPTH;
end;

function parity_busy(): boolean;
begin
  return pass_running | cancel_pending | flush_pending;
end;

function is_candidate(tag: tag_t): boolean;
begin
  return in_band(band_next, index_of(tag));
end;

function is_member(tag: tag_t): boolean;
begin
  return !is_candidate(tag) & band_cur.open & in_band(band_cur, index_of(tag))
       & !accumulated[index_of(tag)];
end;

function is_switching(tag: tag_t): boolean;
begin
  return is_candidate(tag) & !old_member_outstanding();
end;

-- Ingress holds dec_ready low while this is false.
function start_ready(tag: tag_t; victim: slot_t): boolean;
var needed: 0..3;
begin
  if (is_member(tag) | is_switching(tag)) & parity_busy() then return false; endif;
  if !victim_allowed(victim) then return false; endif;
  needed := 1;
  if is_switching(tag) & band_cur.valid then needed := 3; endif;
  if is_switching(tag) & band_cur.valid & !format_room(2) then return false; endif;
  return available_slots() >= needed;
end;

procedure take_slot(s: slot_t; state: slot_state_t; owner: tag_t);
begin
  slots[s].state := state;
  slots[s].owner := owner;
  slots[s].pins := 0;
  slots[s].latest := false;
end;

procedure free_slot(s: slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].owner;
  slots[s].pins := 0;
  slots[s].latest := false;
end;

procedure release_entry(tag: tag_t);
begin
  for e: entry_t do
    if inflight[e].valid & inflight[e].tag = tag then
      undefine inflight[e];
      inflight[e].valid := false;
    endif;
  endfor;
end;

procedure forget_copies(tag: tag_t);
begin
  for s: slot_t do
    if !isundefined(slots[s].owner) then
      if slots[s].owner = tag then slots[s].latest := false; endif;
    endif;
  endfor;
end;

-- The snapshot must hold each good member of the closing band once, of the
-- band's own track, and agree with the accumulated vector firmware reads.
procedure check_snapshot();
begin
  for tag: tag_t do
    if contribution[tag] then
      assert contribution_good[tag] "snapshot holds a sector that ended in error";
      assert track_of(tag) = band_track "snapshot holds a sector of another track";
      assert in_band(band_cur, index_of(tag)) "snapshot holds a sector outside the band";
    endif;
  endfor;
  for index: index_t do
    assert accumulated[index] = (exists tag: tag_t do
      index_of(tag) = index & contribution[tag] endexists)
      "accumulated vector disagrees with P and Q";
  endfor;
end;

-- A retried member of the open band must reach the old P and Q before the switch.
procedure check_no_member_owed();
begin
  for tag: tag_t do
    assert !(owed[tag] & band_cur.open & track_of(tag) = band_track
             & in_band(band_cur, index_of(tag)) & !accumulated[index_of(tag)])
      "band switch while a member of the old band is owed";
  endfor;
end;

procedure clear_parity();
begin
  for tag: tag_t do
    contribution[tag] := false;
    contribution_good[tag] := false;
  endfor;
  for index: index_t do
    accumulated[index] := false;
  endfor;
end;

procedure push_format(kind: format_kind_t; s: slot_t; tag: tag_t);
begin
  assert format_count < FORMAT_DEPTH "format queue overflow";
  format_queue[format_count].kind := kind;
  format_queue[format_count].slot := s;
  format_queue[format_count].tag := tag;
  format_count := format_count + 1;
end;

procedure write_directory(tag: tag_t; status: status_t; member: boolean);
begin
  alias entry: directory[index_of(tag)] do
    entry.valid := true;
    entry.status := status;
    entry.slot_valid := false;
    undefine entry.slot;
    entry.band_member := member;
    entry.track := track_of(tag);
  endalias;
  window_flag[index_of(tag)] := true;
end;

-- Lookup and rewrite share the hit rule. Only a lookup checks the in-flight table.
function decide(tag: tag_t; lookup: boolean): answer_t;
var s: slot_t;
begin
  if lookup & entry_of(tag) then return PENDING; endif;
  alias entry: directory[index_of(tag)] do
    if !window_flag[index_of(tag)] | !entry.valid then return MISS; endif;
    if entry.track != track_of(tag) then return MISS; endif;
    if entry.status = FAILED | entry.status = CRC_ERROR then return ANSWER_FAILED; endif;
    if !entry.slot_valid then return MISS; endif;
    s := entry.slot;
  endalias;
  if isundefined(slots[s].owner) then return MISS; endif;
  if slots[s].owner != tag then return MISS; endif;
  if slots[s].state = VALID then return HIT; endif;
  if slots[s].state = FILLING & lookup then return PENDING; endif;
  return MISS;
end;

-- DECODER

ruleset tag: tag_t do
  rule "retry notice"
    !sector.open & !move_pending & !outstanding[tag] & outstanding_count() < ENTRIES - 1
    & decoder_budget > 0
  ==>
  var free: entry_t;
  begin
    spend_decoder(tag);
    outstanding[tag] := true;
    owed[tag] := track_of(tag) = window;
    if track_of(tag) = window & !entry_of(tag) then
      assert free_entries() >= 2 "no in-flight entry beyond the reserved one";
      free := 0;
      for e: entry_t do
        if !inflight[e].valid then free := e; endif;
      endfor;
      inflight[free].valid := true;
      inflight[free].tag := tag;
      inflight[free].receiving := false;
    endif;
  end;

  rule "failed notice"
    !sector.open & !move_pending & (decoder_budget > 0 | outstanding[tag])
  ==>
  begin
    spend_decoder(tag);
    outstanding[tag] := false;
    owed[tag] := false;
    if track_of(tag) = window then
      release_entry(tag);
      write_directory(tag, FAILED, false);
      outcome[tag] := NOTICE_FAILED;
      forget_copies(tag);
    endif;
  end;

  ruleset victim: slot_t do
    rule "data sector start"
      !sector.open & !move_pending & (decoder_budget > 0 | outstanding[tag])
      & (track_of(tag) != window | start_ready(tag, victim))
    ==>
    var member: boolean;
        switching: boolean;
        found: boolean;
        free: entry_t;
    begin
      spend_decoder(tag);
      outstanding[tag] := false;
      owed[tag] := false;
      if track_of(tag) != window then
        undefine sector;
        sector.open := true;
        sector.tag := tag;
        sector.dropped := true;
        sector.accumulating := false;
        sector.switching := false;
      else
        member := is_member(tag);
        switching := is_switching(tag);
        if !entry_of(tag) & free_entries() = 0 then
          error "no in-flight entry for a data sector";
        endif;

        -- Band switch
        if switching then
          if band_cur.valid then
            check_snapshot();
            check_no_member_owed();
            pass_running := true;
            pass_flush := false;
            format_reserved := format_reserved + 2;
            found := false;
            for s: slot_t do
              if s != victim & evictable(s) & !found then
                pass_slot_p := s;
                found := true;
              endif;
            endfor;
            found := false;
            for s: slot_t do
              if s != victim & s != pass_slot_p & evictable(s) & !found then
                pass_slot_q := s;
                found := true;
              endif;
            endfor;
            take_slot(pass_slot_p, SNAPSHOT, 0);
            take_slot(pass_slot_q, SNAPSHOT, 0);
          endif;
          band_cur := band_next;
          band_cur.open := true;
          undefine band_next;
          band_next.valid := false;
          band_track := window;
          clear_parity();
          member := true;
        endif;

        -- In-flight entry
        if entry_of(tag) then
          for e: entry_t do
            if inflight[e].valid & inflight[e].tag = tag then inflight[e].receiving := true; endif;
          endfor;
        else
          free := 0;
          for e: entry_t do
            if !inflight[e].valid then free := e; endif;
          endfor;
          inflight[free].valid := true;
          inflight[free].tag := tag;
          inflight[free].receiving := true;
        endif;

        -- Slot and parity
        take_slot(victim, FILLING, tag);
        if member then
          assert !contribution[tag] "sector accumulated twice";
          contribution[tag] := true;
          contribution_good[tag] := false;
        endif;

        sector.open := true;
        sector.tag := tag;
        sector.dropped := false;
        sector.slot := victim;
        sector.accumulating := member;
        sector.switching := switching;
      endif;
    end;
  endruleset;
endruleset;

ruleset good: boolean do
  rule "data sector end"
    sector.open
  ==>
  var tag: tag_t;
      s: slot_t;
  begin
    tag := sector.tag;
    if !sector.dropped then
      s := sector.slot;
      assert slots[s].state = FILLING & slots[s].owner = tag "sector end on a slot that is not filling";
      release_entry(tag);
      forget_copies(tag);
      if good then
        for other: slot_t do
          if other != s & slots[other].state = VALID & slots[other].owner = tag then
            if slots[other].pins = 0 then free_slot(other); else slots[other].state := STALE; endif;
          endif;
        endfor;
        slots[s].state := VALID;
        slots[s].latest := true;
        if sector.accumulating then
          accumulated[index_of(tag)] := true;
          contribution_good[tag] := true;
        endif;
        write_directory(tag, DECODED, accumulated[index_of(tag)] & in_band(band_cur, index_of(tag)));
        directory[index_of(tag)].slot_valid := true;
        directory[index_of(tag)].slot := s;
        outcome[tag] := GOOD;
      else
        if sector.accumulating then
          slots[s].state := CANCEL;
          cancel_pending := true;
          cancel_slot := s;
          cancel_tag := tag;
        else
          free_slot(s);
        endif;
        write_directory(tag, CRC_ERROR, false);
        outcome[tag] := BAD;
      endif;
    endif;
    undefine sector;
    sector.open := false;
  end;
endruleset;

-- LOOKUPS AND HIT EGRESS

ruleset tag: tag_t do
  rule "lookup"
    hit_count < HIT_DEPTH & lookup_budget > 0
  ==>
  var answer: answer_t;
      s: slot_t;
  begin
    lookup_budget := lookup_budget - 1;
    answer := decide(tag, true);
    if answer = HIT then
      s := directory[index_of(tag)].slot;
      assert slots[s].latest "hit returns an older copy";
      assert slots[s].pins < MAX_PINS "pin count overflow";
      slots[s].pins := slots[s].pins + 1;
      hit_queue[hit_count].slot := s;
      hit_queue[hit_count].tag := tag;
      hit_count := hit_count + 1;
    elsif answer = ANSWER_FAILED then
      assert outcome[tag] = BAD | outcome[tag] = NOTICE_FAILED "failed answer without a failure";
    elsif answer = PENDING then
      assert outstanding[tag] | (sector.open & sector.tag = tag) "pending answer with nothing owed";
    endif;
  end;
endruleset;

rule "hit transfer done"
  hit_count > 0
==>
var s: slot_t;
begin
  s := hit_queue[0].slot;
  assert (slots[s].state = VALID | slots[s].state = STALE) & slots[s].pins > 0
    "unpin of a slot that holds no pin";
  slots[s].pins := slots[s].pins - 1;
  if slots[s].state = STALE & slots[s].pins = 0 then free_slot(s); endif;
  for position: 0..HIT_DEPTH-1 do
    if position < HIT_DEPTH - 1 then hit_queue[position] := hit_queue[position + 1]; endif;
  endfor;
  undefine hit_queue[HIT_DEPTH-1];
  hit_count := hit_count - 1;
end;

-- FIRMWARE

ruleset track: track_t do
  rule "window write"
    !move_pending & firmware_budget > 0
  ==>
  begin
    spend_firmware();
    move_pending := true;
    move_target := track;
  end;
endruleset;

ruleset first: index_t do
  ruleset last: index_t do
    rule "band next write"
      first <= last & !band_next.valid & firmware_budget > 0
    ==>
    begin
      spend_firmware();
      band_next.valid := true;
      band_next.open := false;
      band_next.first := first;
      band_next.last := last;
    end;
  endruleset;
endruleset;

rule "flush command"
  !command_busy & firmware_budget > 0
==>
begin
  spend_firmware();
  command_busy := true;
  flush_pending := true;
end;

ruleset tag: tag_t do
  rule "rewrite command"
    !command_busy & format_room(1) & firmware_budget > 0
  ==>
  var s: slot_t;
  begin
    spend_firmware();
    if decide(tag, false) = HIT then
      s := directory[index_of(tag)].slot;
      assert slots[s].latest "rewrite sends an older copy";
      assert slots[s].pins < MAX_PINS "pin count overflow";
      slots[s].pins := slots[s].pins + 1;
      push_format(KIND_DATA, s, tag);
      command_busy := true;
    endif;
  end;
endruleset;

rule "format transfer done"
  format_count > 0
==>
var s: slot_t;
begin
  s := format_queue[0].slot;
  if format_queue[0].kind = KIND_DATA then
    assert (slots[s].state = VALID | slots[s].state = STALE) & slots[s].pins > 0
      "rewrite unpin of a slot that holds no pin";
    slots[s].pins := slots[s].pins - 1;
    if slots[s].state = STALE & slots[s].pins = 0 then free_slot(s); endif;
    command_busy := false;
  else
    assert slots[s].state = QUEUED "parity transfer from a slot that is not queued";
    free_slot(s);
  endif;
  for position: 0..FORMAT_DEPTH-2 do
    format_queue[position] := format_queue[position + 1];
  endfor;
  undefine format_queue[FORMAT_DEPTH-1];
  format_count := format_count - 1;
end;

-- SEQUENCING

rule "window move"
  move_pending & !sector.open
==>
begin
  window := move_target;
  move_pending := false;
  undefine move_target;
  for index: index_t do
    window_flag[index] := false;
  endfor;
  band_cur.open := false;
  for e: entry_t do
    if inflight[e].valid then
      if track_of(inflight[e].tag) != window then
        undefine inflight[e];
        inflight[e].valid := false;
      endif;
    endif;
  endfor;
  if !band_next.valid & band_cur.valid then
    band_next := band_cur;
  endif;
  for tag: tag_t do
    if track_of(tag) != window then owed[tag] := false; endif;
    outcome[tag] := NONE;
    forget_copies(tag);
  endfor;
end;

rule "flush start"
  flush_pending & !sector.open & !pass_running & !cancel_pending & available_slots() >= 2
  & format_room(2)
==>
var found: boolean;
begin
  check_snapshot();
  found := false;
  for s: slot_t do
    if evictable(s) & !found then pass_slot_p := s; found := true; endif;
  endfor;
  found := false;
  for s: slot_t do
    if evictable(s) & s != pass_slot_p & !found then pass_slot_q := s; found := true; endif;
  endfor;
  take_slot(pass_slot_p, SNAPSHOT, 0);
  take_slot(pass_slot_q, SNAPSHOT, 0);
  clear_parity();
  flush_pending := false;
  format_reserved := format_reserved + 2;
  pass_running := true;
  pass_flush := true;
end;

rule "snapshot pass done"
  pass_running & (pass_flush | !sector.open | !sector.switching)
==>
begin
  assert slots[pass_slot_p].state = SNAPSHOT & slots[pass_slot_q].state = SNAPSHOT
    "pass done for slots that are not being written";
  assert format_reserved >= 2 & format_count + 2 <= FORMAT_DEPTH "no room for P and Q in the format queue";
  format_reserved := format_reserved - 2;
  slots[pass_slot_p].state := QUEUED;
  slots[pass_slot_q].state := QUEUED;
  push_format(KIND_P, pass_slot_p, 0);
  push_format(KIND_Q, pass_slot_q, 0);
  if pass_flush then command_busy := false; endif;
  pass_running := false;
  pass_flush := false;
  undefine pass_slot_p;
  undefine pass_slot_q;
end;

rule "cancel pass done"
  cancel_pending & !pass_running
==>
begin
  assert slots[cancel_slot].state = CANCEL "cancel pass on a slot that is not cancelling";
  contribution[cancel_tag] := false;
  contribution_good[cancel_tag] := false;
  free_slot(cancel_slot);
  cancel_pending := false;
  undefine cancel_slot;
  undefine cancel_tag;
end;

function queued_readers(s: slot_t): pin_t;
var count: pin_t;
begin
  count := 0;
  for position: 0..HIT_DEPTH-1 do
    if position < hit_count then
      if hit_queue[position].slot = s then count := count + 1; endif;
    endif;
  endfor;
  for position: 0..FORMAT_DEPTH-1 do
    if position < format_count then
      if format_queue[position].kind = KIND_DATA & format_queue[position].slot = s then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

-- START


startstate "reset"
begin
  window := 0;
  move_pending := false;
  undefine move_target;
  for index: index_t do
    undefine directory[index];
    directory[index].valid := false;
    window_flag[index] := false;
    accumulated[index] := false;
  endfor;
  undefine band_cur;
  band_cur.valid := false;
  band_cur.open := false;
  undefine band_next;
  band_next.valid := false;
  for e: entry_t do
    undefine inflight[e];
    inflight[e].valid := false;
  endfor;
  for s: slot_t do
    undefine slots[s];
    free_slot(s);
  endfor;
  undefine sector;
  sector.open := false;
  undefine hit_queue;
  hit_count := 0;
  undefine format_queue;
  format_count := 0;
  format_reserved := 0;
  pass_running := false;
  pass_flush := false;
  undefine pass_slot_p;
  undefine pass_slot_q;
  cancel_pending := false;
  undefine cancel_slot;
  undefine cancel_tag;
  flush_pending := false;
  command_busy := false;
  for tag: tag_t do
    outstanding[tag] := false;
    owed[tag] := false;
    outcome[tag] := NONE;
    contribution[tag] := false;
    contribution_good[tag] := false;
  endfor;
  band_track := 0;
  decoder_budget := DECODER_MESSAGES;
  firmware_budget := FIRMWARE_WRITES;
  lookup_budget := LOOKUPS;
  finished := false;
end;

-- PROPERTIES

invariant "pinned slot keeps its owner"
  forall position: 0..HIT_DEPTH-1 do
    position < hit_count ->
      ((slots[hit_queue[position].slot].state = VALID | slots[hit_queue[position].slot].state = STALE)
       & slots[hit_queue[position].slot].owner = hit_queue[position].tag)
  endforall;

invariant "rewrite slot keeps its owner"
  forall position: 0..FORMAT_DEPTH-1 do
    (position < format_count & format_queue[position].kind = KIND_DATA) ->
      ((slots[format_queue[position].slot].state = VALID | slots[format_queue[position].slot].state = STALE)
       & slots[format_queue[position].slot].owner = format_queue[position].tag)
  endforall;

invariant "pins match the queues"
  forall s: slot_t do slots[s].pins = queued_readers(s) endforall;

invariant "one filling slot"
  forall s: slot_t do forall other: slot_t do
    (s != other & slots[s].state = FILLING) -> slots[other].state != FILLING
  endforall endforall;

invariant "one valid copy of a tag"
  forall s: slot_t do forall other: slot_t do
    (s != other & slots[s].state = VALID & slots[other].state = VALID) -> slots[s].owner != slots[other].owner
  endforall endforall;

-- With the budgets spent every run must reach this state. The rule toggles a
-- bit so that a state with no way forward is reported as a deadlock.
rule "drained"
  !sector.open & hit_count = 0 & format_count = 0 & !pass_running & !cancel_pending
  & !flush_pending & !move_pending & outstanding_count() = 0
  & decoder_budget = 0 & firmware_budget = 0 & lookup_budget = 0
==>
begin
  for s: slot_t do
    assert slots[s].pins = 0 "pin left at the end";
    assert slots[s].state = FREE | slots[s].state = VALID "slot left busy at the end";
  endfor;
  assert free_entries() = ENTRIES "in-flight entry left at the end";
  finished := !finished;
end;
