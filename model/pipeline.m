-- Bank pipeline model

const
  CORE_COUNT: 2;
  WAY_COUNT: 2;
  ENTRY_COUNT: 4;
  SLOT_COUNT: 2;
  CREDIT_COUNT: 2;

  -- requests in one run, after a start state with lines already tracked
  REQUEST_BUDGET: 3;

  -- Lines 0 to LINE_COUNT-2 share set 0, the last line is alone in set 1.
  SET_COUNT: 2;
  LINE_COUNT: 4;

  -- request codes: four opcodes to each line of set 0, and GetS to set 1
  REQUEST_CODES: (LINE_COUNT - 1) * 4 + 1;

  -- Each switch below is a fix. False gives the bank pipeline as written.

  -- A replay does no line compare, because it already heads its line.
  REPLAY_SKIPS_LINE_COMPARE: true;

  -- A lookup that chains or parks is woken at once if the entry it would
  -- wait on ended while the lookup was in flight.
  WAKE_IN_FLIGHT: true;

  -- The back-invalidation entry taken in stage B is never the entry that
  -- stage A allocates in the same cycle.
  SECOND_ENTRY_AFTER_NEW: true;

  -- An entry woken from its line's chain takes over the way of the entry
  -- that ended, so victim choice cannot evict its line before the replay.
  WOKEN_ENTRY_HOLDS_WAY: true;

  -- A new request starts only while two entries are free, or three while a
  -- GetS or GetM is in stage B, so that the last free entry only ever goes
  -- to a back-invalidation. False needs one, or two with a get in stage B.
  ENTRY_KEPT_FOR_BACK_INV: true;

type
  Core: scalarset(CORE_COUNT);
  SetIndex: 0..SET_COUNT-1;
  Way: 0..WAY_COUNT-1;
  WayOrNone: -1..WAY_COUNT-1;
  Line: 0..LINE_COUNT-1;
  EntryIndex: 0..ENTRY_COUNT-1;
  EntryOrNone: -1..ENTRY_COUNT-1;
  SlotIndex: 0..SLOT_COUNT-1;
  SlotCount: 0..SLOT_COUNT;
  Credit: 0..CREDIT_COUNT;
  Count: 0..CORE_COUNT;

  LineState: enum {LINE_I, LINE_S, LINE_M};
  Opcode: enum {GETS, GETM, PUTS, PUTM};
  Link: enum {LINK_INV, LINK_GNT, LINK_FWD};
  Sharers: array[Core] of boolean;

  TagWay: record
    state: LineState;
    line: Line;
  end;
  TagRow: array[Way] of TagWay;
  SharerRow: array[Way] of Sharers;

  Request: record
    core: Core;
    line: Line;
    opcode: Opcode;
  end;

  Kind: enum {KIND_REQUEST, KIND_BACKINV};
  Phase: enum {
    PHASE_PIPE,     -- lookup in flight
    PHASE_LINE,     -- waits behind an older entry of its line
    PHASE_SET,      -- parked until an entry of its set ends
    PHASE_FREE,     -- parked until any entry ends
    PHASE_WAKING,   -- woken in this cycle, replay due from the next
    PHASE_WOKEN,    -- replay due
    PHASE_ACTIVE,   -- waits for acks, read to core or completion
    PHASE_CLEAR,    -- put acked, tag clear due
    PHASE_SETUP     -- back-invalidation taken in stage B, count due in stage D
  };
  Forward: enum {FORWARD_NONE, FORWARD_AFTER_ACK, FORWARD_SENT, FORWARD_DONE};

  EntryRecord: record
    kind: Kind;
    line: Line;
    core: Core;
    opcode: Opcode;
    phase: Phase;
    behind: EntryIndex;
    way: Way;
    acks: Count;
    forward: Forward;
  end;

  LookupKind: enum {LOOKUP_NEW, LOOKUP_REPLAY, LOOKUP_CLEAR};
  Outcome: enum {
    OUT_WAIT, OUT_PARK_SET, OUT_PARK_FREE,
    OUT_HIT, OUT_FILL, OUT_VICTIM, OUT_PUT_MISS, OUT_CLEAR
  };

  Lookup: record
    kind: LookupKind;
    entry: EntryIndex;
    line: Line;
    busy: array[Way] of boolean;
    row: TagRow;
    set_ended: boolean;
    outcome: Outcome;
    way: Way;
    second: EntryIndex;
    sharer_row: SharerRow;
  end;

  ForwardMode: enum {SEND_NONE, SEND_NOW, SEND_AFTER_ACK};

