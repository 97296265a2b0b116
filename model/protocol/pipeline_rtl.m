-- Slice pipeline model in the RTL's form

const
  TRACK_DEPTH: 2;
  RING: TRACK_DEPTH + 1;
  NONE: RING;
  WAYS: 4;
  NO_LANE: WAYS;
  FLOWS: 3;
  PORTS: 3;
  BUFFER_DEPTH: 5;

type
  Position: 0..RING;
  Slot: 0..RING-1;
  Count: 0..RING;
  WayId: 0..WAYS-1;
  StampLane: 0..WAYS;
  Lane: 0..1;
  FlowId: scalarset(FLOWS);
  PortId: scalarset(PORTS);
  Credit: 0..TRACK_DEPTH;
  BufferSlot: 0..BUFFER_DEPTH-1;
  BufferCount: 0..BUFFER_DEPTH;
  Tally: 0..15;

  Op: enum { LOOKUP, EVICT };
  Phase: enum { ISSUED, DECIDED, WAITING, FOLLOWING, DONE };
  Outcome: enum { HIT, FOLLOW, NEW, BUCKET_FULL, POOL_EMPTY, REMOVE, KEEP };
  WriteState: enum { NO_WRITE, PENDING, WRITTEN };

  Fields: record
    valid: boolean;
    index: PortId;
  end;

  Way: record
    valid: boolean;
    flow: FlowId;
    index: PortId;
  end;

  Stamp: record
    live: boolean;
    fresh: boolean;
  end;

  Entry: record
    op: Op;
    flow: FlowId;
    way: WayId;
    phase: Phase;
    outcome: Outcome;
    index: PortId;
    neighbour: Fields;
    nsource: Position;
    fsource: Position;
    write: WriteState;
    touch: boolean;
    stamp_pending: boolean;
    answered: boolean;
    commit: boolean;
    refreshed: boolean;
  end;

  ReadData: record
    ways: array [WayId] of Way;
    stamp: Stamp;
  end;

  Stage: record
    position: Position;
    data: ReadData;
  end;

  Request: record
    valid: boolean;
    flow: FlowId;
  end;

  Nomination: record
    valid: boolean;
    way: WayId;
  end;

  Transfer: record
    valid: boolean;
    index: PortId;
  end;

  -- lane of a settled view
  View: record
    valid: boolean;
    pending: boolean;
    index: PortId;
  end;

  State: record
    ring: array [Slot] of Entry;
    count: Count;

    stage_a: Position;
    stage_b: Position;
    stage_c: Stage;
    stage_d: Stage;
    stage_e: Position;

    -- write at the memory inputs
    staged: Position;

    source: array [WayId] of FlowId;
    other: array [WayId] of Fields;
    age: array [WayId] of Stamp;

    nomination: Nomination;

    buffer: array [BufferSlot] of PortId;
    buffered: BufferCount;

    bitmap: array [PortId] of boolean;
    elsewhere: array [PortId] of boolean;
    handout: Transfer;
    free: Transfer;
    free_credit: boolean;
    credits: Credit;

    truth: array [WayId] of Way;
  end;

var
  s: State;

function pair(w: WayId): Lane;
begin
  return w / 2;
end;

function lane(w: WayId): Lane;
begin
  return w % 2;
end;

function buddy(w: WayId): WayId;
begin
  return w + 1 - 2 * (w % 2);
end;

function pool_empty(): boolean;
begin
  return (forall i: PortId do !s.bitmap[i] end) & !s.handout.valid;
end;

function evict_in_ring(): boolean;
begin
  return exists k: Slot do k < s.count & s.ring[k].op = EVICT end;
end;

function any_waiting(): boolean;
begin
  return exists k: Slot do k < s.count & s.ring[k].phase = WAITING end;
end;

function oldest_waiting(): Position;
var
  result: Position;
begin
  result := NONE;
  for k: Slot do
    if result = NONE & k < s.count then
      if s.ring[k].phase = WAITING then
        result := k;
      end;
    end;
  end;
  return result;
end;

