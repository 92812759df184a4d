const
  TAGS: 4;
  RESERVE: 1;
  PACKETS: 3;
  DESTINATIONS: 2;
  WIRE: 2;
  REQUESTS: 2;
  PREFETCH: 2;
  UPSETS: 0;
  RETIRES: 0;
  PROGRESS: 0;

  -- planted faults, 0 for the design as specified
  --   1 ACK skips the state test            CE-ACK-STALE
  --   2 ACK skips the sequence match        CE-ACK-OTHER
  --   3 scanner keeps a colliding read      CE-SCAN-COLLIDE
  --   4 sweep counts reads issued earlier   CE-SWEEP-STALE
  --   5 EXPIRE resends a retiring session   CE-RETIRE-RESEND
  --   6 EXPIRE skips the state test         CE-EXPIRE-STALE
  --   7 ALLOC ignores the reserve           CE-RESERVE
  --   8 RETIRE overtakes queued ALLOCs      CE-RETIRE-OVERTAKE
  --   9 scanner advances past a discard     CE-SWEEP-SKIP
  --  10 sweep keeps its count after a fix    CE-SWEEP-UPSET
  --  11 pick ignores the pop of a resend     CE-PICK-POP
  PLANT: 0;

type
  tag_t: 0..TAGS-1;
  packet_t: 1..PACKETS;
  packet_field: 0..PACKETS;
  destination_t: 0..DESTINATIONS-1;
  session_t: 0..1;
  stage_t: 0..6;

  descriptor_t: record
    outstanding: boolean;
    packet: packet_field;
  end;

  timer_t: record
    outstanding: boolean;
    expired: boolean;
    upset: boolean;
  end;

  packet_state: enum { WAITING, QUEUED, HELD, ACKED, RETIRED };
  operation_t: enum { IDLE, ALLOC, ACK, EXPIRE, SCRUB, RETIRE };
  action_t: enum { KEEP, FREE, DROP, RESEND };
  request_kind: enum { REQUEST_ALLOC, REQUEST_RETIRE };

  transmission_t: record
    valid: boolean;
    tag: tag_t;
    packet: packet_t;
  end;

  request_t: record
    kind: request_kind;
    packet: packet_t;
    destination: destination_t;
    session: session_t;
  end;

  -- 0 no grant, 1..WIRE an ACK, then scanner, request queue, scrub port
  grant_t: 0..WIRE+3;

var
  -- tables
  descriptors: array [tag_t] of descriptor_t;
  timers: array [tag_t] of timer_t;

  -- free list, prefetch read in flight and prefetch queue
  free_list: array [0..TAGS-1] of tag_t;
  free_count: 0..TAGS;
  prefetch_read: record valid: boolean; tag: tag_t; end;
  prefetch: array [0..PREFETCH-1] of tag_t;
  prefetch_count: 0..PREFETCH;

  -- operation pipeline
  op: operation_t;
  stage: stage_t;
  op_tag: tag_t;
  op_packet: packet_field;
  fresh: tag_t;
  read_descriptor: descriptor_t;
  read_timer: timer_t;
  action: action_t;

  -- scanner on port B of the timer table
  phase: 0..1;
  scan_address: tag_t;
  scan_read: record
    valid: boolean;
    discard: boolean;
    in_sweep: boolean;
    proposes: boolean;
  end;
  proposal: record valid: boolean; tag: tag_t; end;
  sweep: record
    active: boolean;
    destination: destination_t;
    session: session_t;
    left: 0..TAGS;
  end;

  -- scheduler and network
  status: array [packet_t] of packet_state;
  delivered: array [packet_t] of boolean;
  packet_session: array [packet_t] of session_t;
  session: array [destination_t] of session_t;
  retiring: array [destination_t] of boolean;
  requests: array [0..REQUESTS-1] of request_t;
  request_count: 0..REQUESTS;
  scrub_request: record valid: boolean; tag: tag_t; end;
  network: array [0..WIRE-1] of transmission_t;
  upsets_left: 0..UPSETS;
  retires_left: 0..RETIRES;

  -- requesters found ready in the cycle before, which alone may be granted
  picked: array [grant_t] of boolean;

function destination(p: packet_t): destination_t;
begin
  return (p - 1) % DESTINATIONS;
