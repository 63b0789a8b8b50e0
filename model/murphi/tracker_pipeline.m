-- Tracker pipeline T0 and T1, one clock edge per "clock" rule

const
  -- rule switches, all true for the design as specified
  REPLAY_WITH_T0: true;
  WAKE_CHECK_NEXT_CYCLE: true;
  WAKE_TAKES_PORT_SLOT: true;
  PAIR_BLOCKS_BANK: true;
  FREE_AT_PAYLOAD_READ: true;
  REPLAY_PRIORITY: true;
  SET_RESERVATION: true;
  T1_BYPASS: true;
  PARKING: true;
  PARK_ONLY_WITHOUT_ROOM: true;
  PARK_OUT_OF_COMPARE: true;
  WAKE_AT_PARK: true;
  PARK_BLOCKS_BANK: true;
  PARK_WRITE_BLOCKS_BANK: true;

  -- bank of line C: 0 gives bank conflicts, 1 gives parallel banks
  C_BANK: 1;

  -- response room: 0 keeps it high, 1 lets any offered completion find none,
  -- 2 gives port 1 room always and port 0 never, as when its link withholds S2M credits
  RESPONSE_ROOM: 1;

  -- completion choices per bank in a clock, one where they cannot differ
  BANK0_CHOICES: (RESPONSE_ROOM = 0 ? 1 : (RESPONSE_ROOM = 2 ? 3 : 5));
  BANK1_CHOICES: (C_BANK = 0 ? 1 : BANK0_CHOICES);

  -- sizes
  CQ_DEPTH: 2;
  ISSUE_DEPTH: 8;
  ISSUE_ROOM: 4;
  OVERTAKE_LIMIT: 2;
  REQUESTS: 4;

type
  port_t: 0..1;
  line_t: 0..2;
  set_t: 0..1;
  way_t: 0..1;
  bank_t: 0..1;
  entry_id: 0..3;
  bit_t: 0..1;
  seq_t: 0..3;
  -- 0 is no request, else line + 1
  offer_t: 0..3;
  action_t: 0..4;
  bank0_choice_t: 0..BANK0_CHOICES-1;
  bank1_choice_t: 0..BANK1_CHOICES-1;
  phase_t: enum { FREE, WAITING, WOKEN, WAKING, QUEUED, DONE, PARKED };

  request_t: record
    valid: boolean;
    line: line_t;
    seq: seq_t;
    replayed: boolean;
  end;

  entry_t: record
    phase: phase_t;
    port: port_t;
    value: bit_t;
    fresh: boolean;
    late: boolean;
  end;

  completion_queue_t: record
    count: 0..CQ_DEPTH;
    slot: array [0..CQ_DEPTH-1] of entry_id;
  end;

  freed_t: record
    valid: boolean;
    id: entry_id;
  end;

  reservation_t: record
    valid: boolean;
    set: set_t;
  end;

var
  t0: array [port_t] of request_t;
  t1: array [port_t] of request_t;
  held: array [port_t] of request_t;
  row_match: array [port_t] of array [way_t] of boolean;
  ent: array [entry_id] of entry_t;
  tags: array [entry_id] of line_t;
  blocked: array [bank_t] of boolean;
  cq: array [bank_t] of completion_queue_t;
  freed: array [bank_t] of freed_t;
  park_write: array [bank_t] of freed_t;
  park_check: array [bank_t] of freed_t;
  almost_full: boolean;
  priority: port_t;
  reserved: array [port_t] of reservation_t;
  memory: array [line_t] of bit_t;
  version: array [line_t] of bit_t;
  overtaken: array [port_t] of 0..OVERTAKE_LIMIT;
  sent: 0..REQUESTS;

-- lines A and B share bank 0 set 0, line C has a set of its own
function set_of(l: line_t): set_t;
begin
  if l <= 1 then return 0; endif;
  return 1;
end;

function bank_of(s: set_t): bank_t;
begin
  if s = 0 then return 0; endif;
  return C_BANK;
end;

function set_of_entry(e: entry_id): set_t;
begin
  return e / 2;
end;

function other_way(e: entry_id): entry_id;
begin
  if e % 2 = 0 then return e + 1; endif;
  return e - 1;
end;

function in_completion_queue(e: entry_id): boolean;
begin
  for b: bank_t do
    for i: 0..CQ_DEPTH-1 do
      if i < cq[b].count then
        if cq[b].slot[i] = e then return true; endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function waits_replayed(r: request_t; s: set_t): boolean;
