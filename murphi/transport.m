-- transport message protocol, one NIC and one farm node

const
  TAGS: 3;
  RESERVE: 1;
  SLOTS: 2;
  PACKETS: 3;
  WINDOW: 2;
  CAPACITY: 2;
  RESEND_LIMIT: 2;
  DOWNS: 1;
  NIC_RESTARTS: 0;
  FARM_RESTARTS: 0;
  RESTARTS: 1;
  MAX_INC: 7;
  MAX_SEQ: PACKETS + 2;
  SETTLE_STEPS: 80;

type
  node_t: enum {NIC, FARM};
  tag_t: scalarset(TAGS);
  slot_t: scalarset(SLOTS);
  cell_t: scalarset(CAPACITY);
  packet_t: 0 .. PACKETS - 1;
  count_t: 0 .. PACKETS;
  seq_t: 0 .. MAX_SEQ;
  limit_t: 0 .. PACKETS + WINDOW;
  inc_t: 0 .. MAX_INC;

  kind_t: enum {DATA, ACK, CREDIT, ASSIGN, HELLO};
  link_t: enum {LINK_UP, LINK_DOWN, LINK_SYNC};
  verdict_t: enum {FRESH, DUPLICATE, BEYOND, STALE, UNKNOWN};

  -- inc is the sender's session for the pair, peer the session it holds
  -- for the receiver (0 for none); an ACK echoes the acknowledged session in peer
  message_t: record
    kind: kind_t;
    inc: inc_t;
    peer: inc_t;
    syn: boolean;
    probe: boolean;
    seq: seq_t;
    tag: tag_t;
    payload: packet_t;
    limit: limit_t;
  end;

  cell_rec_t: record
    used: boolean;
    m: message_t;
  end;

  channel_t: array [cell_t] of cell_rec_t;

  window_t: record
    inc: inc_t;
    base: seq_t;
    mark: array [0 .. WINDOW - 1] of boolean;
  end;

  session_t: record
    link: link_t;
    register: inc_t;
    tx: inc_t;
    used: boolean;
    syn: boolean;
    rx: window_t;
    restarts: 0 .. RESTARTS;
  end;

  entry_state_t: enum {TAG_FREE, TAG_OUT};

  entry_t: record
    state: entry_state_t;
    seq: seq_t;
    inc: inc_t;
    slot: slot_t;
  end;

  request_t: record
    valid: boolean;
    kind: kind_t;
    seq: seq_t;
    limit: limit_t;
    peer: inc_t;
  end;

  status_t: enum {PKT_NEW, PKT_QUEUED, PKT_OUT, PKT_ACKED, PKT_DROPPED};

  ghost_t: record
    status: status_t;
    inc: inc_t;
    seq: seq_t;
    delivered: boolean;
    epoch: 0 .. RESTARTS;
  end;

var
  side: array [node_t] of session_t;
  channel: array [node_t] of channel_t;

  -- nic sender
  tag: array [tag_t] of entry_t;
  free_tags: array [0 .. TAGS - 1] of tag_t;
  free_count: 0 .. TAGS;
  slot_free: array [slot_t] of boolean;
  slot_data: array [slot_t] of packet_t;
  queue: array [0 .. SLOTS - 1] of slot_t;
  queue_count: 0 .. SLOTS;
  next_seq: count_t;
  credit: limit_t;
  resends: 0 .. RESEND_LIMIT;
  downs: 0 .. DOWNS;
  assigned: boolean;

  -- farm requester
  request: request_t;
  request_seq: seq_t;
  assign_needed: boolean;
  granted: limit_t;

  -- checks only
  ghost: array [packet_t] of ghost_t;
  generated: count_t;
  epoch: 0 .. RESTARTS;


function other(n: node_t): node_t;
begin
  if n = NIC then return FARM; else return NIC; end;
end;

function room(n: node_t): boolean;
begin
  return exists c: cell_t do !channel[n][c].used end;
end;

function probing(n: node_t): boolean;
begin
  return exists c: cell_t do
    channel[other(n)][c].used & channel[other(n)][c].m.kind = HELLO & channel[other(n)][c].m.probe
  end;