-- A write of the entry's pair that stage D sees (claim or evicted in the RTL)
function pair_writer(e: Entry; k: Lane): boolean;
begin
  if e.op = LOOKUP then
    return e.outcome = NEW
         & (e.phase = DECIDED | e.phase = WAITING | e.phase = DONE)
         & pair(e.way) = k;
  end;
  return e.outcome = REMOVE
       & (e.phase = DECIDED | e.phase = DONE)
       & pair(e.way) = k;
end;

-- Youngest older writer of the pair
function youngest_writer(p: Slot; k: Lane): Position;
var
  result: Position;
begin
  result := NONE;
  for j: Slot do
    if j < p then
      if pair_writer(s.ring[j], k) then
        result := j;
      end;
    end;
  end;
  return result;
end;

-- Write ready to stage
function ready(j: Slot): boolean;
begin
  return j < s.count
       & s.ring[j].write = PENDING
       & s.staged != j
       & s.ring[j].phase != WAITING
       & s.ring[j].nsource = NONE;
end;

function oldest_ready(): Position;
var
  result: Position;
begin
  result := NONE;
  for j: Slot do
    if result = NONE then
      if ready(j) then
        result := j;
      end;
    end;
  end;
  return result;
end;

function write_waiting(): boolean;
begin
  return s.staged != NONE | oldest_ready() != NONE;
end;

function read_bucket(): ReadData;
var
  data: ReadData;
begin
  undefine data;
  for w: WayId do
    data.ways[w].valid := s.other[w].valid;
    if s.other[w].valid then
      data.ways[w].index := s.other[w].index;
      data.ways[w].flow := s.source[w];
    end;
  end;
  return data;
end;

-- Lane x of entry e's write
function write_lane(e: Entry; x: WayId): View;
var
  v: View;
begin
  undefine v;
  if x = e.way then
    if e.op = LOOKUP then
      v.valid := true;
      v.pending := e.phase = WAITING;
      if !v.pending then
        v.index := e.index;
      end;
    else
      v.valid := false;
      v.pending := false;
    end;
  else
    v.valid := e.neighbour.valid;
    v.pending := e.neighbour.valid & e.nsource != NONE;
    if v.valid & !v.pending then
      v.index := e.neighbour.index;
    end;
  end;
  return v;
end;

-- Way as it will stand once the staged and pending writes are performed,
-- staged first, then in age order
function settled_ok(w: WayId): boolean;
var
  v: View;
  flow: FlowId;
  e: Entry;
begin
  undefine v;
  v.valid := s.other[w].valid;
  v.pending := false;
  if v.valid then
    v.index := s.other[w].index;
  end;
  undefine flow;
  if !isundefined(s.source[w]) then
    flow := s.source[w];
  end;
  if s.staged != NONE then
    e := s.ring[s.staged];
    if pair(e.way) = pair(w) then
      v := write_lane(e, w);
      if e.op = LOOKUP & e.way = w then
        flow := e.flow;
      end;
    end;
  end;
  for j: Slot do
    if j < s.count & s.staged != j then
      if s.ring[j].write = PENDING then
        e := s.ring[j];
        if pair(e.way) = pair(w) then
          v := write_lane(e, w);
          if e.op = LOOKUP & e.way = w then
            flow := e.flow;
          end;
        end;
      end;
    end;
  end;
  if v.pending then
    -- the binding is made when the index comes
    return !s.truth[w].valid;
  end;
  if v.valid != s.truth[w].valid then
    return false;
  end;
  if !v.valid then
    return true;
  end;
  if isundefined(flow) then
    return false;
  end;
  return v.index = s.truth[w].index & flow = s.truth[w].flow;
end;

function places(i: PortId): Tally;
var
  n: Tally;
begin
  n := 0;
  if s.bitmap[i] then
    n := n + 1;
  end;
  if s.elsewhere[i] then
    n := n + 1;
  end;
  if s.handout.valid then
    if s.handout.index = i then
      n := n + 1;
    end;
  end;
  if s.free.valid then
    if s.free.index = i then
      n := n + 1;
    end;
  end;
  for k: BufferSlot do
    if k < s.buffered then
      if s.buffer[k] = i then
        n := n + 1;
      end;
    end;
  end;
  for w: WayId do
    if s.truth[w].valid then
      if s.truth[w].index = i then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function inserting(e: Entry): boolean;