end;

function free_total(): 0..TAGS;
begin
  return free_count + prefetch_count + (prefetch_read.valid ? 1 : 0);
end;

function transmission_key(t: transmission_t): 0..2*TAGS*PACKETS;
begin
  if !t.valid then
    return 0;
  end;
  return 1 + t.tag * PACKETS + (t.packet - 1);
end;

-- unordered sets are kept sorted so that equal sets are equal states
procedure sort_set(var set: array [0..WIRE-1] of transmission_t);
var swap: transmission_t;
begin
  for i := 0 to WIRE - 2 do
    for j := 0 to WIRE - 2 - i do
      if transmission_key(set[j]) < transmission_key(set[j + 1]) then
        swap := set[j];
        set[j] := set[j + 1];
        set[j + 1] := swap;
      end;
    end;
  end;
end;

procedure set_insert(var set: array [0..WIRE-1] of transmission_t; t: tag_t; p: packet_t);
begin
  for i := 0 to WIRE - 1 do
    if !set[i].valid then
      set[i].valid := true;
      set[i].tag := t;
      set[i].packet := p;
      sort_set(set);
      return;
    end;
  end;
  -- a full wire loses the frame
end;

procedure set_remove(var set: array [0..WIRE-1] of transmission_t; i: 0..WIRE-1);
begin
  set[i].valid := false;
  undefine set[i].tag;
  undefine set[i].packet;
  sort_set(set);
end;

procedure release(p: packet_field; final: packet_state);
begin
  assert p != 0 "free of an entry that never held a slot";
  assert status[p] = HELD "slot freed twice";
  if final = ACKED then
    assert delivered[p] "slot freed without delivery";
  end;
  status[p] := final;
  undefine packet_session[p];
end;

procedure send(t: tag_t; p: packet_t);
begin
  assert status[p] = HELD "send of a freed slot";
  set_insert(network, t, p);
end;

procedure push_free(t: tag_t);
begin
  assert free_count < TAGS "free list overflow";
  free_list[free_count] := t;
  free_count := free_count + 1;
end;

function pop_prefetch(): tag_t;
var t: tag_t;
begin
  assert prefetch_count > 0 "no fresh tag";
  t := prefetch[0];
  for i := 0 to PREFETCH - 2 do
    if i + 1 < prefetch_count then
      prefetch[i] := prefetch[i + 1];
    else
      undefine prefetch[i];
    end;
  end;
  undefine prefetch[PREFETCH - 1];
  prefetch_count := prefetch_count - 1;
  return t;
end;

-- The fields of a free entry matter only to an ACK or an operation that
-- names the tag. Elsewhere they are cleared so that equal tables are equal states.
procedure forget_free_fields();
var keep: boolean;
begin
  for t: tag_t do
    if !descriptors[t].outstanding & descriptors[t].packet != 0 then
      keep := false;
      for i := 0 to WIRE - 1 do
        if network[i].valid then
          if network[i].tag = t then keep := true; end;
        end;
      end;
      if proposal.valid then
        if proposal.tag = t then keep := true; end;
      end;
      if op != IDLE & op != RETIRE then
        if op_tag = t then keep := true; end;
      end;
      if !keep then
        descriptors[t].packet := 0;
      end;
    end;
  end;
end;

procedure write_free(t: tag_t; p: packet_field);
begin
  descriptors[t].outstanding := false;
  descriptors[t].packet := p;
  timers[t].outstanding := false;
  timers[t].expired := false;
  timers[t].upset := false;
end;

procedure write_outstanding(t: tag_t; p: packet_t);
begin
  descriptors[t].outstanding := true;
  descriptors[t].packet := p;
  timers[t].outstanding := true;
  timers[t].expired := false;
  timers[t].upset := false;
end;

function last_stage(): boolean;
begin
  switch op
  case IDLE: return true;
  case ALLOC: return stage = 2;
  case RETIRE: return stage = 1;
  else
    if stage = 6 then
      return true;
    end;
    if stage = 5 then
      return action != RESEND;
    end;
    return false;
  end;
end;