end;

-- messages to a full channel are lost, as in a switch that overflows
procedure send(target: node_t; m: message_t);
begin
  for c: cell_t do
    if !channel[target][c].used then
      channel[target][c].used := true;
      channel[target][c].m := m;
      return;
    end;
  end;
end;

procedure clear_channel(n: node_t);
begin
  for c: cell_t do
    channel[n][c].used := false;
    undefine channel[n][c].m;
  end;
end;

function later(a: inc_t; b: inc_t): boolean;
begin
  return a > b;
end;

-- the register follows the highest session ever used, so that a restart
-- never takes a session number that a peer may still hold
procedure raise_tx(n: node_t; floor: inc_t);
begin
  if floor > side[n].tx then
    assert floor < MAX_INC "incarnation range exceeded";
    side[n].tx := floor + 1;
  else
    assert side[n].tx < MAX_INC "incarnation range exceeded";
    side[n].tx := side[n].tx + 1;
  end;
  if side[n].tx > side[n].register then
    side[n].register := side[n].tx;
  end;
end;


-- receive windows

procedure adopt(var w: window_t; inc: inc_t);
begin
  assert w.inc = 0 | later(inc, w.inc) "window rolled back to an earlier incarnation";
  w.inc := inc;
  w.base := 0;
  for i: 0 .. WINDOW - 1 do w.mark[i] := false; end;
end;

procedure filter(n: node_t; m: message_t; var v: verdict_t);
begin
  alias w: side[n].rx do
    if m.inc != w.inc then
      if m.syn & (w.inc = 0 | later(m.inc, w.inc)) then
        adopt(w, m.inc);
        if n = FARM then granted := WINDOW; end;
      elsif w.inc != 0 & later(w.inc, m.inc) then
        v := STALE;
        return;
      else
        v := UNKNOWN;
        return;
      end;
    end;

    if m.seq < w.base then
      v := DUPLICATE;
    elsif m.seq >= w.base + WINDOW then
      v := BEYOND;
    elsif w.mark[m.seq - w.base] then
      v := DUPLICATE;
    else
      v := FRESH;
    end;
  end;
end;

procedure mark(var w: window_t; seq: seq_t);
begin
  w.mark[seq - w.base] := true;
  while w.mark[0] do
    for i: 0 .. WINDOW - 2 do w.mark[i] := w.mark[i + 1]; end;
    w.mark[WINDOW - 1] := false;
    w.base := w.base + 1;
  end;
end;


-- nic tag table and slots

procedure push_tag(t: tag_t);
begin
  assert free_count < TAGS "free list overflow";
  free_tags[free_count] := t;
  free_count := free_count + 1;
end;

procedure pop_tag(var t: tag_t);
begin
  assert free_count > 0 "no free tag";
  t := free_tags[0];
  for i: 0 .. TAGS - 2 do
    if i + 1 < free_count then free_tags[i] := free_tags[i + 1]; end;
  end;
  free_count := free_count - 1;
  undefine free_tags[free_count];
end;

procedure release_slot(s: slot_t);
begin
  slot_free[s] := true;
  undefine slot_data[s];
end;

procedure free_entry(t: tag_t);
begin
  tag[t].state := TAG_FREE;
  undefine tag[t].seq;
  undefine tag[t].inc;
  undefine tag[t].slot;
  push_tag(t);
end;

-- outstanding and queued packets of the pair are dropped and counted
procedure drop_traffic();
begin
  for t: tag_t do
    if tag[t].state = TAG_OUT then
      ghost[slot_data[tag[t].slot]].status := PKT_DROPPED;
      release_slot(tag[t].slot);
      free_entry(t);
    end;
  end;
  for i: 0 .. SLOTS - 1 do
    if i < queue_count then
      ghost[slot_data[queue[i]]].status := PKT_DROPPED;
      release_slot(queue[i]);
      undefine queue[i];
    end;
  end;
  queue_count := 0;
end;