begin
  return e.op = LOOKUP
       & (e.phase = DECIDED | e.phase = WAITING | e.phase = DONE)
       & e.outcome = NEW;
end;

function removing(e: Entry): boolean;
begin
  return e.op = EVICT
       & (e.phase = DECIDED | e.phase = DONE)
       & e.outcome = REMOVE;
end;

startstate
begin
  undefine s;
  s.count := 0;
  s.stage_a := NONE;
  s.stage_b := NONE;
  s.stage_c.position := NONE;
  s.stage_d.position := NONE;
  s.stage_e := NONE;
  s.staged := NONE;
  for w: WayId do
    s.other[w].valid := false;
    s.age[w].live := false;
    s.truth[w].valid := false;
  end;
  s.nomination.valid := false;
  s.buffered := 0;
  for i: PortId do
    s.bitmap[i] := false;
    s.elsewhere[i] := false;
    s.buffer[s.buffered] := i;
    s.buffered := s.buffered + 1;
  end;
  s.handout.valid := false;
  s.free.valid := false;
  s.free_credit := true;
  s.credits := TRACK_DEPTH;
end;

procedure cycle(request: Request; response_ready: boolean; map_ready: boolean);
var
  n: State;
  p: Position;
  e: Entry;
  data: ReadData;
  view: array [WayId] of Way;
  pending: array [WayId] of boolean;
  found: boolean;
  stamp_lane: StampLane;
  stamp_fresh: boolean;
  source: Position;
  i: PortId;
  w: WayId;
  k: Lane;
  retire: boolean;
  perform: boolean;
  busy_after: boolean;
  evict_after: boolean;