var
  -- arrays
  tag: array[SetIndex] of TagRow;
  sharer: array[SetIndex] of SharerRow;
  pointer: Way;

  -- pending table
  entry_valid: array[EntryIndex] of boolean;
  entry: array[EntryIndex] of EntryRecord;
  older: array[EntryIndex] of array[EntryIndex] of boolean;

  -- input slots, oldest first
  slot: array[SlotIndex] of Request;
  slot_count: SlotCount;

  -- stage registers: the lookup that does stage B, C, D or the sharer
  -- write in the coming cycle
  pipe_b: Lookup;
  pipe_c: Lookup;
  pipe_d: Lookup;
  pipe_e: Lookup;

  -- output credits: free at the bank, and flits in the hub's queue whose
  -- credit has not come back
  credit: array[Link] of Credit;
  queued: array[Link] of Credit;

  -- protocol state of every line, and the requests still owed a grant
  ref_state: array[Line] of LineState;
  ref_sharers: array[Line] of Sharers;
  outstanding: array[Core] of array[Line] of Opcode;
  line_queue: array[Line] of array[0..CORE_COUNT-1] of Core;
  line_queue_count: array[Line] of Count;

  -- requests still to come, and a flag that toggles once the bank is idle
  budget: 0..REQUEST_BUDGET;
  finished: boolean;

-- Helpers

function set_of(l: Line): SetIndex;
begin
  if l = LINE_COUNT - 1 then return 1; end;
  return 0;
end;

function popcount(s: Sharers): Count;
var n: Count;
begin
  n := 0;
  for c: Core do
    if s[c] then n := n + 1; end;
  end;
  return n;
end;

function opcode_of(n: 0..3): Opcode;
begin
  switch n
  case 0: return GETS;
  case 1: return GETM;
  case 2: return PUTS;
  else return PUTM;
  end;
end;

function request_line(code: 1..REQUEST_CODES): Line;
begin
  if code = REQUEST_CODES then return LINE_COUNT - 1; end;
  return (code - 1) / 4;
end;

function request_opcode(code: 1..REQUEST_CODES): Opcode;
begin
  if code = REQUEST_CODES then return GETS; end;
  return opcode_of((code - 1) % 4);
end;

-- The hub returns a credit when the bank needs it, unless the link is
-- stalled in this cycle. This covers every earlier return. At most one
-- link is stalled in a cycle.
function stalled(k: Link; stall: 0..3): boolean;
begin
  switch k
  case LINK_INV: return stall = 1;
  case LINK_GNT: return stall = 2;
  else return stall = 3;
  end;
end;

function can_take(k: Link; stall: 0..3): boolean;
begin
  return credit[k] > 0 | (queued[k] > 0 & !stalled(k, stall));
end;

procedure take(k: Link);
begin
  if credit[k] > 0 then
    credit[k] := credit[k] - 1;
  else
    queued[k] := queued[k] - 1;
  end;
end;

function reserved(): Credit;
var n: Credit;
begin
  n := 0;
  if !isundefined(pipe_b.kind) then n := n + 1; end;
  if !isundefined(pipe_c.kind) then n := n + 1; end;
  if !isundefined(pipe_d.kind) then n := n + 1; end;
  return n;
end;

function holds_way(e: EntryRecord): boolean;
begin
  return !isundefined(e.way);
end;

-- Protocol table, from the old state of the line and the request
procedure protocol(state: LineState; sharers: Sharers; r: Core; op: Opcode;
                   var mask: Sharers; var forward: ForwardMode;
                   var new_state: LineState; var new_sharers: Sharers;
                   var tag_clear: boolean);
begin
  for c: Core do mask[c] := false; end;
  forward := SEND_NONE;
  new_state := state;
  new_sharers := sharers;
  tag_clear := false;

  switch op
  case GETS, GETM:
    for c: Core do new_sharers[c] := false; end;
    if op = GETS then new_state := LINE_S; else new_state := LINE_M; end;
    if state = LINE_S & op = GETS then
      new_sharers := sharers;
    end;
    new_sharers[r] := true;
    if state = LINE_M & !sharers[r] then
      mask := sharers;
      forward := SEND_AFTER_ACK;
    elsif state = LINE_S & op = GETM then
      mask := sharers;
      mask[r] := false;
      if !sharers[r] then forward := SEND_NOW; end;
    else
      forward := SEND_NOW;
    end;
  case PUTS:
    -- PutS from the owner of a line in M has no row, and changes nothing
    if state = LINE_S & sharers[r] then
      new_sharers[r] := false;
      if popcount(new_sharers) = 0 then
        new_state := LINE_I;
        tag_clear := true;
      end;
    end;
  case PUTM:
    -- PutM from a sharer of a line in S has no row, and changes nothing
    if state = LINE_M & sharers[r] then
      new_sharers[r] := false;
      new_state := LINE_I;
      tag_clear := true;
    end;
  end;