begin
  if !r.valid then return false; endif;
  return r.replayed & set_of(r.line) = s;
end;

function bank_of_entry(e: entry_id): bank_t;
begin
  return bank_of(set_of_entry(e));
end;

-- parked lines are done at the member
function line_idle(l: line_t): boolean;
begin
  for x: entry_id do
    if ent[x].phase != FREE & ent[x].phase != PARKED then
      if tags[x] = l then return false; endif;
    endif;
  endfor;
  return true;
end;

function parked_count(b: bank_t): 0..4;
var
  count: 0..4;
begin
  count := 0;
  for x: entry_id do
    if ent[x].phase = PARKED & bank_of_entry(x) = b then count := count + 1; endif;
  endfor;
  return count;
end;

-- the lowest or the highest parked entry of a bank
function parked_entry(b: bank_t; highest: boolean): entry_id;
var
  found: entry_id;
begin
  undefine found;
  for x: entry_id do
    if ent[x].phase = PARKED & bank_of_entry(x) = b then
      if highest | isundefined(found) then found := x; endif;
    endif;
  endfor;
  return found;
end;

-- 0 grants nothing, 1 grants the queue head, 2 parks it, 3 and 4 grant the lowest and the
-- highest parked entry
function action_choice(b: bank_t; a: action_t): boolean;
var
  h: entry_id;
begin
  if a >= 3 then
    if RESPONSE_ROOM != 1 then return false; endif;
    return parked_count(b) > a - 3;
  endif;
  if RESPONSE_ROOM = 0 then return true; endif;
  if cq[b].count = 0 then return a = 0; endif;
  h := cq[b].slot[0];
  if ent[h].phase != DONE then return a = 1; endif;
  if RESPONSE_ROOM = 2 & ent[h].port = 1 then
    return a = 1 | (a = 2 & PARKING & !PARK_ONLY_WITHOUT_ROOM);
  endif;
  if a = 2 then return PARKING; endif;
  return RESPONSE_ROOM = 1 | a = 0;
end;

function in_flight(e: entry_id): boolean;
begin
  return ent[e].phase != FREE & ent[e].phase != WAITING & ent[e].phase != PARKED;
end;

function check_due(f: freed_t; e: entry_id): boolean;
begin
  if !f.valid then return false; endif;
  return f.id = e;
end;

procedure free_entry(e: entry_id);
begin
  undefine ent[e];
  ent[e].phase := FREE;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

-- one clock edge, with what each ingress offers and what each bank does with its
-- completions in this cycle
procedure clock(offer0: offer_t; offer1: offer_t; action0: action_t; action1: action_t);
var
  old_ent: array [entry_id] of entry_t;
  old_tags: array [entry_id] of line_t;
  writes: array [bank_t] of 0..4;
  read_used: array [bank_t] of boolean;
  new_this_cycle: array [entry_id] of boolean;
  replay: array [port_t] of boolean;
  allocated: array [port_t] of boolean;
  alloc_set: array [port_t] of set_t;
  granted: array [port_t] of boolean;
  eligible: array [port_t] of boolean;
  bank_taken: array [bank_t] of boolean;
  new_blocked: array [bank_t] of boolean;
  new_freed: array [bank_t] of freed_t;
  new_park_write: array [bank_t] of freed_t;
  new_park_check: array [bank_t] of freed_t;
  park_hold: array [bank_t] of boolean;
  action: array [bank_t] of action_t;
  serve: boolean;
  park: boolean;
  new_priority: port_t;
  next_t0: array [port_t] of request_t;
  next_t1: array [port_t] of request_t;
  next_held: array [port_t] of request_t;
  next_row: array [port_t] of array [way_t] of boolean;
  pushes: 0..6;
  slots: 0..2;
  first: port_t;
  p: port_t;
  q: port_t;
  l: line_t;
  s: set_t;
  b: bank_t;
  e: entry_id;
  o: entry_id;
  hits: 0..2;
  hit_way: way_t;
  free_way: way_t;
  has_free: boolean;
  valid_way: boolean;
  match: boolean;
  target: entry_id;
  queued: 0..6;
  wake_found: boolean;
  loser: port_t;
  choice: offer_t;
  x0: port_t;
