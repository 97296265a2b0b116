-- Top-to-slice message model

const
  SLICES: 2;
  FLOWS: 3;
  PORTS: 2;
  WAYS: 1;
  TRACK_DEPTH: 1;
  TAGS: 2;
  PORT_BUFFER: 5;
  SLOW: SLICES;

type
  SliceId: 0..SLICES-1;
  Destination: 0..SLICES;
  FlowId: scalarset(FLOWS);
  PortId: scalarset(PORTS);
  WayId: 0..WAYS-1;
  TagSlot: 0..TAGS-1;
  TagCount: 0..TAGS;
  EntrySlot: 0..TRACK_DEPTH-1;
  EntryCount: 0..TRACK_DEPTH;
  BufferCount: 0..PORT_BUFFER;
  Tally: 0..15;

  Mode: enum { OFF, SWEEP, RUN, DRAIN, FLUSH };
  Kind: enum { OUTBOUND, INBOUND };
  Stage: enum { QUEUED, SENT };
  Status: enum { WAITING, FOLLOWING, DONE };
  Outcome: enum { HIT, NEW, BUCKET_FULL, POOL_EMPTY, NO_MAPPING };

  -- top's record of a packet, in arrival order
  Packet: record
    kind: Kind;
    flow: FlowId;
    index: PortId;
    way: WayId;
    destination: Destination;
    stage: Stage;
  end;

  -- slice in-flight entry
  Entry: record
    kind: Kind;
    flow: FlowId;
    index: PortId;
    way: WayId;
    status: Status;
    outcome: Outcome;
    answered: boolean;
    commit: boolean;
  end;

  Binding: record
    valid: boolean;
    flow: FlowId;
    index: PortId;
  end;

  MapEntry: record
    valid: boolean;
    slice: SliceId;
    way: WayId;
  end;

  IndexSet: array [PortId] of boolean;

  Slice: record
    ways: array [WayId] of Binding;
    table: array [EntrySlot] of Entry;
    entries: EntryCount;
    buffer: IndexSet;
    free_credit: boolean;
    busy: boolean;
  end;

  Free: record
    valid: boolean;
    index: PortId;
  end;

var
  -- flow hash, fixed at the start
  home: array [FlowId] of SliceId;

  -- engine control
  mode: Mode;
  flush_sent: boolean;

  -- packets and dispatch
  packets: array [TagSlot] of Packet;
  packet_count: TagCount;
  credits: array [SliceId] of EntryCount;

  -- reverse map
  reverse_map: array [PortId] of MapEntry;

  -- allocator
  bitmap: IndexSet;
  outstanding: array [SliceId] of BufferCount;

  -- slices
  slices: array [SliceId] of Slice;

  -- wires between top and slices
  handout_wire: array [SliceId] of IndexSet;
  free_wire: array [SliceId] of Free;
  flush_wire: array [SliceId] of boolean;

-- Set and key helpers

function size(set: IndexSet): Tally;
var
  n: Tally;