end;

-- Grants

procedure grant(c: Core; l: Line; op: Opcode);
begin
  assert !isundefined(outstanding[c][l]) & outstanding[c][l] = op
    "grant without a matching request";
  assert line_queue_count[l] > 0 & line_queue[l][0] = c
    "grant out of arrival order on its line";
  undefine outstanding[c][l];
  for i: 0..CORE_COUNT-2 do
    if isundefined(line_queue[l][i + 1]) then
      undefine line_queue[l][i];
    else
      line_queue[l][i] := line_queue[l][i + 1];
    end;
  end;
  undefine line_queue[l][CORE_COUNT - 1];
  line_queue_count[l] := line_queue_count[l] - 1;
end;

-- Ending an entry wakes the next entry of its line, the entries parked on
-- its set and the entries parked for a free entry. Only entries whose wait
-- is already registered are woken. The wake lands in the next cycle, so
-- the earliest replay starts two cycles after the end.
procedure end_entry(e: EntryIndex; var ended: array[EntryIndex] of boolean);
begin
  for f: EntryIndex do
    if entry_valid[f] & f != e then
      if entry[f].phase = PHASE_LINE & entry[f].behind = e then
        entry[f].phase := PHASE_WAKING;
        undefine entry[f].behind;
        if WOKEN_ENTRY_HOLDS_WAY & entry[e].kind = KIND_REQUEST & holds_way(entry[e]) then
          entry[f].way := entry[e].way;
        end;
      elsif (entry[f].phase = PHASE_SET & set_of(entry[f].line) = set_of(entry[e].line))
            | entry[f].phase = PHASE_FREE then
        entry[f].phase := PHASE_WAKING;
      end;
    end;
  end;

  ended[e] := true;
  entry_valid[e] := false;
  undefine entry[e];
  for f: EntryIndex do
    older[e][f] := false;
    older[f][e] := false;
  end;
end;

procedure allocate(e: EntryIndex; l: Line);
begin
  assert !entry_valid[e] "one entry allocated twice";
  for f: EntryIndex do
    older[e][f] := entry_valid[f] & entry[f].line = l;
  end;
  entry_valid[e] := true;
  entry[e].line := l;
end;

-- One clock cycle
--
-- Decisions that the bank takes from its registers read the copies taken
-- at the start of the cycle (start_valid, start_entry, start_older).
-- Changes land in the state variables, so they are seen from the next
-- cycle on.

procedure cycle(stall: 0..3);
var
  start_valid: array[EntryIndex] of boolean;
  start_entry: array[EntryIndex] of EntryRecord;
  start_older: array[EntryIndex] of array[EntryIndex] of boolean;
  ended: array[EntryIndex] of boolean;
  link_used: array[Link] of boolean;
  d: Lookup;
  e: EntryIndex;
  r: Core;
  mask: Sharers;
  forward: ForwardMode;
  new_state: LineState;
  new_sharers: Sharers;
  tag_clear: boolean;
  old_state: LineState;
  old_sharers: Sharers;
  done: boolean;
  start_kind: LookupKind;
  start_index: EntryOrNone;
  start_line: Line;
  start_set: SetIndex;
  new_index: EntryOrNone;
  free_count: 0..ENTRY_COUNT;
  needed: 1..3;
  second: EntryOrNone;
  hit: WayOrNone;
  victim: WayOrNone;
  v: Way;
  waits_on: EntryOrNone;
  matches: boolean;
  l: Line;
  s: SetIndex;
  a: Lookup;
  row: TagRow;