procedure send_data(t: tag_t);
var m: message_t;
begin
  undefine m;
  m.kind := DATA;
  m.inc := tag[t].inc;
  m.syn := side[NIC].syn;
  m.probe := false;
  m.seq := tag[t].seq;
  m.tag := t;
  m.payload := slot_data[tag[t].slot];
  send(FARM, m);
end;

procedure send_request();
var m: message_t;
begin
  undefine m;
  m.kind := request.kind;
  m.inc := side[FARM].tx;
  m.syn := side[FARM].syn;
  m.probe := false;
  m.seq := request.seq;
  if request.kind = CREDIT then
    m.limit := request.limit;
    m.peer := request.peer;
  end;
  send(NIC, m);
end;

procedure send_hello(n: node_t; probe: boolean);
var m: message_t;
begin
  undefine m;
  m.kind := HELLO;
  m.inc := side[n].tx;
  m.peer := side[n].rx.inc;
  m.syn := !side[n].used;
  m.probe := probe;
  send(other(n), m);
end;

procedure send_ack(n: node_t; m: message_t);
var a: message_t;
begin
  undefine a;
  a.kind := ACK;
  a.peer := m.inc;
  a.seq := m.seq;
  if n = FARM then a.tag := m.tag; end;
  send(other(n), a);
end;


-- pair restart on one side: new session at sequence 0 with SYN

procedure restart_tx(n: node_t; floor: inc_t);
begin
  if side[n].used | later(floor, side[n].tx) then
    raise_tx(n, floor);
  end;
  side[n].used := false;
  side[n].syn := true;

  if n = NIC then
    drop_traffic();
    next_seq := 0;
    credit := WINDOW;
    resends := 0;
  else
    request.valid := false;
    undefine request.kind;
    undefine request.seq;
    undefine request.limit;
    undefine request.peer;
    request_seq := 0;
    assign_needed := true;
  end;
end;

procedure declare_down();
begin
  assert downs > 0 "down budget";
  downs := downs - 1;
  drop_traffic();
  resends := 0;
  side[NIC].link := LINK_DOWN;
end;


-- hello handling, the same on both sides

procedure receive_hello(n: node_t; m: message_t);
var fresh_peer: boolean;
begin
  fresh_peer := side[n].rx.inc = 0 | later(m.inc, side[n].rx.inc);

  -- the peer lost its state for us: restart our direction once per peer session
  if m.probe & m.peer = 0 & m.syn & fresh_peer & side[n].link != LINK_SYNC then
    restart_tx(n, 0);
  end;

  -- a session that has carried nothing can be taken at sequence 0
  if m.syn & fresh_peer then
    adopt(side[n].rx, m.inc);
    if n = FARM then granted := WINDOW; end;
  end;

  if m.probe then
    send_hello(n, false);
  elsif side[n].link = LINK_SYNC then
    if m.peer = side[n].tx then
      side[n].link := LINK_UP;
    elsif m.peer != 0 & later(m.peer, side[n].tx) then
      -- the peer holds a later session of ours from before the restart
      raise_tx(n, m.peer);
    end;
  elsif side[n].link = LINK_DOWN then
    restart_tx(n, m.peer);
    side[n].link := LINK_UP;
  else
    -- late or repeated answer
  end;
end;


-- farm receive

procedure farm_data(m: message_t);
var v: verdict_t;
begin
  if side[FARM].link = LINK_SYNC then
    return;
  end;

  filter(FARM, m, v);
  if v = FRESH then
    alias g: ghost[m.payload] do
      assert g.inc = m.inc & g.seq = m.seq "DATA delivered with another packet's payload";
      assert !(g.delivered & g.epoch = epoch) "DATA delivered twice";
      g.delivered := true;
      g.epoch := epoch;
    end;
    mark(side[FARM].rx, m.seq);
    send_ack(FARM, m);
  elsif v = DUPLICATE then
    send_ack(FARM, m);
  elsif v = BEYOND then
  elsif v = STALE then
  elsif v = UNKNOWN then
    send_hello(FARM, true);
  end;
end;