-- port A write address of the timer table in this cycle, TAGS for none
function timer_write(): 0..TAGS;
begin
  switch op
  case ALLOC:
    if stage = 2 then return op_tag; end;
  case ACK, EXPIRE, SCRUB:
    if stage = 5 then
      if action != KEEP | read_timer.upset then return op_tag; end;
    end;
    if stage = 6 then return fresh; end;
  else
  end;
  return TAGS;
end;

function scan_used(): boolean;
begin
  if PLANT = 9 then
    return scan_read.valid & !proposal.valid;
  end;
  return scan_read.valid & !scan_read.discard & !proposal.valid;
end;

function scan_next(): tag_t;
begin
  if scan_used() then
    return (scan_address + 1) % TAGS;
  end;
  return scan_address;
end;

function scan_collides(): boolean;
begin
  return phase = 0 & timer_write() = scan_next();
end;

function request_ready(): boolean;
begin
  if request_count = 0 then
    return false;
  end;
  if requests[0].kind = REQUEST_RETIRE then
    return !sweep.active;
  end;
  if PLANT = 7 then
    return prefetch_count > 0;
  end;
  return prefetch_count > 0 & free_total() > RESERVE;
end;

function grant_ready(g: grant_t): boolean;
begin
  if g = 0 then
    return true;
  elsif g <= WIRE then
    return network[g - 1].valid;
  elsif g = WIRE + 1 then
    return proposal.valid & prefetch_count > 0;
  elsif g = WIRE + 2 then
    return request_ready();
  else
    return scrub_request.valid;
  end;
end;

-- readiness as the arbiter registers it a cycle ahead of the grant: a resend
-- pops the prefetch queue at the end of its cycle 5, so a tag is needed beyond it
function ready_ahead(g: grant_t): boolean;
begin
  if g = 0 then
    return false;
  end;
  -- the ACK holder keeps its record, which the network set of the model does not
  -- index, so any ACK on the wire stands for it
  if g <= WIRE then
    for i := 0 to WIRE - 1 do
      if network[i].valid then return true; end;
    end;
    return false;
  end;
  if !grant_ready(g) then
    return false;
  end;
  if stage = 5 & PLANT != 11 then
    if action = RESEND & prefetch_count < 2 then
      if g = WIRE + 1 then return false; end;
      if g = WIRE + 2 then
        if requests[0].kind = REQUEST_ALLOC then return false; end;
      end;
    end;
  end;
  return true;
end;

function grantable(g: grant_t): boolean;
begin
  return picked[g] & (g > WIRE | grant_ready(g));
end;

function any_picked(): boolean;
begin
  for g := 1 to WIRE + 3 do
    if grantable(g) then return true; end;
  end;
  return false;
end;

procedure pop_request();
var i: 0..REQUESTS;
begin
  i := 1;
  while i < REQUESTS do
    if i < request_count then
      requests[i - 1] := requests[i];
    else
      undefine requests[i - 1];
    end;
    i := i + 1;
  end;
  undefine requests[REQUESTS - 1];
  request_count := request_count - 1;
end;

procedure start_retire(d: destination_t; s: session_t);
begin
  sweep.active := true;
  sweep.destination := d;
  sweep.session := s;
  sweep.left := TAGS;
end;

procedure issue(g: grant_t);
begin
  undefine op_tag;
  undefine op_packet;
  undefine fresh;
  undefine read_descriptor;
  undefine read_timer;
  undefine action;
  stage := 1;

  if g <= WIRE then
    op := ACK;
    delivered[network[g - 1].packet] := true;
    op_tag := network[g - 1].tag;
    op_packet := network[g - 1].packet;
    set_remove(network, g - 1);
  elsif g = WIRE + 1 then
    op := EXPIRE;
    op_tag := proposal.tag;
    proposal.valid := false;
    undefine proposal.tag;
  elsif g = WIRE + 2 then
    if requests[0].kind = REQUEST_ALLOC then
      op := ALLOC;
      op_packet := requests[0].packet;
      op_tag := pop_prefetch();
      status[requests[0].packet] := HELD;
    else
      op := RETIRE;
      start_retire(requests[0].destination, requests[0].session);
    end;
    pop_request();
  else
    op := SCRUB;
    op_tag := scrub_request.tag;
    scrub_request.valid := false;
    undefine scrub_request.tag;
  end;
end;