begin
  start_valid := entry_valid;
  start_entry := entry;
  start_older := older;

  -- land the wakes of the last cycle
  for f: EntryIndex do
    if start_valid[f] & start_entry[f].phase = PHASE_WAKING then
      entry[f].phase := PHASE_WOKEN;
    end;
  end;

  for f: EntryIndex do ended[f] := false; end;
  for k: Link do link_used[k] := false; end;
  undefine start_kind;
  undefine start_line;
  start_index := -1;
  new_index := -1;

  -- sharer write of the lookup that left stage D
  assert isundefined(pipe_c.kind) | isundefined(pipe_e.kind) "sharer SRAM read and written in one cycle";
  if !isundefined(pipe_e.kind) then
    sharer[set_of(pipe_e.line)] := pipe_e.sharer_row;
    undefine pipe_e;
  end;

  -- stage D: outputs of the lookup
  d := pipe_d;
  undefine pipe_d;
  if !isundefined(d.kind) then
    s := set_of(d.line);
    switch d.outcome
    case OUT_HIT, OUT_FILL, OUT_VICTIM, OUT_PUT_MISS:
      e := d.entry;
      r := entry[e].core;
      if d.outcome = OUT_HIT then
        old_state := d.row[d.way].state;
        old_sharers := d.sharer_row[d.way];
      else
        old_state := LINE_I;
        for c: Core do old_sharers[c] := false; end;
      end;

      -- check the lookup against the protocol state of its line
      assert old_state = ref_state[d.line] "tag state differs from the protocol state";
      if old_state != LINE_I then
        assert old_sharers = ref_sharers[d.line] "sharer vector differs from the protocol state";
      end;
      assert line_queue[d.line][0] = r "request handled ahead of an older one on its line";

      protocol(old_state, old_sharers, r, entry[e].opcode,
               mask, forward, new_state, new_sharers, tag_clear);
      ref_state[d.line] := new_state;
      ref_sharers[d.line] := new_sharers;

      -- back-invalidation of the victim
      if d.outcome = OUT_VICTIM then
        l := d.row[d.way].line;
        assert d.row[d.way].state = ref_state[l] & d.sharer_row[d.way] = ref_sharers[l]
          "victim differs from the protocol state";
        assert popcount(d.sharer_row[d.way]) > 0 "victim without sharers";
        assert entry_valid[d.second] & entry[d.second].phase = PHASE_SETUP
          "back-invalidation entry lost";
        entry[d.second].acks := popcount(d.sharer_row[d.way]);
        entry[d.second].phase := PHASE_ACTIVE;
        ref_state[l] := LINE_I;
        for c: Core do ref_sharers[l][c] := false; end;
        link_used[LINK_INV] := true;
      end;

      -- invalidation, read to core and grant
      entry[e].acks := popcount(mask);
      if popcount(mask) > 0 then
        assert d.outcome = OUT_HIT "second invalidation in one lookup";
        link_used[LINK_INV] := true;
      end;
      switch forward
      case SEND_NONE: entry[e].forward := FORWARD_NONE;
      case SEND_AFTER_ACK: entry[e].forward := FORWARD_AFTER_ACK;
      case SEND_NOW:
        entry[e].forward := FORWARD_SENT;
        link_used[LINK_FWD] := true;
      end;
      entry[e].phase := PHASE_ACTIVE;

      if entry[e].opcode = PUTS | entry[e].opcode = PUTM then
        link_used[LINK_GNT] := true;
        grant(r, d.line, entry[e].opcode);
        if tag_clear then
          entry[e].phase := PHASE_CLEAR;
        else
          end_entry(e, ended);
        end;
      elsif entry[e].acks = 0 & forward = SEND_NONE then
        link_used[LINK_GNT] := true;
        grant(r, d.line, entry[e].opcode);
        end_entry(e, ended);
      end;

      -- sharer write in the next cycle
      if d.outcome != OUT_PUT_MISS then
        d.sharer_row[d.way] := new_sharers;
        pipe_e.kind := d.kind;
        pipe_e.line := d.line;
        pipe_e.sharer_row := d.sharer_row;
      end;
    else
    end;

    -- the used credits go with the flits, the others come back
    for k: Link do
      if link_used[k] then
        queued[k] := queued[k] + 1;
      else
        credit[k] := credit[k] + 1;
      end;
    end;
  end;

  -- table outputs on links that stage D leaves free
  done := false;
  for f: EntryIndex do
    if !done & !link_used[LINK_FWD] & can_take(LINK_FWD, stall) & start_valid[f]
       & start_entry[f].phase = PHASE_ACTIVE & start_entry[f].acks = 0
       & start_entry[f].forward = FORWARD_AFTER_ACK then
      entry[f].forward := FORWARD_SENT;
      take(LINK_FWD);
      queued[LINK_FWD] := queued[LINK_FWD] + 1;
      link_used[LINK_FWD] := true;
      done := true;
    end;
  end;

  done := false;
  for f: EntryIndex do
    if start_valid[f] & entry_valid[f] & start_entry[f].phase = PHASE_ACTIVE
       & start_entry[f].acks = 0 then
      if start_entry[f].kind = KIND_BACKINV then
        end_entry(f, ended);
      elsif !done & !link_used[LINK_GNT] & can_take(LINK_GNT, stall)
            & (start_entry[f].forward = FORWARD_NONE
               | start_entry[f].forward = FORWARD_DONE) then
        -- the way must still hold the line with the requester listed
        alias t: tag[set_of(start_entry[f].line)][start_entry[f].way] do
          assert t.state != LINE_I & t.line = start_entry[f].line
                 & sharer[set_of(start_entry[f].line)][start_entry[f].way][start_entry[f].core]
            "grant to a core that the arrays do not list";
        end;
        grant(start_entry[f].core, start_entry[f].line, start_entry[f].opcode);
        take(LINK_GNT);
        queued[LINK_GNT] := queued[LINK_GNT] + 1;
        link_used[LINK_GNT] := true;
        end_entry(f, ended);
        done := true;
      end;
    end;
  end;

  -- choose the lookup to start: a tag clear, a replay, or the oldest request
  for f: EntryIndex do
    if start_index = -1 & start_valid[f] & start_entry[f].phase = PHASE_CLEAR then
      start_index := f;
      start_kind := LOOKUP_CLEAR;
    end;
  end;
  for f: EntryIndex do
    if start_index = -1 & start_valid[f] & start_entry[f].phase = PHASE_WOKEN then
      start_index := f;
      start_kind := LOOKUP_REPLAY;
    end;
  end;
  if start_index = -1 & slot_count > 0 then
    free_count := 0;
    for f: EntryIndex do
      if !start_valid[f] then free_count := free_count + 1; end;
      if new_index = -1 & !start_valid[f] then new_index := f; end;
    end;

    -- keep entries for the back-invalidations of this request and of a get
    -- in stage B
    needed := 1;
    if ENTRY_KEPT_FOR_BACK_INV then needed := 2; end;
    if !isundefined(pipe_b.kind) & isundefined(pipe_b.outcome)
       & (start_entry[pipe_b.entry].opcode = GETS | start_entry[pipe_b.entry].opcode = GETM) then
      needed := needed + 1;
    end;
    if free_count < needed then new_index := -1; end;

    if new_index != -1 then
      start_index := new_index;
      start_kind := LOOKUP_NEW;
    end;
  end;

  if start_index != -1 then
    if start_kind = LOOKUP_NEW then
      start_line := slot[0].line;
    else
      start_line := start_entry[start_index].line;
    end;
    start_set := set_of(start_line);

    -- slot rule, same-set stall and output credits
    if !isundefined(pipe_c.kind)
       | (!isundefined(pipe_b.kind) & set_of(pipe_b.line) = start_set)
       | !can_take(LINK_INV, stall) | !can_take(LINK_GNT, stall)
       | !can_take(LINK_FWD, stall) then
      start_index := -1;
      new_index := -1;
    end;
  end;
  if start_index = -1 then new_index := -1; end;

  -- stage C: tag write and sharer read
  if !isundefined(pipe_c.kind) then
    alias p: pipe_c do
      s := set_of(p.line);
      row := p.row;
      switch p.outcome
      case OUT_HIT:
        if entry[p.entry].opcode = GETS then row[p.way].state := LINE_S; end;
        if entry[p.entry].opcode = GETM then row[p.way].state := LINE_M; end;
      case OUT_FILL, OUT_VICTIM:
        row[p.way].line := p.line;
        if entry[p.entry].opcode = GETS then
          row[p.way].state := LINE_S;
        else
          row[p.way].state := LINE_M;
        end;
      case OUT_CLEAR:
        assert ref_state[p.line] = LINE_I "tag clear of a line that is still tracked";
        row[p.way].state := LINE_I;
        undefine row[p.way].line;
        end_entry(p.entry, ended);
      else
      end;
      tag[s] := row;
      p.sharer_row := sharer[s];
      undefine p.busy;
      if p.outcome = OUT_CLEAR | p.outcome = OUT_WAIT | p.outcome = OUT_PARK_SET
         | p.outcome = OUT_PARK_FREE then
        undefine p.row;
        undefine p.sharer_row;
      end;
    end;
  end;

  -- stage B: hit, victim or park
  if !isundefined(pipe_b.kind) then
    alias p: pipe_b do
      s := set_of(p.line);
      e := p.entry;
      if p.kind = LOOKUP_CLEAR then
        p.outcome := OUT_CLEAR;
        p.way := entry[e].way;
      elsif isundefined(p.outcome) then
        hit := -1;
        for w: Way do
          if p.row[w].state != LINE_I & p.row[w].line = p.line then hit := w; end;
        end;

        if hit != -1 then
          p.outcome := OUT_HIT;
          p.way := hit;
        elsif entry[e].opcode = PUTS | entry[e].opcode = PUTM then
          p.outcome := OUT_PUT_MISS;
        else
          -- victim: the lowest free way in I, else from the pointer
          victim := -1;
          for w: Way do
            if victim = -1 & p.row[w].state = LINE_I & !p.busy[w] then victim := w; end;
          end;
          if victim = -1 then
            for i: 0..WAY_COUNT-1 do
              v := (pointer + i) % WAY_COUNT;
              if victim = -1 & !p.busy[v] then victim := v; end;
            end;
            if victim != -1 then pointer := (victim + 1) % WAY_COUNT; end;
          end;

          if victim = -1 then
            p.outcome := OUT_PARK_SET;
          else
            -- check that a held way is never a victim
            for f: EntryIndex do
              if start_valid[f] & f != e & holds_way(start_entry[f])
                 & set_of(start_entry[f].line) = s & start_entry[f].way = victim then
                error "victim is a way that an entry holds";
              end;
            end;

            p.way := victim;
            if p.row[victim].state = LINE_I then
              p.outcome := OUT_FILL;
            else
              second := -1;
              for f: EntryIndex do
                if second = -1 & !start_valid[f]
                   & (!SECOND_ENTRY_AFTER_NEW | f != new_index) then
                  second := f;
                end;
              end;
              if second = -1 then
                p.outcome := OUT_PARK_FREE;
                undefine p.way;
              else
                p.outcome := OUT_VICTIM;
                p.second := second;
                allocate(second, p.row[victim].line);
                entry[second].kind := KIND_BACKINV;
                entry[second].phase := PHASE_SETUP;
                entry[second].way := victim;
                entry[second].forward := FORWARD_NONE;
              end;
            end;
          end;
        end;

        -- register the way, or park
        switch p.outcome
        case OUT_HIT, OUT_FILL, OUT_VICTIM:
          entry[e].way := p.way;
        case OUT_PUT_MISS:
          undefine entry[e].way;
        case OUT_PARK_SET:
          undefine entry[e].way;
          if WAKE_IN_FLIGHT & (p.set_ended | exists f: EntryIndex do
               ended[f] & holds_way(start_entry[f]) & set_of(start_entry[f].line) = s end) then
            entry[e].phase := PHASE_WAKING;
          else
            entry[e].phase := PHASE_SET;
          end;
        case OUT_PARK_FREE:
          undefine entry[e].way;
          if WAKE_IN_FLIGHT & exists f: EntryIndex do ended[f] end then
            entry[e].phase := PHASE_WAKING;
          else
            entry[e].phase := PHASE_FREE;
          end;
        else
        end;
      end;
      undefine p.busy;
      undefine p.set_ended;
    end;
  end;

  -- stage A: allocation, line and set compare, tag read
  if start_index != -1 then
    assert isundefined(pipe_c.kind) "tag SRAM read and written in one cycle";
    e := start_index;
    if start_kind = LOOKUP_NEW then
      allocate(e, start_line);
      assert exists f: EntryIndex do !entry_valid[f] end
        "request from its input slot left no entry free";
      entry[e].kind := KIND_REQUEST;
      entry[e].core := slot[0].core;
      entry[e].opcode := slot[0].opcode;
      for i: 0..SLOT_COUNT-2 do
        if isundefined(slot[i + 1].core) then
          undefine slot[i];
        else
          slot[i] := slot[i + 1];
        end;
      end;
      undefine slot[SLOT_COUNT - 1];
      slot_count := slot_count - 1;
    end;
    entry[e].phase := PHASE_PIPE;
    undefine entry[e].acks;
    undefine entry[e].forward;

    undefine a;
    a.kind := start_kind;
    a.entry := e;
    a.line := start_line;

    -- line compare against the youngest entry of the line
    waits_on := -1;
    if start_kind = LOOKUP_NEW | (start_kind = LOOKUP_REPLAY & !REPLAY_SKIPS_LINE_COMPARE) then
      for f: EntryIndex do
        if start_valid[f] & f != e & start_entry[f].line = start_line then
          matches := true;
          for g: EntryIndex do
            if start_valid[g] & g != e & g != f & start_entry[g].line = start_line
               & start_older[g][f] then
              matches := false;
            end;
          end;
          if matches then waits_on := f; end;
        end;
      end;
    end;

    if waits_on != -1 then
      a.outcome := OUT_WAIT;
      if WAKE_IN_FLIGHT & ended[waits_on] then
        entry[e].phase := PHASE_WAKING;
      else
        entry[e].phase := PHASE_LINE;
        entry[e].behind := waits_on;
      end;
      if start_kind = LOOKUP_REPLAY then undefine entry[e].way; end;
    end;

    -- set compare over the ways that other entries hold
    for w: Way do
      a.busy[w] := exists f: EntryIndex do
        start_valid[f] & f != e & holds_way(start_entry[f])
        & set_of(start_entry[f].line) = start_set & start_entry[f].way = w
      end;
    end;
    a.set_ended := exists f: EntryIndex do
      ended[f] & holds_way(start_entry[f]) & set_of(start_entry[f].line) = start_set
    end;
    a.row := tag[start_set];

    for k: Link do take(k); end;
  end;

  -- advance the stage registers
  pipe_d := pipe_c;
  pipe_c := pipe_b;
  if start_index != -1 then
    pipe_b := a;
  else
    undefine pipe_b;
  end;