procedure farm_ack(m: message_t);
begin
  if side[FARM].link = LINK_SYNC then
    error "ACK at farm node while resynchronising";
  end;

  if !request.valid then
  elsif request.seq != m.seq | m.peer != side[FARM].tx then
  else
    if request.kind = ASSIGN then assign_needed := false; end;
    side[FARM].syn := false;
    request.valid := false;
    undefine request.kind;
    undefine request.seq;
    undefine request.limit;
    undefine request.peer;
  end;
end;

procedure farm_receive(m: message_t);
begin
  if m.kind = DATA then
    farm_data(m);
  elsif m.kind = ACK then
    farm_ack(m);
  elsif m.kind = HELLO then
    receive_hello(FARM, m);
  else
    error "farm node received a message it does not expect";
  end;
end;


-- nic receive

procedure nic_request(m: message_t);
var v: verdict_t;
begin
  if side[NIC].link = LINK_SYNC then
    return;
  end;

  filter(NIC, m, v);
  if v = FRESH then
    if m.kind = ASSIGN then
      assigned := true;
    elsif m.peer = side[NIC].tx & m.limit > credit then
      credit := m.limit;
    end;
    mark(side[NIC].rx, m.seq);
    send_ack(NIC, m);
  elsif v = DUPLICATE then
    send_ack(NIC, m);
  elsif v = BEYOND then
  elsif v = STALE then
  elsif v = UNKNOWN then
    send_hello(NIC, true);
  end;
end;

procedure nic_ack(m: message_t);
begin
  if side[NIC].link = LINK_SYNC then
    error "ACK at NIC while resynchronising";
  end;

  alias e: tag[m.tag] do
    if e.state = TAG_FREE then
    elsif e.seq != m.seq | e.inc != m.peer then
    else
      assert side[NIC].link = LINK_UP "outstanding tag while down";
      alias g: ghost[slot_data[e.slot]] do
        assert g.delivered "ACK freed a packet that was never delivered";
        g.status := PKT_ACKED;
      end;
      if m.peer = side[NIC].tx then side[NIC].syn := false; end;
      resends := 0;
      release_slot(e.slot);
      free_entry(m.tag);
    end;
  end;
end;

procedure nic_receive(m: message_t);
begin
  if m.kind = ACK then
    nic_ack(m);
  elsif m.kind = CREDIT | m.kind = ASSIGN then
    nic_request(m);
  elsif m.kind = HELLO then
    receive_hello(NIC, m);
  else
    error "NIC received a message it does not expect";
  end;
end;


-- transport restart of one side; the quiet time outlasts every message in flight

procedure restart_side(n: node_t);
begin
  clear_channel(NIC);
  clear_channel(FARM);

  side[n].restarts := side[n].restarts + 1;
  side[n].register := side[n].register + 1;
  side[n].tx := side[n].register;
  side[n].used := false;
  side[n].syn := true;
  side[n].link := LINK_SYNC;
  side[n].rx.inc := 0;
  side[n].rx.base := 0;
  for i: 0 .. WINDOW - 1 do side[n].rx.mark[i] := false; end;

  if n = NIC then
    drop_traffic();
    next_seq := 0;
    credit := WINDOW;
    resends := 0;
    assigned := false;
  else
    epoch := epoch + 1;
    request.valid := false;
    undefine request.kind;
    undefine request.seq;
    undefine request.limit;
    undefine request.peer;
    request_seq := 0;
    assign_needed := true;
    granted := 0;
  end;
end;