begin
  old_ent := ent;
  old_tags := tags;
  pushes := 0;
  new_priority := priority;
  action[0] := action0;
  action[1] := action1;
  -- room always high
  for x: bank_t do
    if RESPONSE_ROOM = 0 & cq[x].count > 0 then
      action[x] := 1;
    endif;
  endfor;
  for x: bank_t do
    writes[x] := 0;
    park_hold[x] := false;
    undefine new_park_write[x];
    new_park_write[x].valid := false;
    undefine new_park_check[x];
    new_park_check[x].valid := false;
    read_used[x] := false;
    bank_taken[x] := false;
    new_blocked[x] := false;
    undefine new_freed[x];
    new_freed[x].valid := false;
  endfor;
  for x: entry_id do
    new_this_cycle[x] := false;
  endfor;
  for x: port_t do
    replay[x] := false;
    allocated[x] := false;
    granted[x] := false;
    undefine alloc_set[x];
  endfor;

  -- deferred payload writes of last cycle's same-set pair
  for x: entry_id do
    if ent[x].phase != FREE then
      if ent[x].late then
        writes[bank_of(set_of_entry(x))] := writes[bank_of(set_of_entry(x))] + 1;
        ent[x].late := false;
      endif;
      ent[x].fresh := false;
    endif;
  endfor;

  -- park write of last cycle's park
  for x: bank_t do
    if park_write[x].valid then
      writes[x] := writes[x] + 1;
      park_hold[x] := PARK_WRITE_BLOCKS_BANK;
      new_park_check[x] := park_write[x];
    endif;
  endfor;

  -- wakeup in T1
  for x: entry_id do
    if ent[x].phase = WAKING then
      ent[x].phase := QUEUED;
      pushes := pushes + 1;
    endif;
  endfor;

  -- T1 lookups, priority port first within a same-set pair
  first := 0;
  if t1[0].valid & t1[1].valid then
    if set_of(t1[0].line) = set_of(t1[1].line) then
      first := priority;
    endif;
  endif;
  for i: 0..1 do
    if i = 0 then p := first; else p := 1 - first; endif;
    if t1[p].valid then
      l := t1[p].line;
      s := set_of(l);
      b := bank_of(s);
      hits := 0;
      has_free := false;
      undefine hit_way;
      undefine free_way;
      for w: way_t do
        e := s * 2 + w;
        valid_way := ent[e].phase != FREE;
        if valid_way then
          if new_this_cycle[e] then
            match := tags[e] = l;
          elsif T1_BYPASS & old_ent[e].fresh then
            match := tags[e] = l;
          else
            match := row_match[p][w];
          endif;
          if match then
            hits := hits + 1;
            hit_way := w;
          endif;
        elsif !has_free then
          has_free := true;
          free_way := w;
        endif;
      endfor;

      undefine target;
      if hits = 0 & has_free then
        target := s * 2 + free_way;
      elsif hits = 1 then
        if ent[s * 2 + 1 - hit_way].phase = FREE then
          target := s * 2 + 1 - hit_way;
        endif;
      endif;

      if isundefined(target) then
        replay[p] := true;
      else
        -- allocate a head or a waiter
        if t1[p].seq != 0 then
          error "port order: a request allocated ahead of an older request of its port";
        endif;
        if in_completion_queue(target) then
          error "payload row overwritten before its completion read";
        endif;
        allocated[p] := true;
        alloc_set[p] := s;
        -- the port matters only when room goes by port, and leaving it undefined
        -- otherwise keeps the other runs at their size
        if RESPONSE_ROOM = 2 then
          ent[target].port := p;
        endif;
        ent[target].value := version[l];
        version[l] := 1 - version[l];
        ent[target].fresh := true;
        ent[target].late := false;
        tags[target] := l;
        new_this_cycle[target] := true;
        if hits = 0 then
          ent[target].phase := QUEUED;
          pushes := pushes + 1;
        else
          ent[target].phase := WAITING;
        endif;
        if writes[b] >= 1 & i = 1 & allocated[first] & alloc_set[first] = s then
          ent[target].late := true;
        else
          writes[b] := writes[b] + 1;
        endif;
      endif;
    endif;
  endfor;

  if pushes > 2 then
    error "more than two issue queue pushes in one cycle";
  endif;
  for x: bank_t do
    if writes[x] > 1 then
      error "two payload writes in one cycle on a single-port array";
    endif;
  endfor;

  -- completion reads take the payload port left by writes
  for x: bank_t do
    if writes[x] = 0 & action[x] >= 3 then
      e := parked_entry(x, action[x] = 4);
      read_used[x] := true;
      free_entry(e);
      new_freed[x].valid := true;
      new_freed[x].id := e;

    -- the queue head is read whenever it is offered, granted or not
    elsif writes[x] = 0 & cq[x].count > 0 then
      e := cq[x].slot[0];
      read_used[x] := true;
      serve := action[x] = 1;
      park := action[x] = 2;
      if RESPONSE_ROOM = 2 & park then
        serve := ent[e].port = 1;
      endif;
      if serve & park then
        error "completion parked and granted in one cycle";
      endif;
      if serve | park then
        for i: 0..CQ_DEPTH-2 do
          if i + 1 < cq[x].count then
            cq[x].slot[i] := cq[x].slot[i + 1];
          endif;
        endfor;
        cq[x].count := cq[x].count - 1;
        undefine cq[x].slot[cq[x].count];
      endif;
      if serve & FREE_AT_PAYLOAD_READ then
        free_entry(e);
        new_freed[x].valid := true;
        new_freed[x].id := e;
      endif;
      if park then
        ent[e].phase := PARKED;
        new_park_write[x].valid := true;
        new_park_write[x].id := e;
        park_hold[x] := PARK_BLOCKS_BANK;
      endif;
    endif;
  endfor;

  -- wakeup check on the other way of a freed entry
  for x: bank_t do
    if WAKE_CHECK_NEXT_CYCLE then
      if freed[x].valid then
        o := other_way(freed[x].id);
        if old_ent[o].phase = WAITING then
          ent[o].phase := WOKEN;
        endif;
      endif;
    else
      if new_freed[x].valid then
        o := other_way(new_freed[x].id);
        if old_ent[o].phase = WAITING then
          ent[o].phase := WOKEN;
        endif;
      endif;
    endif;
  endfor;
  if !WAKE_CHECK_NEXT_CYCLE then
    for x: bank_t do
      undefine new_freed[x];
      new_freed[x].valid := false;
    endfor;
  endif;

  -- wakeup check on the other way of a parked entry, after its park write
  for x: bank_t do
    if WAKE_AT_PARK & park_check[x].valid then
      o := other_way(park_check[x].id);
      if old_ent[o].phase = WAITING then
        ent[o].phase := WOKEN;
      endif;
    endif;
  endfor;

  -- T0 wakeup grant, lowest entry first
  slots := 2;
  wake_found := false;
  for x: entry_id do
    if !wake_found & old_ent[x].phase = WOKEN & !almost_full then
      b := bank_of(set_of_entry(x));
      if !blocked[b] & !park_hold[b] then
        wake_found := true;
        bank_taken[b] := true;
        if WAKE_TAKES_PORT_SLOT then
          slots := 1;
        endif;
        -- a wakeup that loses the payload port keeps its claim and retries
        if writes[b] = 0 & !read_used[b] then
          ent[x].phase := WAKING;
        endif;
      endif;
    endif;
  endfor;

  -- T0 port grants
  for x: port_t do
    eligible[x] := false;
    if t0[x].valid & !almost_full then
      b := bank_of(set_of(t0[x].line));
      eligible[x] := !blocked[b] & !park_hold[b] & !bank_taken[b] & cq[b].count < CQ_DEPTH;
      if reserved[1 - x].valid then
        if reserved[1 - x].set = set_of(t0[x].line) then
          eligible[x] := false;
        endif;
      endif;
    endif;
  endfor;
  if eligible[0] & eligible[1] then
    loser := 1 - priority;
    if bank_of(set_of(t0[0].line)) = bank_of(set_of(t0[1].line)) then
      if set_of(t0[0].line) = set_of(t0[1].line) & slots = 2 then
        granted[0] := true;
        granted[1] := true;
        if PAIR_BLOCKS_BANK then
          new_blocked[bank_of(set_of(t0[0].line))] := true;
        endif;
      else
        granted[priority] := true;
        new_priority := loser;
      endif;
    elsif slots = 2 then
      granted[0] := true;
      granted[1] := true;
    else
      granted[priority] := true;
      new_priority := loser;
    endif;
  else
    for x: port_t do
      if eligible[x] then
        granted[x] := true;
      endif;
    endfor;
  endif;

  -- a replayed port goes first next time, alternating if both replayed
  if REPLAY_PRIORITY then
    if replay[0] & replay[1] then
      new_priority := 1 - priority;
    elsif replay[0] then
      new_priority := 0;
    elsif replay[1] then
      new_priority := 1;
    endif;
  endif;

  -- a replay reserves its set against the other port until it allocates
  for x: port_t do
    if allocated[x] & reserved[x].valid then
      s := reserved[x].set;
      undefine reserved[x];
      reserved[x].valid := false;
      -- hand the set over to a replayed request of the other port
      if SET_RESERVATION & !reserved[1 - x].valid then
        if waits_replayed(t0[1 - x], s) | waits_replayed(t1[1 - x], s) then
          reserved[1 - x].valid := true;
          reserved[1 - x].set := s;
        endif;
      endif;
    endif;
  endfor;
  if SET_RESERVATION then
    for i: 0..1 do
      if i = 0 then x0 := new_priority; else x0 := 1 - new_priority; endif;
      if replay[x0] & !reserved[x0].valid then
        s := set_of(t1[x0].line);
        if !(reserved[1 - x0].valid & reserved[1 - x0].set = s) then
          reserved[x0].valid := true;
          reserved[x0].set := s;
        endif;
      endif;
    endfor;
  endif;

  -- pipeline registers
  for x: port_t do
    next_t0[x] := t0[x];
    next_held[x] := held[x];
    clear_request(next_t1[x]);
    for w: way_t do
      next_row[x][w] := false;
    endfor;
    if replay[x] & REPLAY_WITH_T0 then
      if held[x].valid then
        error "replay while the replay register is full";
      endif;
      next_t0[x] := t1[x];
      next_t0[x].replayed := true;
      next_held[x] := t0[x];
    else
      if replay[x] then
        if held[x].valid then
          error "replay while the replay register is full";
        endif;
        next_held[x] := t1[x];
        next_held[x].replayed := true;
      endif;
      if granted[x] then
        next_t1[x] := t0[x];
        s := set_of(t0[x].line);
        for w: way_t do
          e := s * 2 + w;
          if !isundefined(old_tags[e]) then
            match := old_tags[e] = t0[x].line;
            -- the parked bit is in the row from the cycle after its park write
            if PARK_OUT_OF_COMPARE & old_ent[e].phase = PARKED then
              if !park_write[bank_of(s)].valid then
                match := false;
              elsif park_write[bank_of(s)].id != e then
                match := false;
              endif;
            endif;
            next_row[x][w] := match;
          endif;
        endfor;
        clear_request(next_t0[x]);
      endif;
      if !next_t0[x].valid & next_held[x].valid then
        next_t0[x] := next_held[x];
        clear_request(next_held[x]);
      endif;
    endif;
  endfor;

  -- order bookkeeping for allocations
  for x: port_t do
    if allocated[x] then
      if next_t0[x].valid then
        if next_t0[x].seq = 0 then error "port order: sequence underflow"; endif;
        next_t0[x].seq := next_t0[x].seq - 1;
      endif;
      if next_t1[x].valid then
        if next_t1[x].seq = 0 then error "port order: sequence underflow"; endif;
        next_t1[x].seq := next_t1[x].seq - 1;
      endif;
      if next_held[x].valid then
        if next_held[x].seq = 0 then error "port order: sequence underflow"; endif;
        next_held[x].seq := next_held[x].seq - 1;
      endif;
    endif;
  endfor;

  -- starvation count of a replayed request
  for x: port_t do
    q := 1 - x;
    if allocated[x] then
      overtaken[x] := 0;
    elsif allocated[q] then
      if waits_replayed(t0[x], alloc_set[q]) | waits_replayed(t1[x], alloc_set[q]) then
        if overtaken[x] = OVERTAKE_LIMIT then
          error "replayed request overtaken too often in its set";
        endif;
        overtaken[x] := overtaken[x] + 1;
      endif;
    endif;
  endfor;

  -- ingress into T0
  for x: port_t do
    if x = 0 then choice := offer0; else choice := offer1; endif;
    if !next_t0[x].valid & !next_held[x].valid & choice != 0 & sent < REQUESTS then
      sent := sent + 1;
      next_t0[x].valid := true;
      next_t0[x].line := choice - 1;
      next_t0[x].replayed := false;
      next_t0[x].seq := 0;
      if next_t1[x].valid then
        next_t0[x].seq := 1;
      endif;
    endif;
  endfor;

  -- idle lines restart from zero, which keeps data values out of the state count
  for x: line_t do
    if line_idle(x) then
      if memory[x] != version[x] then
        error "idle line holds data other than the last accepted write";
      endif;
      memory[x] := 0;
      version[x] := 0;
    endif;
  endfor;

  t0 := next_t0;
  t1 := next_t1;
  held := next_held;
  row_match := next_row;
  priority := new_priority;
  blocked := new_blocked;
  freed := new_freed;
  park_write := new_park_write;
  park_check := new_park_check;

  -- registered almost-full flag
  queued := 0;
  for x: entry_id do
    if ent[x].phase = QUEUED then queued := queued + 1; endif;
  endfor;
  almost_full := queued >= ISSUE_DEPTH - ISSUE_ROOM;