begin
  n := s;
  stamp_lane := NO_LANE;
  stamp_fresh := false;

  -- Offer the oldest unanswered response
  p := NONE;
  for j: Slot do
    if p = NONE & j < s.count then
      if s.ring[j].op = LOOKUP & !s.ring[j].answered then
        p := j;
      end;
    end;
  end;
  if p != NONE & response_ready then
    if s.ring[p].phase = DONE then
      n.ring[p].answered := true;
    end;
  end;

  -- Offer the oldest commit whose bucket write is done
  p := NONE;
  for j: Slot do
    if p = NONE & j < s.count then
      if s.ring[j].commit & s.ring[j].write = WRITTEN then
        p := j;
      end;
    end;
  end;
  if p != NONE & map_ready then
    n.ring[p].commit := false;
  end;

  -- Free write and acknowledge
  if s.free.valid & map_ready then
    if s.bitmap[s.free.index] then
      error "free of an index that is free";
    end;
    n.bitmap[s.free.index] := true;
    n.free.valid := false;
    undefine n.free.index;
    if s.free_credit then
      error "free_ack with the free credit in hand";
    end;
    n.free_credit := true;
  end;

  -- Hand-out into the port buffer
  if s.handout.valid then
    if s.buffered = BUFFER_DEPTH then
      error "hand-out with the port buffer full";
    end;
    n.buffer[n.buffered] := s.handout.index;
    n.buffered := n.buffered + 1;
    n.handout.valid := false;
    undefine n.handout.index;
  end;

  -- Hand the index to the oldest waiting insert, in any cycle
  p := oldest_waiting();
  if p != NONE then
    e := s.ring[p];
    w := e.way;
    if s.buffered > 0 then
      i := s.buffer[0];
      for j: BufferSlot do
        if j + 1 < n.buffered then
          n.buffer[j] := n.buffer[j + 1];
        end;
      end;
      n.buffered := n.buffered - 1;
      undefine n.buffer[n.buffered];
      n.ring[p].index := i;
      n.ring[p].phase := DONE;
      n.ring[p].stamp_pending := true;
      n.ring[p].commit := true;
      if s.truth[w].valid then
        error "insert into a way that holds a binding";
      end;
      n.truth[w].valid := true;
      n.truth[w].flow := e.flow;
      n.truth[w].index := i;
      for j: Slot do
        if j < s.count then
          if s.ring[j].phase = FOLLOWING & s.ring[j].flow = e.flow then
            n.ring[j].phase := DONE;
            n.ring[j].outcome := HIT;
            n.ring[j].index := i;
          end;
          if s.ring[j].nsource = p then
            n.ring[j].neighbour.index := i;
            n.ring[j].nsource := NONE;
          end;
        end;
      end;
    elsif pool_empty() then
      -- every waiting insert fails at once
      for q: Slot do
        if q < s.count then
          if s.ring[q].phase = WAITING then
            n.ring[q].phase := DONE;
            n.ring[q].outcome := POOL_EMPTY;
            n.ring[q].write := NO_WRITE;
            undefine n.ring[q].neighbour;
            n.ring[q].nsource := NONE;
            for j: Slot do
              if j < s.count then
                if s.ring[j].phase = FOLLOWING & s.ring[j].flow = s.ring[q].flow then
                  n.ring[j].phase := DONE;
                  n.ring[j].outcome := POOL_EMPTY;
                end;
                if s.ring[j].nsource = q then
                  n.ring[j].neighbour.valid := false;
                  undefine n.ring[j].neighbour.index;
                  n.ring[j].nsource := NONE;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Stage E
  p := s.stage_e;
  if p != NONE then
    e := s.ring[p];
    w := e.way;
    if e.op = LOOKUP then
      if e.outcome = HIT then
        stamp_lane := w;
        stamp_fresh := true;
        n.age[w].live := true;
        n.age[w].fresh := true;
        if !s.truth[w].valid then
          error "hit on a way with no binding";
        end;
        if s.truth[w].flow != e.flow | s.truth[w].index != e.index then
          error "hit returns another binding";
        end;
        n.ring[p].phase := DONE;
      elsif e.outcome = FOLLOW then
        source := NONE;
        for j: Slot do
          if j < p then
            if s.ring[j].op = LOOKUP & s.ring[j].flow = e.flow
               & (s.ring[j].outcome = NEW | s.ring[j].outcome = POOL_EMPTY) then
              source := j;
            end;
          end;
        end;
        if source = NONE then
          error "follower with no pending insert";
        end;
        if n.ring[source].phase = WAITING then
          n.ring[p].phase := FOLLOWING;
        elsif n.ring[source].outcome = POOL_EMPTY then
          n.ring[p].phase := DONE;
          n.ring[p].outcome := POOL_EMPTY;
        elsif s.ring[source].phase = WAITING then
          -- the leader takes its index in this cycle: no stamp of its own
          n.ring[p].phase := DONE;
          n.ring[p].outcome := HIT;
          n.ring[p].index := n.ring[source].index;
        else
          stamp_lane := w;
          stamp_fresh := true;
          n.age[w].live := true;
          n.age[w].fresh := true;
          if !s.truth[w].valid then
            error "hit on a way with no binding";
          end;
          if s.truth[w].flow != e.flow | s.truth[w].index != s.ring[source].index then
            error "hit returns another binding";
          end;
          n.ring[p].phase := DONE;
          n.ring[p].outcome := HIT;
          n.ring[p].index := s.ring[source].index;
        end;
      elsif e.outcome = NEW then
        -- forward the neighbour from the writer chosen at D
        source := e.fsource;
        if source != NONE then
          if lane(s.ring[source].way) != lane(w) then
            if n.ring[source].op = LOOKUP & n.ring[source].outcome = NEW then
              n.ring[p].neighbour.valid := true;
              if n.ring[source].phase = WAITING then
                undefine n.ring[p].neighbour.index;
                n.ring[p].nsource := source;
              else
                n.ring[p].neighbour.index := n.ring[source].index;
                n.ring[p].nsource := NONE;
              end;
            else
              n.ring[p].neighbour.valid := false;
              undefine n.ring[p].neighbour.index;
              n.ring[p].nsource := NONE;
            end;
          else
            n.ring[p].neighbour := n.ring[source].neighbour;
            n.ring[p].nsource := n.ring[source].nsource;
          end;
        else
          n.ring[p].nsource := NONE;
        end;
        n.ring[p].fsource := NONE;

        if s.buffered = 0 & pool_empty() then
          n.ring[p].phase := DONE;
          n.ring[p].outcome := POOL_EMPTY;
          undefine n.ring[p].neighbour;
          n.ring[p].nsource := NONE;
        elsif any_waiting() then
          n.ring[p].phase := WAITING;
          n.ring[p].write := PENDING;
        elsif s.buffered > 0 then
          i := s.buffer[0];
          for j: BufferSlot do
            if j + 1 < n.buffered then
              n.buffer[j] := n.buffer[j + 1];
            end;
          end;
          n.buffered := n.buffered - 1;
          undefine n.buffer[n.buffered];
          stamp_lane := w;
          stamp_fresh := true;
          n.age[w].live := true;
          n.age[w].fresh := true;
          n.ring[p].write := PENDING;
          n.ring[p].commit := true;
          n.ring[p].index := i;
          n.ring[p].phase := DONE;
          if s.truth[w].valid then
            error "insert into a way that holds a binding";
          end;
          n.truth[w].valid := true;
          n.truth[w].flow := e.flow;
          n.truth[w].index := i;
        else
          n.ring[p].phase := WAITING;
          n.ring[p].write := PENDING;
        end;
      else
        n.ring[p].phase := DONE;
      end;
    else
      if e.outcome = REMOVE then
        stamp_lane := w;
        n.age[w].live := false;
        undefine n.age[w].fresh;
        source := e.fsource;
        if source != NONE then
          if lane(s.ring[source].way) != lane(w) then
            if n.ring[source].op = LOOKUP & n.ring[source].outcome = NEW then
              n.ring[p].neighbour.valid := true;
              if n.ring[source].phase = WAITING then
                undefine n.ring[p].neighbour.index;
                n.ring[p].nsource := source;
              else
                n.ring[p].neighbour.index := n.ring[source].index;
                n.ring[p].nsource := NONE;
              end;
            else
              n.ring[p].neighbour.valid := false;
              undefine n.ring[p].neighbour.index;
              n.ring[p].nsource := NONE;
            end;
          else
            n.ring[p].neighbour := n.ring[source].neighbour;
            n.ring[p].nsource := n.ring[source].nsource;
          end;
        else
          n.ring[p].nsource := NONE;
        end;
        n.ring[p].fsource := NONE;
        n.ring[p].write := PENDING;
        if !s.free_credit | s.free.valid then
          error "free without the free credit";
        end;
        n.free_credit := false;
        n.free.valid := true;
        n.free.index := e.index;
        if !s.truth[w].valid | s.truth[w].index != e.index then
          error "eviction of a way that holds another binding";
        end;
        if e.refreshed then
          error "eviction of a binding refreshed after its age read";
        end;
        n.truth[w].valid := false;
        undefine n.truth[w].flow;
        undefine n.truth[w].index;
      end;
      undefine n.ring[p].refreshed;
      n.ring[p].phase := DONE;
    end;
  end;

  -- Write a deferred stamp in a cycle whose stage E writes none
  if stamp_lane = NO_LANE then
    p := NONE;
    for j: Slot do
      if p = NONE & j < s.count then
        if s.ring[j].stamp_pending then
          p := j;
        end;
      end;
    end;
    if p != NONE then
      w := s.ring[p].way;
      stamp_lane := w;
      stamp_fresh := true;
      n.age[w].live := true;
      n.age[w].fresh := true;
      n.ring[p].stamp_pending := false;
      if !s.truth[w].valid | s.truth[w].flow != s.ring[p].flow then
        error "deferred stamp on a way without its binding";
      end;
    end;
  end;

  -- Mark evict ops whose way is stamped after their age read
  if stamp_lane != NO_LANE & stamp_fresh then
    for j: Slot do
      if j < s.count then
        if s.ring[j].op = EVICT & s.ring[j].way = stamp_lane
           & (s.stage_b = j | s.stage_c.position = j | s.stage_d.position = j) then
          n.ring[j].refreshed := true;
        end;
      end;
    end;
  end;

  -- Perform the staged write in a cycle with stage B idle, and stage the
  -- oldest ready write
  perform := s.staged != NONE & s.stage_b = NONE;
  if perform then
    p := s.staged;
    e := s.ring[p];
    for j: Slot do
      if j < p & j < s.count then
        if s.ring[j].write = PENDING & pair(s.ring[j].way) = pair(e.way) then
          error "bucket write ahead of an older write of its word";
        end;
      end;
    end;
    for x: WayId do
      if pair(x) = pair(e.way) then
        if x = e.way then
          n.other[x].valid := e.op = LOOKUP;
          if e.op = LOOKUP then
            n.other[x].index := e.index;
          else
            undefine n.other[x].index;
          end;
        else
          n.other[x] := e.neighbour;
        end;
        if !n.other[x].valid then
          undefine n.source[x];
        end;
      end;
    end;
    if e.op = LOOKUP then
      n.source[e.way] := e.flow;
    end;
    n.ring[p].write := WRITTEN;
    n.staged := NONE;
  end;
  if s.staged = NONE | perform then
    p := oldest_ready();
    if p != NONE then
      n.staged := p;
    end;
  end;

  -- Stage D
  p := s.stage_d.position;
  if p != NONE then
    e := s.ring[p];
    data := s.stage_d.data;

    for x: WayId do
      view[x] := data.ways[x];
      pending[x] := false;
    end;
    for j: Slot do
      if j < p then
        if inserting(s.ring[j]) then
          view[s.ring[j].way].valid := true;
          view[s.ring[j].way].flow := s.ring[j].flow;
          if s.ring[j].phase = DONE then
            view[s.ring[j].way].index := s.ring[j].index;
            pending[s.ring[j].way] := false;
          else
            undefine view[s.ring[j].way].index;
            pending[s.ring[j].way] := true;
          end;
        elsif removing(s.ring[j]) then
          undefine view[s.ring[j].way];
          view[s.ring[j].way].valid := false;
          pending[s.ring[j].way] := false;
        end;
      end;
    end;

    if e.op = LOOKUP then
      found := false;
      for x: WayId do
        if !found & view[x].valid then
          if view[x].flow = e.flow then
            found := true;
            n.ring[p].way := x;
            n.ring[p].touch := true;
            if pending[x] then
              n.ring[p].outcome := FOLLOW;
            else
              n.ring[p].outcome := HIT;
              n.ring[p].index := view[x].index;
            end;
          end;
        end;
      end;
      for x: WayId do
        if !found & !view[x].valid then
          found := true;
          n.ring[p].way := x;
          n.ring[p].touch := true;
          n.ring[p].outcome := NEW;
          n.ring[p].neighbour.valid := data.ways[buddy(x)].valid;
          if data.ways[buddy(x)].valid then
            n.ring[p].neighbour.index := data.ways[buddy(x)].index;
          end;
          n.ring[p].fsource := youngest_writer(p, pair(x));
        end;
      end;
      if !found then
        n.ring[p].outcome := BUCKET_FULL;
      end;
    else
      -- the way is read valid, live and expired, and no older entry touched it
      w := e.way;
      if data.ways[w].valid
         & data.stamp.live & !data.stamp.fresh
         & !(exists j: Slot do j < p & s.ring[j].touch & s.ring[j].way = w end) then
        n.ring[p].outcome := REMOVE;
        n.ring[p].touch := true;
        n.ring[p].index := data.ways[w].index;
        n.ring[p].neighbour.valid := data.ways[buddy(w)].valid;
        if data.ways[buddy(w)].valid then
          n.ring[p].neighbour.index := data.ways[buddy(w)].index;
        end;
        n.ring[p].fsource := youngest_writer(p, pair(w));
      else
        n.ring[p].outcome := KEEP;
      end;
    end;
    n.ring[p].phase := DECIDED;
  end;

  -- Stages C, B and A move on
  n.stage_e := s.stage_d.position;
  n.stage_d := s.stage_c;
  undefine n.stage_c;
  n.stage_c.position := s.stage_b;
  if s.stage_b != NONE then
    n.stage_c.data := read_bucket();
    if s.ring[s.stage_b].op = EVICT then
      w := s.ring[s.stage_b].way;
      if stamp_lane = w then
        n.stage_c.data.stamp.live := true;
        n.stage_c.data.stamp.fresh := false;
      else
        n.stage_c.data.stamp := s.age[w];
      end;
    end;
  end;
  n.stage_b := s.stage_a;

  -- Scanner
  if !s.nomination.valid & !evict_in_ring() & s.free_credit then
    if s.stage_b = NONE | s.ring[s.stage_b].op != EVICT then
      found := false;
      for x: WayId do
        if !found then
          if stamp_lane = x | (s.age[x].live & !s.age[x].fresh) then
            found := true;
            n.nomination.valid := true;
            n.nomination.way := x;
          end;
        end;
      end;
    end;
  end;

  -- Retire the head: a writer waits for every younger entry in B to E, a hit
  -- for every younger evict op there
  retire := false;
  if s.count > 0 then
    e := s.ring[0];
    busy_after := s.stage_b != NONE
                | s.stage_c.position != NONE
                | s.stage_d.position != NONE
                | s.stage_e != NONE;
    evict_after := (s.stage_b != NONE & s.ring[s.stage_b].op = EVICT)
                 | (s.stage_c.position != NONE & s.ring[s.stage_c.position].op = EVICT)
                 | (s.stage_d.position != NONE & s.ring[s.stage_d.position].op = EVICT)
                 | (s.stage_e != NONE & s.ring[s.stage_e].op = EVICT);
    retire := e.phase = DONE
              & (e.op = EVICT | e.answered)
              & e.write != PENDING
              & s.staged != 0
              & !e.stamp_pending
              & !e.commit
              & !(e.touch & !(e.op = LOOKUP & e.outcome = HIT) & busy_after)
              & !(e.touch & evict_after);
  end;
  if retire then
    for j: Slot do
      if j < n.count then
        if n.ring[j].nsource = 0 then
          error "retired entry still named as a forward source";
        end;
        if !isundefined(n.ring[j].fsource) then
          if n.ring[j].fsource = 0 then
            error "retired entry still named as a forward source";
          end;
        end;
      end;
    end;
    for j: Slot do
      if j + 1 < n.count then
        n.ring[j] := n.ring[j + 1];
      end;
    end;
    n.count := n.count - 1;
    undefine n.ring[n.count];
    for j: Slot do
      if j < n.count then
        if n.ring[j].nsource != NONE then
          n.ring[j].nsource := n.ring[j].nsource - 1;
        end;
        if !isundefined(n.ring[j].fsource) then
          if n.ring[j].fsource != NONE then
            n.ring[j].fsource := n.ring[j].fsource - 1;
          end;
        end;
      end;
    end;
    if n.stage_b != NONE then
      n.stage_b := n.stage_b - 1;
    end;
    if n.stage_c.position != NONE then
      n.stage_c.position := n.stage_c.position - 1;
    end;
    if n.stage_d.position != NONE then
      n.stage_d.position := n.stage_d.position - 1;
    end;
    if n.stage_e != NONE then
      n.stage_e := n.stage_e - 1;
    end;
    if n.staged != NONE then
      n.staged := n.staged - 1;
    end;
    if e.op = LOOKUP then
      n.credits := n.credits + 1;
    end;
  end;

  -- Take a request, or an evict op when no bucket write waits
  n.stage_a := NONE;
  if request.valid then
    if n.count = RING then
      error "request with the table full";
    end;
    undefine e;
    e.op := LOOKUP;
    e.flow := request.flow;
    e.phase := ISSUED;
    e.write := NO_WRITE;
    e.answered := false;
    e.commit := false;
    e.touch := false;
    e.stamp_pending := false;
    e.nsource := NONE;
    n.ring[n.count] := e;
    n.stage_a := n.count;
    n.count := n.count + 1;
    n.credits := n.credits - 1;
  elsif s.nomination.valid & !write_waiting() then
    if n.count = RING then
      error "evict op with the table full";
    end;
    undefine e;
    e.op := EVICT;
    e.way := s.nomination.way;
    e.phase := ISSUED;
    e.write := NO_WRITE;
    e.answered := false;
    e.commit := false;
    e.touch := false;
    e.stamp_pending := false;
    e.nsource := NONE;
    e.refreshed := false;
    n.ring[n.count] := e;
    n.stage_a := n.count;
    n.count := n.count + 1;
    n.nomination.valid := false;
    undefine n.nomination.way;
  end;

  s := n;