startstate "connected"
begin
  for n: node_t do
    side[n].link := LINK_UP;
    side[n].register := 1;
    side[n].tx := 1;
    side[n].used := true;
    side[n].syn := false;
    side[n].rx.inc := 1;
    side[n].rx.base := 0;
    for i: 0 .. WINDOW - 1 do side[n].rx.mark[i] := false; end;
    side[n].restarts := 0;
    clear_channel(n);
  end;
  side[NIC].rx.base := 1;

  free_count := 0;
  for t: tag_t do
    tag[t].state := TAG_FREE;
    undefine tag[t].seq;
    undefine tag[t].inc;
    undefine tag[t].slot;
    undefine free_tags[free_count];
    push_tag(t);
  end;
  for s: slot_t do
    slot_free[s] := true;
    undefine slot_data[s];
  end;
  for i: 0 .. SLOTS - 1 do undefine queue[i]; end;
  queue_count := 0;
  next_seq := 0;
  credit := WINDOW;
  resends := 0;
  downs := DOWNS;
  assigned := true;

  request.valid := false;
  undefine request.kind;
  undefine request.seq;
  undefine request.limit;
  undefine request.peer;
  request_seq := 1;
  assign_needed := false;
  granted := WINDOW;

  for p: packet_t do
    ghost[p].status := PKT_NEW;
    undefine ghost[p].inc;
    undefine ghost[p].seq;
    ghost[p].delivered := false;
    undefine ghost[p].epoch;
  end;
  generated := 0;
  epoch := 0;
end;


-- actions shared by the rules and the settling run

function can_packetize(): boolean;
begin
  return assigned & generated < PACKETS & side[NIC].link != LINK_SYNC
    & exists s: slot_t do slot_free[s] end;
end;

procedure packetize(s: slot_t);
begin
  if side[NIC].link = LINK_DOWN then
    ghost[generated].status := PKT_DROPPED;
  else
    slot_free[s] := false;
    slot_data[s] := generated;
    queue[queue_count] := s;
    queue_count := queue_count + 1;
    ghost[generated].status := PKT_QUEUED;
  end;
  generated := generated + 1;
end;

function can_send(): boolean;
begin
  return side[NIC].link = LINK_UP & queue_count > 0 & next_seq < credit
    & free_count > RESERVE & room(FARM);
end;

procedure send_next();
var t: tag_t; s: slot_t;
begin
  s := queue[0];
  for i: 0 .. SLOTS - 2 do
    if i + 1 < queue_count then queue[i] := queue[i + 1]; end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  pop_tag(t);
  tag[t].state := TAG_OUT;
  tag[t].seq := next_seq;
  tag[t].inc := side[NIC].tx;
  tag[t].slot := s;

  alias g: ghost[slot_data[s]] do
    g.status := PKT_OUT;
    g.inc := side[NIC].tx;
    g.seq := next_seq;
  end;
  next_seq := next_seq + 1;
  side[NIC].used := true;
  send_data(t);
end;

-- the resend takes a fresh tag and frees the old one in the same operation
procedure expire(t: tag_t);
var fresh: tag_t;
begin
  assert side[NIC].link = LINK_UP "outstanding tag while not up";
  if resends < RESEND_LIMIT | downs = 0 then
    pop_tag(fresh);
    tag[fresh] := tag[t];
    free_entry(t);
    if resends < RESEND_LIMIT then resends := resends + 1; end;
    send_data(fresh);
  else
    declare_down();
  end;
end;

function can_probe(n: node_t): boolean;
begin
  return side[n].link != LINK_UP & !probing(n) & room(other(n));
end;

function can_request(): boolean;
begin
  return side[FARM].link = LINK_UP & !request.valid & room(NIC)
    & (assign_needed | (side[FARM].rx.inc != 0 & granted < side[FARM].rx.base + WINDOW));
end;

procedure make_request();
begin
  request.valid := true;
  request.seq := request_seq;
  if assign_needed then
    request.kind := ASSIGN;
  else
    request.kind := CREDIT;
    request.limit := side[FARM].rx.base + WINDOW;
    request.peer := side[FARM].rx.inc;
    granted := request.limit;
  end;
  request_seq := request_seq + 1;
  side[FARM].used := true;
  send_request();
end;

procedure deliver(n: node_t; c: cell_t);
var m: message_t;
begin
  m := channel[n][c].m;
  channel[n][c].used := false;
  undefine channel[n][c].m;
  if n = FARM then farm_receive(m); else nic_receive(m); end;
end;

function in_flight(): boolean;
begin
  return exists n: node_t do exists c: cell_t do channel[n][c].used end end;