end;

-- Preload one way: 0 I, 1 S by one core, 2 S by both, 3 M
procedure preload(s: SetIndex; w: Way; l: Line; code: 0..3);
var first: boolean;
begin
  if code != 0 then
    tag[s][w].line := l;
    first := true;
    for c: Core do
      sharer[s][w][c] := code = 2 | ((code = 1 | code = 3) & first);
      first := false;
    end;
    if code = 3 then
      tag[s][w].state := LINE_M;
    else
      tag[s][w].state := LINE_S;
    end;
    ref_state[l] := tag[s][w].state;
    ref_sharers[l] := sharer[s][w];
  end;
end;

-- Start states: the two ways of set 0 hold lines 0 and 1 in I, S or M with
-- any sharers, and way 0 of set 1 holds the last line in I or S. Line 2
-- starts in I.

ruleset way0: 0..3; way1: 0..3; cold: 0..1 do
  startstate "tracked lines"
  begin
    for s: SetIndex do
      for w: Way do
        tag[s][w].state := LINE_I;
        undefine tag[s][w].line;
        for c: Core do sharer[s][w][c] := false; end;
      end;
    end;
    for l: Line do
      ref_state[l] := LINE_I;
      for c: Core do ref_sharers[l][c] := false; end;
      line_queue_count[l] := 0;
    end;
    preload(0, 0, 0, way0);
    preload(0, 1, 1, way1);
    preload(1, 0, LINE_COUNT - 1, cold);

    pointer := 0;
    for e: EntryIndex do
      entry_valid[e] := false;
      for f: EntryIndex do older[e][f] := false; end;
    end;
    undefine entry;
    undefine slot;
    slot_count := 0;
    undefine pipe_b;
    undefine pipe_c;
    undefine pipe_d;
    undefine pipe_e;
    for k: Link do
      credit[k] := CREDIT_COUNT;
      queued[k] := 0;
    end;
    undefine outstanding;
    undefine line_queue;
    budget := REQUEST_BUDGET;
    finished := false;
  end;
