-- Directory protocol message model

const
  CORE_COUNT: 3;
  LINE_COUNT: 2;
  WAY_COUNT: 1;
  ENTRY_COUNT: 3;

  -- An entry woken from its line's chain takes over the way of the entry
  -- that ended, so victim choice cannot evict its line before the replay.
  -- False gives the table as written, which lets a younger request of the
  -- line overtake an older one.
  WOKEN_ENTRY_HOLDS_WAY: true;

  -- Each core has at most one request outstanding, over both lines.
  ONE_REQUEST_PER_CORE: true;

type
  Core: scalarset(CORE_COUNT);
  Line: scalarset(LINE_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Way: 0..WAY_COUNT-1;
  WayOrNone: -1..WAY_COUNT-1;
  Value: 0..1;
  Count: 0..CORE_COUNT;

  LineState: enum {LINE_I, LINE_S, LINE_M};
  Opcode: enum {GETS, GETM, PUTS, PUTM};
  GrantType: enum {GRANT_S, GRANT_M, GRANT_PUT};

  CoreState: enum {
    CORE_I, CORE_S, CORE_M,
    CORE_IS, CORE_IM, CORE_SM, CORE_SI,
    CORE_MI_WB, CORE_MI, CORE_MI_INV
  };

  Kind: enum {KIND_REQUEST, KIND_BACKINV};
  Phase: enum {PHASE_LINE, PHASE_SET, PHASE_FREE, PHASE_WOKEN, PHASE_ACTIVE,
               PHASE_CLEAR};
  Forward: enum {FORWARD_NONE, FORWARD_AFTER_ACK, FORWARD_SENT, FORWARD_DONE};

  Sharers: array[Core] of boolean;

  TagWay: record
    state: LineState;
    line: Line;
    sharers: Sharers;
  end;

  EntryRecord: record
    kind: Kind;
    line: Line;
    core: Core;
    opcode: Opcode;
    phase: Phase;
    behind: Entry;
    way: Way;
    acks: Count;
    forward: Forward;
    grant: GrantType;
  end;

  Invalidation: record
    entry: Entry;
    owner: boolean;
  end;

  CoreLine: record
    state: CoreState;
    value: Value;
    filled: boolean;
    granted: boolean;
    stale: boolean;
    deferred: Entry;
  end;

var
  -- directory
  tag: array[Way] of TagWay;
  entry_valid: array[Entry] of boolean;
  entry: array[Entry] of EntryRecord;
  older: array[Entry] of array[Entry] of boolean;

  -- networks, one slot per source and destination pair
  request_net: array[Core] of array[Line] of Opcode;
  inv_net: array[Core] of array[Line] of Invalidation;
  ack_net: array[Core] of array[Line] of Entry;
  grant_net: array[Core] of array[Line] of GrantType;
  completion_net: array[Entry] of boolean;
  data_net: array[Core] of array[Line] of Value;
  writeback_net: array[Core] of array[Line] of Value;

  -- LLC and the value last stored by any core
  memory: array[Line] of Value;
  last_write: array[Line] of Value;

  cores: array[Core] of array[Line] of CoreLine;

  -- no new requests once set, so every state must drain to idle
  draining: boolean;

-- Table helpers

function hit_way(l: Line): WayOrNone;
begin
  for w: Way do
    if tag[w].state != LINE_I & tag[w].line = l then
      return w;
    end;
  end;
  return -1;
end;

function way_held(w: Way; self: Entry): boolean;
begin
  return exists e: Entry do
    entry_valid[e] & e != self & !isundefined(entry[e].way) & entry[e].way = w
  end;
end;

function free_entry_exists(): boolean;
begin
  return exists e: Entry do !entry_valid[e] end;
end;

-- A woken entry replays before the next new request. A tag clear is not
-- counted, because a request of the line can enter the pipeline while the
-- put is still in it.
function replay_due(): boolean;
begin
  return exists e: Entry do
    entry_valid[e] & entry[e].phase = PHASE_WOKEN
  end;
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

procedure send_invalidations(e: Entry; l: Line; mask: Sharers; owner: boolean);
begin
  for c: Core do
    if mask[c] then
      assert isundefined(inv_net[c][l].entry) "second invalidation to one core";
      inv_net[c][l].entry := e;
      inv_net[c][l].owner := owner;
    end;
  end;
end;

-- The LLC serves a read to core as it is issued. No core can hold the line
-- in M from then until the grant, so a later read returns the same data.
procedure send_forward(e: Entry);
var l: Line;
    c: Core;
begin
  l := entry[e].line;
  c := entry[e].core;
  for d: Core do
    assert isundefined(writeback_net[d][l]) "read to core while a write-back is in flight";
    assert cores[d][l].state != CORE_M "read to core while a core holds M";
  end;
  assert memory[l] = last_write[l] "read to core returns stale data";
  assert isundefined(data_net[c][l]) "second data message to one request";
  data_net[c][l] := memory[l];
  completion_net[e] := true;
  entry[e].forward := FORWARD_SENT;
end;

procedure send_grant(c: Core; l: Line; g: GrantType);
begin
  assert isundefined(grant_net[c][l]) "second grant to one request";
  grant_net[c][l] := g;
end;

procedure allocate(e: Entry; l: Line);
begin
  for f: Entry do
    older[e][f] := entry_valid[f] & entry[f].line = l;
  end;
  entry_valid[e] := true;
  entry[e].line := l;
end;

procedure end_entry(e: Entry);
begin
  if entry[e].kind = KIND_REQUEST & !isundefined(entry[e].grant) then
    if entry[e].grant != GRANT_PUT then
      assert tag[entry[e].way].state != LINE_I & tag[entry[e].way].line = entry[e].line
             & tag[entry[e].way].sharers[entry[e].core] "grant to a core that the tags do not list";
    end;
    send_grant(entry[e].core, entry[e].line, entry[e].grant);
  end;

  -- wake the next entry of the line, and every parked entry
  for f: Entry do
    if entry_valid[f] & f != e then
      if entry[f].phase = PHASE_LINE & entry[f].behind = e then
        entry[f].phase := PHASE_WOKEN;
        undefine entry[f].behind;
        if WOKEN_ENTRY_HOLDS_WAY & entry[e].kind = KIND_REQUEST
           & !isundefined(entry[e].way) then
          entry[f].way := entry[e].way;
        end;
      elsif entry[f].phase = PHASE_SET | entry[f].phase = PHASE_FREE then
        entry[f].phase := PHASE_WOKEN;
      end;
    end;
  end;

  entry_valid[e] := false;
  undefine entry[e];
  for f: Entry do
    older[e][f] := false;
    older[f][e] := false;
  end;
end;

procedure try_end(e: Entry);
begin
  if entry[e].phase = PHASE_ACTIVE
     & entry[e].acks = 0
     & (entry[e].forward = FORWARD_NONE | entry[e].forward = FORWARD_DONE) then
    end_entry(e);
  end;
end;

-- Lookup of a request against the tags, as a new request or as a replay

procedure perform(e: Entry);
var
  l: Line;
  r: Core;
  w: WayOrNone;
  old_state: LineState;
  old_sharers: Sharers;
  mask: Sharers;
  was_sharer: boolean;
  done: boolean;
  allocated: boolean;
  v: WayOrNone;
begin
  l := entry[e].line;
  r := entry[e].core;
  done := false;
  allocated := false;

  -- check the order of the line
  for f: Entry do
    if entry_valid[f] & f != e & entry[f].line = l & older[e][f] then
      error "request performed ahead of an older entry of its line";
    end;
  end;

  w := hit_way(l);
  undefine entry[e].way;
  entry[e].phase := PHASE_ACTIVE;
  entry[e].acks := 0;
  entry[e].forward := FORWARD_NONE;

  -- puts
  if entry[e].opcode = PUTS | entry[e].opcode = PUTM then
    entry[e].grant := GRANT_PUT;
    if w = -1 then
      end_entry(e);
    elsif tag[w].sharers[r] & tag[w].state = LINE_S & entry[e].opcode = PUTM then
      error "PutM from a sharer of a line in S has no row";
    elsif tag[w].sharers[r] & tag[w].state = LINE_M & entry[e].opcode = PUTS then
      error "PutS from the owner of a line in M has no row";
    elsif tag[w].sharers[r] then
      entry[e].way := w;
      tag[w].sharers[r] := false;
      if popcount(tag[w].sharers) = 0 then
        send_grant(r, l, GRANT_PUT);
        undefine entry[e].grant;
        entry[e].phase := PHASE_CLEAR;
      else
        end_entry(e);
      end;
    else
      end_entry(e);
    end;
    done := true;
  end;

  -- miss: victim, or park
  if !done & w = -1 then
    v := -1;
    for x: Way do
      if v = -1 & tag[x].state = LINE_I & !way_held(x, e) then v := x; end;
    end;
    for x: Way do
      if v = -1 & !way_held(x, e) then v := x; end;
    end;

    if v = -1 then
      entry[e].phase := PHASE_SET;
      done := true;
    elsif tag[v].state != LINE_I & !free_entry_exists() then
      entry[e].phase := PHASE_FREE;
      done := true;
    else
      if tag[v].state != LINE_I then
        for b: Entry do
          if !allocated & !entry_valid[b] then
            allocate(b, tag[v].line);
            entry[b].kind := KIND_BACKINV;
            entry[b].phase := PHASE_ACTIVE;
            entry[b].way := v;
            entry[b].acks := popcount(tag[v].sharers);
            entry[b].forward := FORWARD_NONE;
            assert entry[b].acks > 0 "victim without sharers";
            send_invalidations(b, tag[v].line, tag[v].sharers,
                               tag[v].state = LINE_M);
            allocated := true;
          end;
        end;
      end;
      tag[v].state := LINE_I;
      tag[v].line := l;
      for c: Core do tag[v].sharers[c] := false; end;
      w := v;
    end;
  end;

  -- protocol table rows of GetS and GetM
  if !done then
    entry[e].way := w;
    old_state := tag[w].state;
    old_sharers := tag[w].sharers;
    was_sharer := old_sharers[r];
    for c: Core do tag[w].sharers[c] := false; end;
    tag[w].line := l;

    if entry[e].opcode = GETS then
      entry[e].grant := GRANT_S;
      tag[w].state := LINE_S;
      if old_state = LINE_S then
        tag[w].sharers := old_sharers;
      end;
      tag[w].sharers[r] := true;
    else
      entry[e].grant := GRANT_M;
      tag[w].state := LINE_M;
      tag[w].sharers[r] := true;
    end;

    if old_state = LINE_M & !was_sharer then
      send_invalidations(e, l, old_sharers, true);
      entry[e].acks := 1;
      entry[e].forward := FORWARD_AFTER_ACK;
    elsif old_state = LINE_S & entry[e].opcode = GETM then
      mask := old_sharers;
      mask[r] := false;
      entry[e].acks := popcount(mask);
      send_invalidations(e, l, mask, false);
      if !was_sharer then
        send_forward(e);
      end;
    else
      send_forward(e);
    end;

    try_end(e);
  end;
end;

-- Start state

startstate "idle"
begin
  for w: Way do
    tag[w].state := LINE_I;
    undefine tag[w].line;
    for c: Core do tag[w].sharers[c] := false; end;
  end;
  for e: Entry do
    entry_valid[e] := false;
    completion_net[e] := false;
    for f: Entry do older[e][f] := false; end;
  end;
  undefine entry;
  undefine request_net;
  undefine inv_net;
  undefine ack_net;
  undefine grant_net;
  undefine data_net;
  undefine writeback_net;
  for l: Line do
    memory[l] := 0;
    last_write[l] := 0;
  end;
  draining := false;
  undefine cores;
  for c: Core do
    for l: Line do
      cores[c][l].state := CORE_I;
    end;
  end;
end;

-- Directory

ruleset c: Core; l: Line; e: Entry do
  rule "directory takes a request"
    !isundefined(request_net[c][l]) & !entry_valid[e] & !replay_due()
  ==>
  var youngest: Entry;
  begin
    allocate(e, l);
    entry[e].kind := KIND_REQUEST;
    entry[e].core := c;
    entry[e].opcode := request_net[c][l];
    undefine request_net[c][l];

    -- wait behind the youngest entry of the line
    undefine youngest;
    for f: Entry do
      if entry_valid[f] & f != e & entry[f].line = l then
        if !exists g: Entry do
             entry_valid[g] & g != e & g != f & entry[g].line = l & older[g][f]
           end then
          youngest := f;
        end;
      end;
    end;
    if isundefined(youngest) then
      perform(e);
    else
      entry[e].phase := PHASE_LINE;
      entry[e].behind := youngest;
    end;
  end;
end;

ruleset e: Entry do
  rule "directory replays a woken entry"
    entry_valid[e] & entry[e].phase = PHASE_WOKEN
  ==>
  begin
    perform(e);
  end;

  rule "directory clears the way of a put"
    entry_valid[e] & entry[e].phase = PHASE_CLEAR
  ==>
  begin
    tag[entry[e].way].state := LINE_I;
    undefine tag[entry[e].way].line;
    end_entry(e);
  end;

  rule "directory takes a completion"
    completion_net[e]
  ==>
  begin
    completion_net[e] := false;
    assert entry_valid[e] & entry[e].forward = FORWARD_SENT "unexpected completion";
    entry[e].forward := FORWARD_DONE;
    try_end(e);
  end;
end;

ruleset c: Core; l: Line do
  rule "directory takes an ack"
    !isundefined(ack_net[c][l])
  ==>
  var e: Entry;
  begin
    e := ack_net[c][l];
    undefine ack_net[c][l];
    assert entry_valid[e] & entry[e].phase = PHASE_ACTIVE "ack for an idle entry";
    assert entry[e].acks > 0 "ack beyond the count";
    entry[e].acks := entry[e].acks - 1;
    if entry[e].acks = 0
       & entry[e].forward = FORWARD_AFTER_ACK then
      send_forward(e);
    end;
    try_end(e);
  end;
end;

-- Cores

function core_busy(c: Core): boolean;
begin
  return exists l: Line do
    cores[c][l].state != CORE_I & cores[c][l].state != CORE_S
    & cores[c][l].state != CORE_M
  end;
end;

function may_request(c: Core): boolean;
begin
  return !draining & (!ONE_REQUEST_PER_CORE | !core_busy(c));
end;

procedure send_request(c: Core; l: Line; op: Opcode);
begin
  assert isundefined(request_net[c][l]) "second request from one core";
  request_net[c][l] := op;
end;

procedure send_ack(c: Core; l: Line; e: Entry);
begin
  assert isundefined(ack_net[c][l]) "second ack from one core";
  ack_net[c][l] := e;
end;

procedure send_writeback(c: Core; l: Line);
begin
  writeback_net[c][l] := cores[c][l].value;
end;

procedure writeback_ack(c: Core; l: Line);
begin
  alias p: cores[c][l] do
    undefine p.value;
    switch p.state
    case CORE_MI_WB:
      if isundefined(p.deferred) then
        send_request(c, l, PUTM);
        p.state := CORE_MI;
      else
        send_ack(c, l, p.deferred);
        undefine p.deferred;
        p.state := CORE_I;
      end;
    case CORE_MI_INV:
      send_ack(c, l, p.deferred);
      undefine p.deferred;
      p.state := CORE_I;
    else
      error "write-back ack in an unexpected state";
    end;
  end;
end;

procedure fill(c: Core; l: Line);
begin
  alias p: cores[c][l] do
    if p.state = CORE_IS then
      if p.stale then
        p.state := CORE_I;
        undefine p.value;
      else
        p.state := CORE_S;
      end;
    else
      p.state := CORE_M;
    end;
    undefine p.filled;
    undefine p.granted;
    undefine p.stale;
  end;
end;

ruleset c: Core; l: Line do
  alias p: cores[c][l] do

    rule "core loads"
      p.state = CORE_I & may_request(c)
    ==>
    begin
      send_request(c, l, GETS);
      p.state := CORE_IS;
      p.filled := false;
      p.granted := false;
      p.stale := false;
    end;

    rule "core stores from I"
      p.state = CORE_I & may_request(c)
    ==>
    begin
      send_request(c, l, GETM);
      p.state := CORE_IM;
      p.filled := false;
      p.granted := false;
    end;

    rule "core stores from S"
      p.state = CORE_S & may_request(c)
    ==>
    begin
      send_request(c, l, GETM);
      p.state := CORE_SM;
    end;

    rule "core evicts S"
      p.state = CORE_S & may_request(c)
    ==>
    begin
      send_request(c, l, PUTS);
      p.state := CORE_SI;
      undefine p.value;
    end;

    rule "core stores in M"
      p.state = CORE_M & !draining
    ==>
    begin
      p.value := 1 - p.value;
      last_write[l] := p.value;
    end;

    rule "core evicts M"
      p.state = CORE_M & isundefined(p.deferred) & may_request(c)
    ==>
    begin
      send_writeback(c, l);
      p.state := CORE_MI_WB;
    end;

    rule "core gives up M for a held invalidation"
      p.state = CORE_M & !isundefined(p.deferred)
    ==>
    begin
      send_writeback(c, l);
      p.state := CORE_MI_INV;
    end;

    rule "core takes an invalidation"
      !isundefined(inv_net[c][l].entry)
    ==>
    var e: Entry;
        owner: boolean;
    begin
      e := inv_net[c][l].entry;
      owner := inv_net[c][l].owner;
      undefine inv_net[c][l];

      if !owner then
        switch p.state
        case CORE_S:
          send_ack(c, l, e);
          p.state := CORE_I;
          undefine p.value;
        case CORE_SM:
          send_ack(c, l, e);
          p.state := CORE_IM;
          undefine p.value;
          p.filled := false;
          p.granted := false;
        case CORE_SI:
          send_ack(c, l, e);
        case CORE_IS:
          send_ack(c, l, e);
          p.stale := true;
        else
          error "sharer invalidation in an unexpected state";
        end;
      else
        switch p.state
        case CORE_M:
          send_writeback(c, l);
          p.state := CORE_MI_INV;
          p.deferred := e;
        case CORE_MI_WB:
          p.deferred := e;
        case CORE_MI:
          send_ack(c, l, e);
        case CORE_IM, CORE_SM:
          assert isundefined(p.deferred) "second owner invalidation";
          p.deferred := e;
        else
          error "owner invalidation in an unexpected state";
        end;
      end;
    end;

    rule "core takes data"
      !isundefined(data_net[c][l])
    ==>
    begin
      assert p.state = CORE_IS | p.state = CORE_IM "data in an unexpected state";
      assert !p.filled "second data message";
      p.value := data_net[c][l];
      undefine data_net[c][l];
      p.filled := true;
      if p.granted then
        fill(c, l);
      end;
    end;

    rule "core takes a grant"
      !isundefined(grant_net[c][l])
    ==>
    var g: GrantType;
    begin
      g := grant_net[c][l];
      undefine grant_net[c][l];
      switch g
      case GRANT_S:
        assert p.state = CORE_IS "grant S in an unexpected state";
        p.granted := true;
        if p.filled then fill(c, l); end;
      case GRANT_M:
        if p.state = CORE_SM then
          p.state := CORE_M;
        else
          assert p.state = CORE_IM "grant M in an unexpected state";
          p.granted := true;
          if p.filled then fill(c, l); end;
        end;
      case GRANT_PUT:
        assert p.state = CORE_SI | p.state = CORE_MI "put ack in an unexpected state";
        p.state := CORE_I;
      end;
    end;

  end;
end;

-- LLC

ruleset c: Core; l: Line do
  rule "LLC takes a write-back"
    !isundefined(writeback_net[c][l])
  ==>
  begin
    memory[l] := writeback_net[c][l];
    undefine writeback_net[c][l];
    writeback_ack(c, l);
  end;
end;

-- Properties

invariant "single owner"
  forall l: Line do
    forall c: Core do
      cores[c][l].state = CORE_M ->
        forall d: Core do
          d = c | (cores[d][l].state != CORE_M & cores[d][l].state != CORE_S
                   & cores[d][l].state != CORE_SM)
        end
    end
  end;

invariant "copies hold the last value written"
  forall l: Line do
    forall c: Core do
      (cores[c][l].state = CORE_S | cores[c][l].state = CORE_SM
       | cores[c][l].state = CORE_M)
      -> cores[c][l].value = last_write[l]
    end
  end;

function idle(): boolean;
begin
  return forall e: Entry do !entry_valid[e] end
  & forall c: Core do
      forall l: Line do
        (cores[c][l].state = CORE_I | cores[c][l].state = CORE_S
         | cores[c][l].state = CORE_M)
        & isundefined(cores[c][l].deferred)
        & isundefined(request_net[c][l])
        & isundefined(inv_net[c][l].entry)
        & isundefined(ack_net[c][l])
        & isundefined(grant_net[c][l])
        & isundefined(data_net[c][l])
        & isundefined(writeback_net[c][l])
      end
    end;
end;

-- Races that the run must reach

cover "invalidation ahead of its grant S"
  exists c: Core do exists l: Line do
    cores[c][l].state = CORE_IS & cores[c][l].stale
  end end;

cover "owner invalidation held until the grant M"
  exists c: Core do exists l: Line do
    (cores[c][l].state = CORE_IM | cores[c][l].state = CORE_SM)
    & !isundefined(cores[c][l].deferred)
  end end;

cover "owner invalidation during an eviction write-back"
  exists c: Core do exists l: Line do
    cores[c][l].state = CORE_MI_WB & !isundefined(cores[c][l].deferred)
  end end;

cover "PutM that crossed an invalidation"
  exists c: Core do exists l: Line do
    !isundefined(request_net[c][l]) & request_net[c][l] = PUTM
    & cores[c][l].state = CORE_MI
    & !exists w: Way do tag[w].state = LINE_M & tag[w].line = l & tag[w].sharers[c] end
  end end;

cover "back-invalidation of a line in M"
  exists c: Core do exists l: Line do
    !isundefined(inv_net[c][l].entry) & inv_net[c][l].owner
    & entry[inv_net[c][l].entry].kind = KIND_BACKINV
  end end;

cover "upgrade that invalidates another sharer"
  exists e: Entry do
    entry_valid[e] & entry[e].kind = KIND_REQUEST & entry[e].phase = PHASE_ACTIVE
    & entry[e].opcode = GETM
    & entry[e].acks > 0 & entry[e].forward = FORWARD_NONE
  end;

cover "miss parked on its set"
  exists e: Entry do entry_valid[e] & entry[e].phase = PHASE_SET end;

cover "request waiting behind a tag clear"
  exists e: Entry do exists f: Entry do
    entry_valid[e] & entry_valid[f] & entry[e].phase = PHASE_LINE
    & entry[e].behind = f & entry[f].phase = PHASE_CLEAR
  end end;

cover "chain of three requests"
  exists e: Entry do exists f: Entry do
    entry_valid[e] & entry_valid[f] & entry[e].phase = PHASE_LINE
    & entry[e].behind = f & entry[f].phase = PHASE_LINE
  end end;

-- Deadlock freedom: once draining starts, a state that only repeats itself
-- is an error unless everything is idle.
rule "start draining"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & idle()
==>
begin
  draining := false;
end;