end;

ruleset response_ready: boolean do
  ruleset map_ready: boolean do
    rule "cycle with no request"
      true
    ==>
    var
      request: Request;
    begin
      undefine request;
      request.valid := false;
      cycle(request, response_ready, map_ready);
    end;

    ruleset f: FlowId do
      rule "cycle with a request"
        s.credits > 0
      ==>
      var
        request: Request;
      begin
        request.valid := true;
        request.flow := f;
        cycle(request, response_ready, map_ready);
      end;
    end;
  end;
end;

ruleset i: PortId do
  rule "allocator hands an index out"
    s.bitmap[i] & !s.handout.valid
  ==>
  begin
    s.bitmap[i] := false;
    s.handout.valid := true;
    s.handout.index := i;
  end;
end;

ruleset i: PortId do
  rule "another slice takes an index"
    s.bitmap[i]
  ==>
  begin
    s.bitmap[i] := false;
    s.elsewhere[i] := true;
  end;

  rule "another slice frees an index"
    s.elsewhere[i]
  ==>
  begin
    s.elsewhere[i] := false;
    s.bitmap[i] := true;
  end;
end;

ruleset w: WayId do
  rule "binding's expiry tick passes"
    s.age[w].live & s.age[w].fresh
  ==>
  begin
    s.age[w].fresh := false;
  end;