end;

-- Clock, and the inputs that the hub registers between two cycles

ruleset stall: 0..3 do
  rule "cycle"
    stall = 0
    | (stalled(LINK_INV, stall) & queued[LINK_INV] > 0)
    | (stalled(LINK_GNT, stall) & queued[LINK_GNT] > 0)
    | (stalled(LINK_FWD, stall) & queued[LINK_FWD] > 0)
  ==>
  begin
    cycle(stall);
  end;
end;

ruleset c: Core; code: 1..REQUEST_CODES do
  rule "request"
    budget > 0 & slot_count < SLOT_COUNT
    & isundefined(outstanding[c][request_line(code)])
  ==>
  var l: Line;
  begin
    l := request_line(code);
    slot[slot_count].core := c;
    slot[slot_count].line := l;
    slot[slot_count].opcode := request_opcode(code);
    slot_count := slot_count + 1;
    outstanding[c][l] := request_opcode(code);
    line_queue[l][line_queue_count[l]] := c;
    line_queue_count[l] := line_queue_count[l] + 1;
    budget := budget - 1;
  end;
end;

-- An ack carries the whole count that is still due. Split acks only
-- delay the end of the entry, which the free timing already covers.
ruleset e: EntryIndex do
  rule "ack"
    entry_valid[e] & entry[e].phase = PHASE_ACTIVE & entry[e].acks > 0
  ==>
  begin
    entry[e].acks := 0;
  end;

  rule "completion"
    entry_valid[e] & !isundefined(entry[e].forward) & entry[e].forward = FORWARD_SENT
  ==>
  begin
    entry[e].forward := FORWARD_DONE;
  end;