end;

function offers_allowed(offer0: offer_t; offer1: offer_t): boolean;
begin
  return (offer0 = 0 | (!held[0].valid & sent < REQUESTS))
    & (offer1 = 0 | (!held[1].valid & (sent + 1 < REQUESTS | (offer0 = 0 & sent < REQUESTS))));
end;

ruleset offer0: offer_t; offer1: offer_t; action0: bank0_choice_t; action1: bank1_choice_t do
  rule "clock"
    offers_allowed(offer0, offer1) & action_choice(0, action0) & action_choice(1, action1)
  ==>
  begin
    clock(offer0, offer1, action0, action1);
  endrule;
endruleset;

-- member performs a request as a read of the line followed by a write
ruleset e: entry_id do
  rule "member completes" ent[e].phase = QUEUED & cq[bank_of(set_of_entry(e))].count < CQ_DEPTH
    & (FREE_AT_PAYLOAD_READ | !freed[bank_of(set_of_entry(e))].valid) ==>
  var
    b: bank_t;
  begin
    if memory[tags[e]] != ent[e].value then
      error "read returns data other than the last accepted write";
    endif;
    memory[tags[e]] := 1 - ent[e].value;
    undefine ent[e].value;
    b := bank_of_entry(e);
    cq[b].slot[cq[b].count] := e;
    cq[b].count := cq[b].count + 1;
    if FREE_AT_PAYLOAD_READ then
      ent[e].phase := DONE;
    else
      free_entry(e);
      freed[b].valid := true;
      freed[b].id := e;
    endif;
  endrule;