end;

invariant "every index in exactly one place"
  forall i: PortId do places(i) = 1 end;

invariant "no flow bound twice"
  forall w: WayId do
    forall v: WayId do
      (w != v & s.truth[w].valid & s.truth[v].valid)
      -> s.truth[w].flow != s.truth[v].flow
    end
  end;

invariant "bucket macros and pending writes hold exactly the bindings"
  forall w: WayId do settled_ok(w) end;

invariant "no live stamp without a binding"
  forall w: WayId do s.age[w].live -> s.truth[w].valid end;

invariant "a binding without a live stamp only while its stamp waits"
  forall w: WayId do
    (s.truth[w].valid & !s.age[w].live)
    -> exists j: Slot do j < s.count & s.ring[j].stamp_pending & s.ring[j].way = w end
  end;

invariant "credits match the request entries"
  s.credits
  + (s.count - (exists k: Slot do k < s.count & s.ring[k].op = EVICT end ? 1 : 0))
  = TRACK_DEPTH;

liveness "every request retires and every free comes back"
  s.count = 0 & !s.free.valid & s.credits = TRACK_DEPTH;

cover "insert waits for an index"
  exists j: Slot do j < s.count & s.ring[j].phase = WAITING end;

cover "follower waits on a waiting insert"
  exists j: Slot do j < s.count & s.ring[j].phase = FOLLOWING end;

cover "evict op removes a binding"
  exists j: Slot do
    j < s.count & s.ring[j].op = EVICT & s.ring[j].phase = DONE
    & s.ring[j].outcome = REMOVE
  end;

cover "evict op's way stamped after its age read"
  exists j: Slot do
    j < s.count & s.ring[j].op = EVICT & s.ring[j].phase != DONE
    & s.ring[j].refreshed
  end;

cover "deferred stamp waits"
  exists j: Slot do j < s.count & s.ring[j].stamp_pending end;

cover "write neighbour waits for an older insert's index"
  exists j: Slot do j < s.count & s.ring[j].nsource != NONE end;

cover "evict op's neighbour waits for an older insert's index"
  exists j: Slot do
    j < s.count & s.ring[j].op = EVICT & s.ring[j].nsource != NONE
  end;

cover "head retires with a younger insert waiting"
  s.count > 1 & s.ring[0].phase = DONE & s.ring[0].write = WRITTEN
  & !s.ring[0].commit & !s.ring[0].stamp_pending
  & (s.ring[0].op = EVICT | s.ring[0].answered)
  & exists j: Slot do j > 0 & j < s.count & s.ring[j].phase = WAITING end;