procedure go_idle();
begin
  op := IDLE;
  stage := 0;
  undefine op_tag;
  undefine op_packet;
  undefine fresh;
  undefine read_descriptor;
  undefine read_timer;
  undefine action;
end;

procedure decide();
var p: packet_field;
begin
  p := read_descriptor.packet;
  action := KEEP;
  -- a word with an error gets the correction write-back only
  if read_timer.upset then
    if op = EXPIRE & sweep.active & PLANT != 10 then
      sweep.left := TAGS;
    end;
    return;
  end;
  switch op
  case ACK:
    if (read_descriptor.outstanding | PLANT = 1)
     & (read_descriptor.packet = op_packet | PLANT = 2) then
      action := FREE;
    end;
  case EXPIRE:
    if (read_descriptor.outstanding | PLANT = 6) & p != 0 then
      if PLANT != 5 & sweep.active & destination(p) = sweep.destination
       & !isundefined(packet_session[p]) & packet_session[p] = sweep.session then
        action := DROP;
      elsif read_timer.expired | PLANT = 6 then
        action := RESEND;
      end;
    end;
  else
  end;
end;

procedure write_back();
begin
  switch action
  case FREE:
    write_free(op_tag, read_descriptor.packet);
    push_free(op_tag);
    release(read_descriptor.packet, ACKED);
  case DROP:
    write_free(op_tag, read_descriptor.packet);
    push_free(op_tag);
    release(read_descriptor.packet, RETIRED);
  case RESEND:
    write_free(op_tag, read_descriptor.packet);
    push_free(op_tag);
    fresh := pop_prefetch();
  case KEEP:
    -- correction only, the word as read with its error removed
    if read_timer.upset then
      timers[op_tag] := read_timer;
      timers[op_tag].upset := false;
    end;
  end;
end;

procedure step_pipeline();
begin
  switch op
  case IDLE:
  case RETIRE:
    go_idle();
  case ALLOC:
    if stage = 2 then
      write_outstanding(op_tag, op_packet);
      send(op_tag, op_packet);
      go_idle();
    else
      stage := stage + 1;
    end;
  else
    switch stage
    case 1:
      read_descriptor := descriptors[op_tag];
      read_timer := timers[op_tag];
      stage := 2;
    case 2, 3:
      stage := stage + 1;
    case 4:
      decide();
      stage := 5;
    case 5:
      write_back();
      if action = RESEND then
        stage := 6;
      else
        go_idle();
      end;
    case 6:
      write_outstanding(fresh, read_descriptor.packet);
      send(fresh, read_descriptor.packet);
      go_idle();
    else
    end;
  end;
end;

procedure step_scanner(garbage: boolean);
var write_address: 0..TAGS; next_address: tag_t;
begin
  write_address := timer_write();
  if phase = 0 then
    -- result of the read issued two cycles ago
    next_address := scan_next();
    if scan_used() then
      if scan_read.proposes then
        proposal.valid := true;
        proposal.tag := scan_address;
      end;
      if sweep.active & sweep.left > 0 & (scan_read.in_sweep | PLANT = 4) then
        sweep.left := sweep.left - 1;
      end;
    end;
    scan_address := next_address;

    -- next read, before this cycle's port A write
    scan_read.valid := true;
    scan_read.in_sweep := sweep.active;
    if write_address = scan_address then
      if PLANT = 3 then
        scan_read.discard := false;
        scan_read.proposes := garbage;
      else
        scan_read.discard := true;
        scan_read.proposes := false;
      end;
    else
      scan_read.discard := false;
      scan_read.proposes := timers[scan_address].upset
        | (timers[scan_address].outstanding & (timers[scan_address].expired | sweep.active));
    end;
  end;
  phase := 1 - phase;
end;

procedure step_prefetch();
var in_flight: boolean;
begin
  in_flight := prefetch_read.valid;
  if in_flight then
    prefetch[prefetch_count] := prefetch_read.tag;
    prefetch_count := prefetch_count + 1;
    prefetch_read.valid := false;
    undefine prefetch_read.tag;
  end;
  -- the push of this cycle is not yet readable, so the read never meets it
  if prefetch_count < PREFETCH & free_count > 0 then
    prefetch_read.valid := true;
    prefetch_read.tag := free_list[0];
    for i := 0 to TAGS - 2 do
      if i + 1 < free_count then
        free_list[i] := free_list[i + 1];
      else
        undefine free_list[i];
      end;
    end;
    undefine free_list[TAGS - 1];
    free_count := free_count - 1;
  end;