end;

-- End of requests

rule "no more requests"
  budget > 0
==>
begin
  budget := 0;
end;

function idle(): boolean;
begin
  return slot_count = 0
    & forall e: EntryIndex do !entry_valid[e] end
    & isundefined(pipe_b.kind) & isundefined(pipe_c.kind)
    & isundefined(pipe_d.kind) & isundefined(pipe_e.kind)
    & forall c: Core do forall l: Line do isundefined(outstanding[c][l]) end end;
end;

-- Deadlock freedom: with no more requests to come, a state that only
-- repeats itself is an error unless the bank is idle.
rule "idle"
  budget = 0 & idle()
==>
begin
  finished := !finished;
end;

-- Properties

function line_quiet(l: Line): boolean;
begin
  return !(exists e: EntryIndex do entry_valid[e] & entry[e].line = l end)
    & (isundefined(pipe_b.kind) | pipe_b.line != l)
    & (isundefined(pipe_c.kind) | pipe_c.line != l)
    & (isundefined(pipe_d.kind) | pipe_d.line != l)
    & (isundefined(pipe_e.kind) | set_of(pipe_e.line) != set_of(l));
end;

invariant "arrays match the protocol state of every quiet line"
  forall l: Line do
    line_quiet(l) ->
      (exists w: Way do
         tag[set_of(l)][w].state != LINE_I & tag[set_of(l)][w].line = l
         & tag[set_of(l)][w].state = ref_state[l]
         & sharer[set_of(l)][w] = ref_sharers[l]
       end
       | (ref_state[l] = LINE_I
          & !exists w: Way do
               tag[set_of(l)][w].state != LINE_I & tag[set_of(l)][w].line = l
             end))
  end;