endruleset;

startstate
begin
  for p: port_t do
    clear_request(t0[p]);
    clear_request(t1[p]);
    clear_request(held[p]);
    overtaken[p] := 0;
    undefine reserved[p];
    reserved[p].valid := false;
  endfor;
  for p: port_t do
    for w: way_t do
      row_match[p][w] := false;
    endfor;
  endfor;
  undefine tags;
  for e: entry_id do
    free_entry(e);
  endfor;
  for b: bank_t do
    blocked[b] := false;
    undefine cq[b];
    cq[b].count := 0;
    undefine freed[b];
    freed[b].valid := false;
    undefine park_write[b];
    park_write[b].valid := false;
    undefine park_check[b];
    park_check[b].valid := false;
  endfor;
  almost_full := false;
  priority := 0;
  sent := 0;
  for l: line_t do
    memory[l] := 0;
    version[l] := 0;
  endfor;
endstartstate;

-- at most one issued and one waiting entry per line, parked lines being done at the member
invariant "one owner per line"
  forall l: line_t do
    (forall x: entry_id do
      forall y: entry_id do
        (x != y & in_flight(x) & in_flight(y)) -> tags[x] != l | tags[y] != l
      endforall
    endforall)
    &
    (forall x: entry_id do
      forall y: entry_id do
        (x != y & ent[x].phase = WAITING & ent[y].phase = WAITING)
        -> tags[x] != l | tags[y] != l
      endforall
    endforall)
  endforall;

-- a waiter always has its head in flight, or a wakeup check on it is due
invariant "waiter is woken"
  forall x: entry_id do
    ent[x].phase = WAITING ->
      ((in_flight(other_way(x)) & tags[other_way(x)] = tags[x])
       | check_due(freed[bank_of_entry(x)], other_way(x))
       | check_due(park_write[bank_of_entry(x)], other_way(x))
       | check_due(park_check[bank_of_entry(x)], other_way(x)))
  endforall;

-- The tracker can always drain. Without room for port 0, its lines can still all park and
-- the other port's lines drain, and a port holds requests only behind two parked ways of a set.
liveness "tracker drains"
  (forall x: entry_id do
    ent[x].phase = FREE | (RESPONSE_ROOM = 2 & ent[x].phase = PARKED)
  endforall)
  & (forall p: port_t do
    (!t0[p].valid & !t1[p].valid & !held[p].valid)
    | (RESPONSE_ROOM = 2 & exists s: set_t do
        ent[s * 2].phase = PARKED & ent[s * 2 + 1].phase = PARKED endexists)
  endforall);