end;

procedure finish_sweep();
begin
  if sweep.active & sweep.left = 0 & !proposal.valid & op != EXPIRE then
    for t: tag_t do
      if descriptors[t].outstanding then
        assert !(destination(descriptors[t].packet) = sweep.destination
                 & packet_session[descriptors[t].packet] = sweep.session)
          "retired session still holds a tag";
      end;
    end;
    for p: packet_t do
      if status[p] = HELD | status[p] = QUEUED then
        assert !(destination(p) = sweep.destination & packet_session[p] = sweep.session)
          "retired session still holds a slot";
      end;
    end;
    retiring[sweep.destination] := false;
    sweep.active := false;
    undefine sweep.destination;
    undefine sweep.session;
    sweep.left := 0;
  end;
end;

-- An environment event can only be seen by a read or by the arbiter's pick in
-- the cycle before a grant. Events are therefore offered only in the states just
-- before one, which removes interleavings that no check could tell apart.
function grant_point(): boolean;
begin
  if last_stage() then
    return true;
  end;
  switch op
  case ALLOC:
    return stage = 1;
  case ACK, EXPIRE, SCRUB:
    if stage = 4 then return true; end;
    if stage = 5 then return action = RESEND; end;
    return false;
  else
    return false;
  end;
end;

function read_point(): boolean;
begin
  if phase = 0 then
    return true;
  end;
  return stage = 1 & (op = ACK | op = EXPIRE | op = SCRUB);
end;

-- one clock edge
ruleset g: grant_t; garbage: boolean do
  rule "clock"
    (garbage -> (PLANT = 3 & scan_collides()))
    & (g != 0 -> (last_stage() & grantable(g)))
    & (g = 0 -> !(last_stage() & any_picked()))
  ==>
  var ahead: array [grant_t] of boolean;
  begin
    assert (g = 0 | grant_ready(g)) "picked requester no longer ready";
    for h: grant_t do
      ahead[h] := ready_ahead(h);
    end;
    step_scanner(garbage);
    step_prefetch();
    step_pipeline();
    if g != 0 then
      issue(g);
    end;
    -- a grant clears the pick, the next one is taken in the granted operation's cycle 1
    for h: grant_t do
      picked[h] := g = 0 & ahead[h];
    end;
    finish_sweep();
    forget_free_fields();
  end;
end;

-- scheduler
ruleset p: packet_t do
  rule "request alloc"
    grant_point() & status[p] = WAITING & request_count < REQUESTS
  ==>
  begin
    status[p] := QUEUED;
    packet_session[p] := session[destination(p)];
    requests[request_count].kind := REQUEST_ALLOC;
    requests[request_count].packet := p;
    undefine requests[request_count].destination;
    undefine requests[request_count].session;
    request_count := request_count + 1;
  end;
end;

ruleset d: destination_t do
  rule "retire session"
    grant_point() & retires_left > 0 & !retiring[d] & request_count < REQUESTS
  ==>
  var position: 0..REQUESTS-1;
  begin
    retires_left := retires_left - 1;
    retiring[d] := true;
    if PLANT = 8 & request_count > 0 then
      -- the retire request skips ahead of the queued allocations
      for i := REQUESTS - 1 to 1 by -1 do
        if i <= request_count then
          requests[i] := requests[i - 1];
        end;
      end;
      position := 0;
    else
      position := request_count;
    end;
    if position = 0 then
      picked[WIRE + 2] := false;
    end;
    requests[position].kind := REQUEST_RETIRE;
    undefine requests[position].packet;
    requests[position].destination := d;
    requests[position].session := session[d];
    request_count := request_count + 1;
    session[d] := 1 - session[d];
  end;
end;

-- scrub port
ruleset t: tag_t do
  rule "scrub request"
    grant_point() & !scrub_request.valid & timers[t].upset
  ==>
  begin
    scrub_request.valid := true;
    scrub_request.tag := t;
  end;
end;