end;

function drained(): boolean;
begin
  return !in_flight() & generated = PACKETS
    & (forall p: packet_t do ghost[p].status = PKT_ACKED | ghost[p].status = PKT_DROPPED end)
    & side[NIC].link = LINK_UP & side[FARM].link = LINK_UP
    & (side[FARM].rx.inc = side[NIC].tx | !side[NIC].used)
    & (side[NIC].rx.inc = side[FARM].tx | !side[FARM].used)
    & assigned & !assign_needed & !request.valid & next_seq < credit;
end;

-- one step of a fabric that delivers every message and loses none; a timeout
-- fires only when the fabric is empty, so only for a message lost before
procedure settle_step(var acted: boolean);
var done: boolean;
begin
  acted := true;
  for n: node_t do
    for c: cell_t do
      if channel[n][c].used then
        deliver(n, c);
        return;
      end;
    end;
  end;

  if can_request() then make_request(); return; end;
  if can_packetize() then
    done := false;
    for s: slot_t do
      if !done & slot_free[s] then packetize(s); done := true; end;
    end;
    return;
  end;
  if can_send() then send_next(); return; end;
  for n: node_t do
    if can_probe(n) then send_hello(n, true); return; end;
  end;
  for t: tag_t do
    if tag[t].state = TAG_OUT then expire(t); return; end;
  end;
  if request.valid then send_request(); return; end;
  acted := false;
end;


-- nic

ruleset s: slot_t do
  rule "nic packetizes"
    can_packetize() & slot_free[s]
  ==>
  begin
    packetize(s);
  end;
end;

rule "nic sends"
  can_send()
==>
begin
  send_next();
end;

ruleset t: tag_t do
  rule "nic timeout"
    tag[t].state = TAG_OUT & room(FARM)
  ==>
  begin
    expire(t);
  end;
end;

rule "nic credit stall"
  side[NIC].link = LINK_UP & queue_count > 0 & next_seq >= credit & downs > 0
==>
begin
  declare_down();
end;

rule "nic probe"
  can_probe(NIC)
==>
begin
  send_hello(NIC, true);
end;

rule "nic core restart"
  side[NIC].restarts < NIC_RESTARTS
==>
begin
  restart_side(NIC);
end;


-- farm node

rule "farm requests"
  can_request()
==>
begin
  make_request();
end;

rule "farm timeout"
  request.valid & room(NIC)
==>
begin
  send_request();
end;

rule "farm probe"
  can_probe(FARM)
==>
begin
  send_hello(FARM, true);
end;

rule "farm node restart"
  side[FARM].restarts < FARM_RESTARTS
==>
begin
  restart_side(FARM);
end;


-- fabric: any message may be delivered, dropped or duplicated

ruleset n: node_t; c: cell_t do
  rule "fabric delivers"
    channel[n][c].used
  ==>
  begin
    deliver(n, c);
  end;

  rule "fabric drops"
    channel[n][c].used
  ==>
  begin
    channel[n][c].used := false;
    undefine channel[n][c].m;
  end;

  rule "fabric duplicates"
    channel[n][c].used & room(n)
  ==>
  begin
    send(n, channel[n][c].m);
  end;
end;


-- ownership

function tag_owners(t: tag_t): 0 .. TAGS + 1;
var owners: 0 .. TAGS + 1;
begin
  owners := 0;
  if tag[t].state = TAG_OUT then owners := owners + 1; end;
  for i: 0 .. TAGS - 1 do
    if i < free_count then
      if free_tags[i] = t then owners := owners + 1; end;
    end;
  end;
  return owners;
end;

function slot_owners(s: slot_t): 0 .. TAGS + SLOTS + 1;
var owners: 0 .. TAGS + SLOTS + 1;
begin
  owners := 0;
  if slot_free[s] then owners := owners + 1; end;
  for i: 0 .. SLOTS - 1 do
    if i < queue_count then
      if queue[i] = s then owners := owners + 1; end;
    end;
  end;
  for t: tag_t do
    if tag[t].state = TAG_OUT then
      if tag[t].slot = s then owners := owners + 1; end;
    end;
  end;
  return owners;