invariant "a line is in at most one way"
  forall s: SetIndex do
    forall w: Way do
      forall x: Way do
        (w != x & tag[s][w].state != LINE_I & tag[s][x].state != LINE_I)
        -> tag[s][w].line != tag[s][x].line
      end
    end
  end;

invariant "output credits add up"
  forall k: Link do credit[k] + queued[k] + reserved() = CREDIT_COUNT end;

-- Cases the run must reach

cover "two lookups in flight"
  !isundefined(pipe_b.kind) & !isundefined(pipe_c.kind);

cover "miss parked on its set"
  exists e: EntryIndex do entry_valid[e] & entry[e].phase = PHASE_SET end;

cover "request in its input slot while one entry is free"
  slot_count > 0
  & exists e: EntryIndex do
      !entry_valid[e] & forall f: EntryIndex do f = e | entry_valid[f] end
    end;

cover "back-invalidation in flight"
  exists e: EntryIndex do
    entry_valid[e] & entry[e].kind = KIND_BACKINV & entry[e].phase = PHASE_ACTIVE
  end;

cover "request waiting behind a tag clear"
  exists e: EntryIndex do exists f: EntryIndex do
    entry_valid[e] & entry_valid[f] & entry[e].phase = PHASE_LINE
    & entry[e].behind = f & entry[f].phase = PHASE_CLEAR
  end end;

cover "full table with every way of set 0 held"
  (forall e: EntryIndex do entry_valid[e] end)
  & forall w: Way do
      exists e: EntryIndex do
        holds_way(entry[e]) & set_of(entry[e].line) = 0 & entry[e].way = w
      end
    end;