-- time and upsets
ruleset t: tag_t do
  rule "time out"
    read_point() & timers[t].outstanding & !timers[t].expired
  ==>
  begin
    timers[t].expired := true;
  end;

  rule "upset timer"
    read_point() & upsets_left > 0 & !timers[t].upset
  ==>
  begin
    timers[t].upset := true;
    upsets_left := upsets_left - 1;
  end;
end;

-- network and farm
ruleset i: 0..WIRE-1 do
  rule "frame or ack lost"
    grant_point() & network[i].valid
  ==>
  begin
    set_remove(network, i);
    forget_free_fields();
  end;
end;

startstate "reset"
begin
  for t: tag_t do
    descriptors[t].outstanding := false;
    descriptors[t].packet := 0;
    timers[t].outstanding := false;
    timers[t].expired := false;
    timers[t].upset := false;
    free_list[t] := t;
  end;
  free_count := TAGS;
  prefetch_read.valid := false;
  undefine prefetch_read.tag;
  undefine prefetch;
  prefetch_count := 0;

  go_idle();

  phase := 0;
  scan_address := 0;
  scan_read.valid := false;
  scan_read.discard := false;
  scan_read.in_sweep := false;
  undefine scan_read.proposes;
  proposal.valid := false;
  undefine proposal.tag;
  sweep.active := false;
  undefine sweep.destination;
  undefine sweep.session;
  sweep.left := 0;

  for p: packet_t do
    status[p] := WAITING;
    delivered[p] := false;
    undefine packet_session[p];
  end;
  for d: destination_t do
    session[d] := 0;
    retiring[d] := false;
  end;
  undefine requests;
  request_count := 0;
  scrub_request.valid := false;
  undefine scrub_request.tag;
  for i := 0 to WIRE - 1 do
    network[i].valid := false;
    undefine network[i].tag;
    undefine network[i].packet;
  end;
  upsets_left := UPSETS;
  retires_left := RETIRES;
  for h: grant_t do
    picked[h] := false;
  end;
end;

-- ownership of tags: each is free, held by the pipeline, or outstanding, exactly once
function tag_owners(t: tag_t): 0..TAGS*3;
var n: 0..TAGS*3;
begin
  n := 0;
  for i := 0 to TAGS - 1 do
    if i < free_count then
      if free_list[i] = t then n := n + 1; end;
    end;
  end;
  for i := 0 to PREFETCH - 1 do
    if i < prefetch_count then
      if prefetch[i] = t then n := n + 1; end;
    end;
  end;
  if prefetch_read.valid then
    if prefetch_read.tag = t then n := n + 1; end;
  end;
  if descriptors[t].outstanding then n := n + 1; end;
  if op = ALLOC then
    if op_tag = t then n := n + 1; end;
  end;
  if stage = 6 then
    if fresh = t then n := n + 1; end;
  end;
  return n;
end;

invariant "each tag has exactly one owner"
  forall t: tag_t do tag_owners(t) = 1 end;

invariant "tables agree on state"
  forall t: tag_t do descriptors[t].outstanding = timers[t].outstanding end;

-- ownership of slots: a held packet is named by exactly one outstanding tag or the pipeline
function packet_holders(p: packet_t): 0..TAGS+1;
var n: 0..TAGS+1;
begin
  n := 0;
  for t: tag_t do
    if descriptors[t].outstanding & descriptors[t].packet = p then n := n + 1; end;
  end;
  if op = ALLOC then
    if op_packet = p then n := n + 1; end;
  end;
  if stage = 6 then
    if read_descriptor.packet = p then n := n + 1; end;
  end;
  return n;
end;

invariant "a held slot has one holder, a freed slot none"
  forall p: packet_t do
    packet_holders(p) = (status[p] = HELD ? 1 : 0)
  end;

function committed(): 0..TAGS+2;
var n: 0..TAGS+2;
begin
  n := 0;
  for t: tag_t do
    if descriptors[t].outstanding then n := n + 1; end;
  end;
  if op = ALLOC then n := n + 1; end;
  if stage = 6 then n := n + 1; end;
  return n;
end;

invariant "reserve kept for resends"
  committed() <= TAGS - RESERVE;

liveness "every slot can be settled"
  PROGRESS = 0 |
  (forall p: packet_t do status[p] != HELD & status[p] != QUEUED end)
  & request_count = 0 & !sweep.active & op = IDLE;