end;

function tags_owned(): boolean;
begin
  return forall t: tag_t do tag_owners(t) = 1 end;
end;

function slots_owned(): boolean;
begin
  return forall s: slot_t do slot_owners(s) = 1 end;
end;

function entries_hold_packets(): boolean;
begin
  return forall t: tag_t do
    tag[t].state = TAG_OUT ->
      (ghost[slot_data[tag[t].slot]].status = PKT_OUT
       & ghost[slot_data[tag[t].slot]].seq = tag[t].seq
       & ghost[slot_data[tag[t].slot]].inc = tag[t].inc)
  end;
end;

invariant "every tag owned exactly once" tags_owned();
invariant "every slot owned exactly once" slots_owned();
invariant "outstanding tag holds its packet" entries_hold_packets();

-- progress: from every state, a fabric that delivers drains the traffic and
-- reconnects the pair; the state is restored afterwards, so the rule adds none

rule "settle"
  true
==>
var
  acted: boolean;
  steps: 0 .. SETTLE_STEPS;
  reached: boolean;
  keep_side: array [node_t] of session_t;
  keep_channel: array [node_t] of channel_t;
  keep_tag: array [tag_t] of entry_t;
  keep_free_tags: array [0 .. TAGS - 1] of tag_t;
  keep_free_count: 0 .. TAGS;
  keep_slot_free: array [slot_t] of boolean;
  keep_slot_data: array [slot_t] of packet_t;
  keep_queue: array [0 .. SLOTS - 1] of slot_t;
  keep_queue_count: 0 .. SLOTS;
  keep_next_seq: count_t;
  keep_credit: limit_t;
  keep_resends: 0 .. RESEND_LIMIT;
  keep_downs: 0 .. DOWNS;
  keep_assigned: boolean;
  keep_request: request_t;
  keep_request_seq: seq_t;
  keep_assign_needed: boolean;
  keep_granted: limit_t;
  keep_ghost: array [packet_t] of ghost_t;
  keep_generated: count_t;
  keep_epoch: 0 .. RESTARTS;
begin
  keep_side := side; keep_channel := channel; keep_tag := tag;
  keep_free_tags := free_tags; keep_free_count := free_count;
  keep_slot_free := slot_free; keep_slot_data := slot_data;
  keep_queue := queue; keep_queue_count := queue_count;
  keep_next_seq := next_seq; keep_credit := credit; keep_resends := resends;
  keep_downs := downs; keep_assigned := assigned; keep_request := request;
  keep_request_seq := request_seq; keep_assign_needed := assign_needed;
  keep_granted := granted; keep_ghost := ghost; keep_generated := generated;
  keep_epoch := epoch;

  steps := 0;
  acted := true;
  reached := drained();
  while !reached & acted & steps < SETTLE_STEPS do
    settle_step(acted);
    assert tags_owned() "every tag owned exactly once";
    assert slots_owned() "every slot owned exactly once";
    assert entries_hold_packets() "outstanding tag holds its packet";
    steps := steps + 1;
    reached := drained();
  end;
  assert reached "traffic does not drain over a fabric that delivers";

  side := keep_side; channel := keep_channel; tag := keep_tag;
  free_tags := keep_free_tags; free_count := keep_free_count;
  slot_free := keep_slot_free; slot_data := keep_slot_data;
  queue := keep_queue; queue_count := keep_queue_count;
  next_seq := keep_next_seq; credit := keep_credit; resends := keep_resends;
  downs := keep_downs; assigned := keep_assigned; request := keep_request;
  request_seq := keep_request_seq; assign_needed := keep_assign_needed;
  granted := keep_granted; ghost := keep_ghost; generated := keep_generated;
  epoch := keep_epoch;
end;


-- order

invariant "credit stays inside the receive window"
  (side[FARM].rx.inc = side[NIC].tx & side[NIC].link = LINK_UP)
  -> credit <= side[FARM].rx.base + WINDOW;