begin
  n := 0;
  for i: PortId do
    if set[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function slice_of(f: FlowId): SliceId;
begin
  return home[f];
end;

function pool_empty(): boolean;
begin
  return size(bitmap) = 0
       & (forall s: SliceId do size(handout_wire[s]) = 0 end);
end;

function same_key(a: Packet; b: Packet): boolean;
begin
  if a.kind != b.kind then
    return false;
  end;
  if a.kind = OUTBOUND then
    return a.flow = b.flow;
  end;
  return a.index = b.index;
end;

-- Count every place that holds index i
function places(i: PortId): Tally;
var
  n: Tally;
begin
  n := 0;
  if bitmap[i] then
    n := n + 1;
  end;
  for s: SliceId do
    if handout_wire[s][i] then
      n := n + 1;
    end;
    if slices[s].buffer[i] then
      n := n + 1;
    end;
    for w: WayId do
      if slices[s].ways[w].valid then
        if slices[s].ways[w].index = i then
          n := n + 1;
        end;
      end;
    end;
    if free_wire[s].valid then
      if free_wire[s].index = i then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Hold every index in one place at most, and in exactly one while the
-- flush has not started
function owned_once(): boolean;
var
  n: Tally;
begin
  for i: PortId do
    n := places(i);
    if n > 1 then
      return false;
    end;
    if n = 0 & (mode = RUN | mode = DRAIN | (mode = FLUSH & !flush_sent)) then
      return false;
    end;
  end;
  return true;
end;

function bound(f: FlowId; i: PortId): boolean;
begin
  return exists s: SliceId do
           exists w: WayId do
             slices[s].ways[w].valid
             & slices[s].ways[w].flow = f
             & slices[s].ways[w].index = i
           end
         end;
end;

-- Top side

function oldest_queued(): TagCount;
var
  result: TagCount;
begin
  result := TAGS;
  for k: TagSlot do
    if result = TAGS & k < packet_count then
      if packets[k].stage = QUEUED then
        result := k;
      end;
    end;
  end;
  return result;
end;

-- Oldest dispatched packet at a slice or in the slow-path FIFO
function oldest_at(d: Destination): TagCount;
var
  result: TagCount;
begin
  result := TAGS;
  for k: TagSlot do
    if result = TAGS & k < packet_count then
      if packets[k].destination = d & packets[k].stage = SENT then
        result := k;
      end;
    end;
  end;
  return result;
end;

-- Inbound order hold against earlier packets of the same index
function order_hold(q: TagSlot): boolean;
begin
  if packets[q].kind != INBOUND then
    return false;
  end;
  return exists k: TagSlot do
           k < q
           & packets[k].kind = INBOUND
           & packets[k].index = packets[q].index
           & packets[k].destination != packets[q].destination
         end;
end;

procedure remove_packet(q: TagSlot);
begin
  for k: TagSlot do
    if k >= q & k + 1 < packet_count then
      packets[k] := packets[k + 1];
    end;
  end;
  packet_count := packet_count - 1;
  undefine packets[packet_count];
end;

-- Check same-flow order as a packet leaves
procedure leave(q: TagSlot);
begin
  for k: TagSlot do
    if k < q then
      if same_key(packets[k], packets[q]) then
        error "packet leaves ahead of an earlier packet of its flow";
      end;
    end;
  end;
  remove_packet(q);
end;

-- Slice side

function waiting_insert(s: SliceId; f: FlowId): EntryCount;
var
  result: EntryCount;
begin
  result := TRACK_DEPTH;
  for k: EntrySlot do
    if k < slices[s].entries then
      if slices[s].table[k].kind = OUTBOUND
         & slices[s].table[k].status = WAITING
         & slices[s].table[k].flow = f then
        result := k;
      end;
    end;
  end;
  return result;
end;

function claimed(s: SliceId; w: WayId): boolean;
begin
  return exists k: EntrySlot do
           k < slices[s].entries
           & slices[s].table[k].status = WAITING
           & slices[s].table[k].way = w
         end;
end;

function touched(s: SliceId; w: WayId): boolean;
begin
  return exists k: EntrySlot do
           k < slices[s].entries
           & (slices[s].table[k].status != DONE
              | slices[s].table[k].outcome = HIT
              | slices[s].table[k].outcome = NEW)
           & slices[s].table[k].way = w
         end;
end;

function oldest_waiting(s: SliceId): EntryCount;
var
  result: EntryCount;
begin
  result := TRACK_DEPTH;
  for k: EntrySlot do
    if result = TRACK_DEPTH & k < slices[s].entries then
      if slices[s].table[k].status = WAITING then
        result := k;
      end;
    end;
  end;
  return result;
end;

function oldest_unanswered(s: SliceId): EntryCount;
var
  result: EntryCount;
begin
  result := TRACK_DEPTH;
  for k: EntrySlot do
    if result = TRACK_DEPTH & k < slices[s].entries then
      if !slices[s].table[k].answered then
        result := k;
      end;
    end;
  end;
  return result;
end;

function oldest_commit(s: SliceId): EntryCount;
var
  result: EntryCount;
begin
  result := TRACK_DEPTH;
  for k: EntrySlot do
    if result = TRACK_DEPTH & k < slices[s].entries then
      if slices[s].table[k].commit then
        result := k;
      end;
    end;
  end;
  return result;
end;

-- Decide a request at the slice, in request order
procedure accept(s: SliceId; p: Packet);
var
  entry: Entry;
  leader: EntryCount;
  found: boolean;
begin
  if slices[s].busy then
    error "request at a busy slice";
  end;
  if slices[s].entries = TRACK_DEPTH then
    error "request with the table full";
  end;

  undefine entry;
  entry.kind := p.kind;
  entry.answered := false;
  entry.commit := false;
  entry.status := DONE;

  if p.kind = INBOUND then
    -- check the way against the index
    entry.index := p.index;
    entry.way := p.way;
    if slices[s].ways[p.way].valid & slices[s].ways[p.way].index = p.index then
      entry.outcome := HIT;
      entry.flow := slices[s].ways[p.way].flow;
    else
      entry.outcome := NO_MAPPING;
    end;
  else
    entry.flow := p.flow;
    leader := waiting_insert(s, p.flow);
    found := false;

    -- follow a pending insert of the same flow
    if leader < TRACK_DEPTH then
      entry.status := FOLLOWING;
      entry.way := slices[s].table[leader].way;
      found := true;
    end;

    -- look the flow up in the bucket
    for w: WayId do
      if !found & slices[s].ways[w].valid then
        if slices[s].ways[w].flow = p.flow then
          entry.outcome := HIT;
          entry.way := w;
          entry.index := slices[s].ways[w].index;
          found := true;
        end;
      end;
    end;

    -- claim the lowest free way
    for w: WayId do
      if !found & !slices[s].ways[w].valid & !claimed(s, w) then
        entry.status := WAITING;
        entry.way := w;
        found := true;
      end;
    end;

    if !found then
      entry.outcome := BUCKET_FULL;
    end;
  end;

  slices[s].table[slices[s].entries] := entry;
  slices[s].entries := slices[s].entries + 1;
end;

-- Settle the followers of a pending insert
procedure settle(s: SliceId; leader: EntrySlot);
begin
  for k: EntrySlot do
    if k < slices[s].entries then
      if slices[s].table[k].status = FOLLOWING
         & slices[s].table[k].flow = slices[s].table[leader].flow then
        slices[s].table[k].status := DONE;
        if slices[s].table[leader].outcome = NEW then
          slices[s].table[k].outcome := HIT;
          slices[s].table[k].index := slices[s].table[leader].index;
        else
          slices[s].table[k].outcome := slices[s].table[leader].outcome;
        end;
      end;
    end;
  end;
end;

-- Give one flow to slice 1 and the other two to slice 0
ruleset f: FlowId do
startstate
begin
  for g: FlowId do
    if g = f then
      home[g] := 1;
    else
      home[g] := 0;
    end;
  end;
  mode := OFF;
  flush_sent := false;
  undefine packets;
  packet_count := 0;
  for i: PortId do
    bitmap[i] := false;
    reverse_map[i].valid := false;
    undefine reverse_map[i].slice;
    undefine reverse_map[i].way;
  end;
  for s: SliceId do
    credits[s] := TRACK_DEPTH;
    outstanding[s] := 0;
    undefine slices[s];
    for w: WayId do
      slices[s].ways[w].valid := false;
    end;
    slices[s].entries := 0;
    for i: PortId do
      slices[s].buffer[i] := false;
      handout_wire[s][i] := false;
    end;
    slices[s].free_credit := true;
    slices[s].busy := false;
    free_wire[s].valid := false;
    undefine free_wire[s].index;
    flush_wire[s] := false;
  end;
end;
end;

-- Ingress

ruleset f: FlowId do
  rule "outbound packet arrives"
    (mode = RUN | mode = OFF) & packet_count < TAGS
  ==>
  var
    p: Packet;
  begin
    undefine p;
    p.kind := OUTBOUND;
    p.flow := f;
    if mode = OFF then
      p.destination := SLOW;
      p.stage := SENT;
    else
      p.destination := slice_of(f);
      p.stage := QUEUED;
    end;
    packets[packet_count] := p;
    packet_count := packet_count + 1;
  end;
end;

ruleset i: PortId do
  rule "inbound packet arrives"
    (mode = RUN | mode = OFF) & packet_count < TAGS
  ==>
  var
    p: Packet;
  begin
    undefine p;
    p.kind := INBOUND;
    p.index := i;
    if mode = OFF then
      p.destination := SLOW;
      p.stage := SENT;
    else
      -- read the map in the map stages
      p.stage := QUEUED;
      if reverse_map[i].valid then
        p.destination := reverse_map[i].slice;
        p.way := reverse_map[i].way;
      else
        p.destination := SLOW;
      end;
    end;
    packets[packet_count] := p;
    packet_count := packet_count + 1;
  end;
end;

-- Dispatch

rule "dispatch"
  oldest_queued() < TAGS
  & (packets[oldest_queued()].destination = SLOW
     | credits[packets[oldest_queued()].destination] > 0)
  & !order_hold(oldest_queued())
==>
var
  q: TagSlot;
  s: SliceId;
begin
  q := oldest_queued();
  packets[q].stage := SENT;
  if packets[q].destination != SLOW then
    s := packets[q].destination;
    credits[s] := credits[s] - 1;
    accept(s, packets[q]);
  end;
end;

-- Responses and egress

-- The top takes a response straight to the egress stream. Its skid
-- buffer and the egress arbiter add delay only, and the order check
-- at leave sees every order that they allow.
ruleset s: SliceId do
  rule "slice offers a response and the top takes it"
    oldest_unanswered(s) < TRACK_DEPTH
    & slices[s].table[oldest_unanswered(s)].status = DONE
  ==>
  var
    e: EntrySlot;
    q: TagCount;
  begin
    e := oldest_unanswered(s);
    q := oldest_at(s);

    -- check the response against the sideband order
    if q = TAGS then
      error "response with no request outstanding";
    end;
    if packets[q].kind != slices[s].table[e].kind then
      error "response out of request order";
    end;
    if packets[q].kind = OUTBOUND then
      if packets[q].flow != slices[s].table[e].flow then
        error "response out of request order";
      end;
    elsif packets[q].index != slices[s].table[e].index then
      error "response out of request order";
    end;

    -- check the binding data
    if slices[s].table[e].outcome = HIT | slices[s].table[e].outcome = NEW then
      if !bound(slices[s].table[e].flow, slices[s].table[e].index) then
        error "hit or new binding that names no binding of its flow";
      end;
    end;

    slices[s].table[e].answered := true;
    leave(q);
  end;
end;

rule "slow-path result leaves on the egress stream"
  oldest_at(SLOW) < TAGS
==>
begin
  leave(oldest_at(SLOW));
end;

-- Port buffer and waiting inserts

ruleset s: SliceId do
  ruleset i: PortId do
    rule "waiting insert takes a buffered index"
      oldest_waiting(s) < TRACK_DEPTH & slices[s].buffer[i]
    ==>
    var
      e: EntrySlot;
      w: WayId;
    begin
      e := oldest_waiting(s);
      w := slices[s].table[e].way;

      -- take the index with a port_taken pulse
      slices[s].buffer[i] := false;
      if outstanding[s] = 0 then
        error "port_taken with no index outstanding";
      end;
      outstanding[s] := outstanding[s] - 1;

      -- bind the way
      if slices[s].ways[w].valid then
        error "insert into a way that holds a binding";
      end;
      slices[s].ways[w].valid := true;
      slices[s].ways[w].flow := slices[s].table[e].flow;
      slices[s].ways[w].index := i;
      slices[s].table[e].status := DONE;
      slices[s].table[e].outcome := NEW;
      slices[s].table[e].index := i;
      slices[s].table[e].commit := true;
      settle(s, e);
    end;
  end;

  rule "waiting insert ends with pool empty"
    oldest_waiting(s) < TRACK_DEPTH
    & size(slices[s].buffer) = 0
    & pool_empty()
  ==>
  var
    e: EntrySlot;
  begin
    e := oldest_waiting(s);
    slices[s].table[e].status := DONE;
    slices[s].table[e].outcome := POOL_EMPTY;
    settle(s, e);
  end;
end;

-- Commits

-- A commit taken into the map's queue is forwarded to every later
-- read, so the map is written here and the queue's backpressure is
-- the top's freedom to leave a commit waiting.
ruleset s: SliceId do
  rule "slice commits and the map takes it"
    oldest_commit(s) < TRACK_DEPTH
  ==>
  var
    e: EntrySlot;
    i: PortId;
  begin
    e := oldest_commit(s);
    i := slices[s].table[e].index;
    reverse_map[i].valid := true;
    reverse_map[i].slice := s;
    reverse_map[i].way := slices[s].table[e].way;
    slices[s].table[e].commit := false;
  end;
end;

-- Retirement and credits

ruleset s: SliceId do
  rule "slice retires its head entry"
    slices[s].entries > 0
    & slices[s].table[0].status = DONE
    & slices[s].table[0].answered
    & !slices[s].table[0].commit
  ==>
  begin
    for k: EntrySlot do
      if k + 1 < slices[s].entries then
        slices[s].table[k] := slices[s].table[k + 1];
      end;
    end;
    slices[s].entries := slices[s].entries - 1;
    undefine slices[s].table[slices[s].entries];

    -- return the credit
    if credits[s] = TRACK_DEPTH then
      error "credit with every credit in hand";
    end;
    credits[s] := credits[s] + 1;
  end;
end;

-- Allocator hand-outs

ruleset s: SliceId do
  ruleset i: PortId do
    rule "allocator hands an index out"
      (mode = RUN | mode = DRAIN)
      & bitmap[i]
      & outstanding[s] < PORT_BUFFER
      & size(handout_wire[s]) = 0
    ==>
    begin
      bitmap[i] := false;
      outstanding[s] := outstanding[s] + 1;
      handout_wire[s][i] := true;
    end;

    rule "hand-out reaches the port buffer"
      handout_wire[s][i]
    ==>
    begin
      if slices[s].busy then
        error "hand-out at a busy slice";
      end;
      if size(slices[s].buffer) = PORT_BUFFER then
        error "hand-out with the port buffer full";
      end;
      slices[s].buffer[i] := true;
      handout_wire[s][i] := false;
    end;
  end;
end;

-- Evictions and frees

ruleset s: SliceId do
  ruleset w: WayId do
    rule "slice evicts an expired binding"
      !slices[s].busy
      & slices[s].free_credit
      & slices[s].ways[w].valid
      & !touched(s, w)
    ==>
    begin
      if free_wire[s].valid then
        error "free with a free in flight";
      end;
      free_wire[s].valid := true;
      free_wire[s].index := slices[s].ways[w].index;
      slices[s].free_credit := false;
      slices[s].ways[w].valid := false;
      undefine slices[s].ways[w].flow;
      undefine slices[s].ways[w].index;
    end;
  end;

  rule "free reaches the bitmap"
    free_wire[s].valid
  ==>
  begin
    if bitmap[free_wire[s].index] then
      error "free of an index that is free";
    end;
    bitmap[free_wire[s].index] := true;
    free_wire[s].valid := false;
    undefine free_wire[s].index;

    -- return the free credit
    if slices[s].free_credit then
      error "free_ack with the free credit in hand";
    end;
    slices[s].free_credit := true;
  end;
end;

-- Disable, drain and flush

rule "software disables the engine"
  mode = RUN
==>
begin
  mode := DRAIN;
end;

rule "drain ends"
  mode = DRAIN
  & packet_count = 0
  & (forall s: SliceId do credits[s] = TRACK_DEPTH end)
==>
begin
  mode := FLUSH;
  flush_sent := false;
end;

rule "top sends flush"
  mode = FLUSH
  & !flush_sent
  & (forall s: SliceId do size(handout_wire[s]) = 0 end)
==>
begin
  for s: SliceId do
    flush_wire[s] := true;
  end;
  flush_sent := true;
end;

ruleset s: SliceId do
  rule "flush reaches the slice"
    flush_wire[s]
  ==>
  begin
    if slices[s].entries > 0 then
      error "flush with a request in flight";
    end;

    -- drop the port buffer with a port_taken each
    if outstanding[s] < size(slices[s].buffer) then
      error "port_taken with no index outstanding";
    end;
    outstanding[s] := outstanding[s] - size(slices[s].buffer);
    for i: PortId do
      slices[s].buffer[i] := false;
    end;

    -- clear every binding
    for w: WayId do
      slices[s].ways[w].valid := false;
      undefine slices[s].ways[w].flow;
      undefine slices[s].ways[w].index;
    end;
    slices[s].busy := true;
    flush_wire[s] := false;
  end;

  -- The clear ends only with the free credit back, so that no free
  -- written after the bitmap clear can mark a swept index free twice.
  rule "slice clear ends"
    slices[s].busy & slices[s].free_credit
  ==>
  begin
    slices[s].busy := false;
  end;
end;

rule "flush ends"
  mode = FLUSH
  & flush_sent
  & (forall s: SliceId do
       !flush_wire[s] & !slices[s].busy & outstanding[s] = 0
     end)
==>
begin
  for i: PortId do
    bitmap[i] := false;
    reverse_map[i].valid := false;
    undefine reverse_map[i].slice;
    undefine reverse_map[i].way;
  end;
  mode := OFF;
end;

-- Enable and sweep

rule "software enables the engine"
  mode = OFF
==>
begin
  mode := SWEEP;
end;

-- The sweep ends only once every packet taken while disabled has left,
-- because a later packet of the same flow could overtake it.
rule "sweep ends"
  mode = SWEEP & packet_count = 0
==>
begin
  for i: PortId do
    bitmap[i] := true;
  end;
  mode := RUN;
end;

-- Ownership

invariant "every index in exactly one place"
  owned_once();

invariant "no index bound twice"
  forall s: SliceId do
    forall t: SliceId do
      (s != t & slices[s].ways[0].valid & slices[t].ways[0].valid)
      -> slices[s].ways[0].index != slices[t].ways[0].index
    end
  end;

-- Credits

invariant "credits match the table"
  forall s: SliceId do
    credits[s] + slices[s].entries = TRACK_DEPTH
  end;

invariant "hand-out count matches the buffer"
  forall s: SliceId do
    size(slices[s].buffer) + size(handout_wire[s]) = outstanding[s]
  end;

-- Deadlock

liveness "every packet, commit, free and credit settles and the engine runs"
  mode = RUN
  & packet_count = 0
  & (forall s: SliceId do
       credits[s] = TRACK_DEPTH
       & slices[s].free_credit
       & !free_wire[s].valid
     end);

-- Coverage

cover "insert ends with pool empty"
  exists s: SliceId do
    exists k: EntrySlot do
      k < slices[s].entries
      & slices[s].table[k].status = DONE
      & slices[s].table[k].outcome = POOL_EMPTY
    end
  end;

cover "outbound miss finds its bucket full"
  exists s: SliceId do
    exists k: EntrySlot do
      k < slices[s].entries
      & slices[s].table[k].status = DONE
      & slices[s].table[k].outcome = BUCKET_FULL
    end
  end;

cover "stale map entry misses at the slice"
  exists s: SliceId do
    exists k: EntrySlot do
      k < slices[s].entries
      & slices[s].table[k].kind = INBOUND
      & slices[s].table[k].outcome = NO_MAPPING
    end
  end;

cover "inbound hit"
  exists s: SliceId do
    exists k: EntrySlot do
      k < slices[s].entries
      & slices[s].table[k].kind = INBOUND
      & slices[s].table[k].outcome = HIT
    end
  end;

cover "inbound request held by the order hold"
  oldest_queued() < TAGS & order_hold(oldest_queued());

cover "request held for a credit"
  oldest_queued() < TAGS
  & packets[oldest_queued()].destination != SLOW
  & credits[packets[oldest_queued()].destination] = 0;

cover "free in flight when the flush arrives"
  exists s: SliceId do slices[s].busy & free_wire[s].valid end;

cover "index moved to the other slice with a stale map entry"
  exists i: PortId do
    reverse_map[i].valid
    & exists s: SliceId do
        slices[s].ways[0].valid
        & slices[s].ways[0].index = i
        & s != reverse_map[i].slice
      end
  end;
