-- Slice pipeline model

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
  WriteState: enum { NO_WRITE, QUEUED, WRITTEN };

  -- other fields of one way
  Fields: record
    valid: boolean;
    index: PortId;
  end;

  -- one way as read, or as bound
  Way: record
    valid: boolean;
    flow: FlowId;
    index: PortId;
  end;

  Stamp: record
    live: boolean;
    fresh: boolean;
  end;

  -- in-flight table entry
  Entry: record
    op: Op;
    flow: FlowId;
    way: WayId;
    phase: Phase;
    outcome: Outcome;
    index: PortId;
    neighbour: Fields;
    word: array [Lane] of Fields;
    write: WriteState;
    latest: boolean;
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

  State: record
    -- in-flight ring, head at 0
    ring: array [Slot] of Entry;
    count: Count;

    -- pipeline registers
    stage_a: Position;
    stage_b: Position;
    stage_c: Stage;
    stage_d: Stage;
    stage_e: Position;

    -- bucket write queue, in build order
    queue: array [Slot] of Position;
    queued: Count;

    -- bucket macros and age word
    source: array [WayId] of FlowId;
    other: array [WayId] of Fields;
    age: array [WayId] of Stamp;

    -- scanner
    nomination: Nomination;

    -- port buffer
    buffer: array [BufferSlot] of PortId;
    buffered: BufferCount;

    -- allocator and top
    bitmap: array [PortId] of boolean;
    elsewhere: array [PortId] of boolean;
    handout: Transfer;
    free: Transfer;
    free_credit: boolean;
    credits: Credit;

    -- bindings as the specification orders them
    truth: array [WayId] of Way;
  end;

var
  s: State;

-- Way helpers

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

function older_waiting(p: Slot): boolean;
begin
  return exists k: Slot do k < p & s.ring[k].phase = WAITING end;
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

-- Entry whose write of the word was built last. A waiting insert can
-- complete after a younger entry built a write of the same word, so the
-- source is the last build rather than the youngest older writer.
function forward_source(k: Lane): Position;
var
  result: Position;
begin
  result := NONE;
  for j: Slot do
    if j < s.count then
      if s.ring[j].write != NO_WRITE then
        if pair(s.ring[j].way) = k & s.ring[j].latest then
          result := j;
        end;
      end;
    end;
  end;
  return result;
end;

-- Bucket as read at stage B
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

-- Way as it will stand once every queued write is performed
function settled(w: WayId): Way;
var
  view: Way;
  flow: FlowId;
  e: Slot;
begin
  undefine view;
  view.valid := s.other[w].valid;
  if view.valid then
    view.index := s.other[w].index;
  end;
  undefine flow;
  if !isundefined(s.source[w]) then
    flow := s.source[w];
  end;
  for q: Slot do
    if q < s.queued then
      e := s.queue[q];
      if pair(s.ring[e].way) = pair(w) then
        view.valid := s.ring[e].word[lane(w)].valid;
        if view.valid then
          view.index := s.ring[e].word[lane(w)].index;
        else
          undefine view.index;
        end;
      end;
      if s.ring[e].op = LOOKUP & s.ring[e].way = w then
        flow := s.ring[e].flow;
      end;
    end;
  end;
  if view.valid & !isundefined(flow) then
    view.flow := flow;
  end;
  return view;
end;

function holds_truth(w: WayId): boolean;
var
  view: Way;
begin
  view := settled(w);
  if view.valid != s.truth[w].valid then
    return false;
  end;
  if !view.valid then
    return true;
  end;
  if isundefined(view.flow) then
    return false;
  end;
  return view.index = s.truth[w].index & view.flow = s.truth[w].flow;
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

-- Entry effects on a way, as stage D overlays them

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

function touches(e: Entry; w: WayId): boolean;
begin
  if e.phase = ISSUED then
    return false;
  end;
  if e.op = LOOKUP then
    return (e.outcome = HIT | e.outcome = FOLLOW | e.outcome = NEW) & e.way = w;
  end;
  return e.outcome = REMOVE & e.way = w;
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
  s.queued := 0;
  for w: WayId do
    s.other[w].valid := false;
    s.age[w].live := false;
    s.truth[w].valid := false;
  end;
  s.nomination.valid := false;

  -- start with every index in the port buffer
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

-- One core clock cycle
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
begin
  n := s;
  stamp_lane := NO_LANE;
  stamp_fresh := false;

  -- Offer the oldest unanswered response from the table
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
      for j: Slot do
        if j < p then
          if s.ring[j].op = LOOKUP & !s.ring[j].answered then
            error "response out of request order";
          end;
        end;
      end;
      n.ring[p].answered := true;
    end;
  end;

  -- Offer the oldest commit
  p := NONE;
  for j: Slot do
    if p = NONE & j < s.count then
      if s.ring[j].commit then
        p := j;
      end;
    end;
  end;
  if p != NONE & map_ready then
    n.ring[p].commit := false;
  end;

  -- Write a free into the bitmap and return the free credit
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

  -- Move a handed-out index into the port buffer
  if s.handout.valid then
    if s.buffered = BUFFER_DEPTH then
      error "hand-out with the port buffer full";
    end;
    n.buffer[n.buffered] := s.handout.index;
    n.buffered := n.buffered + 1;
    n.handout.valid := false;
    undefine n.handout.index;
  end;

  -- Settle or complete the oldest waiting insert
  p := oldest_waiting();
  if p != NONE then
    e := s.ring[p];
    w := e.way;
    if s.stage_e = NONE & s.buffered > 0 then
      -- Complete it only in a cycle with stage E empty, because the
      -- age word has one write port.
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
      k := pair(w);
      source := forward_source(k);
      if source != NONE then
        n.ring[source].latest := false;
        if s.ring[source].write = WRITTEN then
          undefine n.ring[source].word;
        end;
      end;
      n.ring[p].latest := true;
      n.ring[p].word[lane(w)].valid := true;
      n.ring[p].word[lane(w)].index := i;
      if source != NONE then
        n.ring[p].word[1 - lane(w)] := s.ring[source].word[1 - lane(w)];
      else
        n.ring[p].word[1 - lane(w)] := e.neighbour;
      end;
      undefine n.ring[p].neighbour;
      n.ring[p].write := QUEUED;
      n.queue[n.queued] := p;
      n.queued := n.queued + 1;
      n.ring[p].commit := true;
      n.ring[p].index := i;
      n.ring[p].phase := DONE;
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
          end;
        end;
      end;
    elsif s.buffered = 0 & pool_empty() then
      -- end it as pool empty, with no stamp and no write
      n.ring[p].phase := DONE;
      n.ring[p].outcome := POOL_EMPTY;
      undefine n.ring[p].neighbour;
      undefine n.ring[p].way;
      for j: Slot do
        if j < s.count then
          if s.ring[j].phase = FOLLOWING & s.ring[j].flow = e.flow then
            n.ring[j].phase := DONE;
            n.ring[j].outcome := POOL_EMPTY;
            undefine n.ring[j].way;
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
        -- refresh the stamp of a hit
        if stamp_lane != NO_LANE then
          error "two age writes in one cycle";
        end;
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
        undefine n.ring[p].index;
        n.ring[p].phase := DONE;
      elsif e.outcome = FOLLOW then
        -- Take the outcome of the pending insert of the flow as it
        -- settles in this cycle, or a failed insert can strand it.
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
          undefine n.ring[p].way;
        else
          if stamp_lane != NO_LANE then
            error "two age writes in one cycle";
          end;
          stamp_lane := w;
          stamp_fresh := true;
          n.age[w].live := true;
          n.age[w].fresh := true;
          if !s.truth[w].valid then
            error "hit on a way with no binding";
          end;
          if s.truth[w].flow != e.flow | s.truth[w].index != n.ring[source].index then
            error "hit returns another binding";
          end;
          n.ring[p].phase := DONE;
          n.ring[p].outcome := HIT;
        end;
      elsif e.outcome = NEW then
        if older_waiting(p) then
          n.ring[p].phase := WAITING;
        elsif s.buffered > 0 then
          -- take a port and build the insert
          i := s.buffer[0];
          for j: BufferSlot do
            if j + 1 < n.buffered then
              n.buffer[j] := n.buffer[j + 1];
            end;
          end;
          n.buffered := n.buffered - 1;
          undefine n.buffer[n.buffered];
          if stamp_lane != NO_LANE then
            error "two age writes in one cycle";
          end;
          stamp_lane := w;
          stamp_fresh := true;
          n.age[w].live := true;
          n.age[w].fresh := true;
          k := pair(w);
          source := forward_source(k);
          if source != NONE then
            n.ring[source].latest := false;
            if s.ring[source].write = WRITTEN then
              undefine n.ring[source].word;
            end;
          end;
          n.ring[p].latest := true;
          n.ring[p].word[lane(w)].valid := true;
          n.ring[p].word[lane(w)].index := i;
          if source != NONE then
            n.ring[p].word[1 - lane(w)] := s.ring[source].word[1 - lane(w)];
          else
            n.ring[p].word[1 - lane(w)] := e.neighbour;
          end;
          undefine n.ring[p].neighbour;
          n.ring[p].write := QUEUED;
          n.queue[n.queued] := p;
          n.queued := n.queued + 1;
          n.ring[p].commit := true;
          n.ring[p].index := i;
          n.ring[p].phase := DONE;
          if s.truth[w].valid then
            error "insert into a way that holds a binding";
          end;
          n.truth[w].valid := true;
          n.truth[w].flow := e.flow;
          n.truth[w].index := i;
        elsif pool_empty() then
          n.ring[p].phase := DONE;
          n.ring[p].outcome := POOL_EMPTY;
          undefine n.ring[p].neighbour;
        else
          n.ring[p].phase := WAITING;
        end;
      else
        n.ring[p].phase := DONE;
      end;
    else
      if e.outcome = REMOVE then
        -- clear the live bit, the way and free the port
        if stamp_lane != NO_LANE then
          error "two age writes in one cycle";
        end;
        stamp_lane := w;
        n.age[w].live := false;
        undefine n.age[w].fresh;
        k := pair(w);
        source := forward_source(k);
        if source != NONE then
          n.ring[source].latest := false;
          if s.ring[source].write = WRITTEN then
            undefine n.ring[source].word;
          end;
        end;
        n.ring[p].latest := true;
        n.ring[p].word[lane(w)].valid := false;
        undefine n.ring[p].word[lane(w)].index;
        if source != NONE then
          n.ring[p].word[1 - lane(w)] := s.ring[source].word[1 - lane(w)];
        else
          n.ring[p].word[1 - lane(w)] := e.neighbour;
        end;
        undefine n.ring[p].neighbour;
        n.ring[p].write := QUEUED;
        n.queue[n.queued] := p;
        n.queued := n.queued + 1;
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

  -- Perform the oldest queued bucket write in a cycle with stage B idle
  if s.stage_b = NONE & s.queued > 0 then
    p := s.queue[0];
    e := s.ring[p];
    k := pair(e.way);
    for x: WayId do
      if pair(x) = k then
        n.other[x] := e.word[lane(x)];
        if !e.word[lane(x)].valid then
          undefine n.source[x];
        end;
      end;
    end;
    if e.op = LOOKUP then
      n.source[e.way] := e.flow;
    end;
    n.ring[p].write := WRITTEN;
    if !n.ring[p].latest then
      undefine n.ring[p].word;
    end;
    for j: Slot do
      if j + 1 < n.queued then
        n.queue[j] := n.queue[j + 1];
      end;
    end;
    n.queued := n.queued - 1;
    undefine n.queue[n.queued];
  end;

  -- Stage D
  p := s.stage_d.position;
  if p != NONE then
    e := s.ring[p];
    data := s.stage_d.data;

    -- overlay the older entries in age order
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
      -- decide hit, follow, new or full
      found := false;
      for x: WayId do
        if !found & view[x].valid then
          if view[x].flow = e.flow then
            found := true;
            n.ring[p].way := x;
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
          n.ring[p].outcome := NEW;
          n.ring[p].neighbour.valid := data.ways[buddy(x)].valid;
          if data.ways[buddy(x)].valid then
            n.ring[p].neighbour.index := data.ways[buddy(x)].index;
          end;
        end;
      end;
      if !found then
        n.ring[p].outcome := BUCKET_FULL;
      end;
    else
      -- evict only an expired way that no older entry touched
      w := e.way;
      if view[w].valid & !pending[w]
         & data.stamp.live & !data.stamp.fresh
         & !(exists j: Slot do j < p & touches(s.ring[j], w) end) then
        n.ring[p].outcome := REMOVE;
        n.ring[p].index := view[w].index;
        n.ring[p].neighbour.valid := data.ways[buddy(w)].valid;
        if data.ways[buddy(w)].valid then
          n.ring[p].neighbour.index := data.ways[buddy(w)].index;
        end;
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
      -- Read a lane that is written in the same cycle as live and
      -- expired, the worst case of its unknown value.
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

  -- Scan the age word when its read port is free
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

  -- Retire the head entry
  retire := false;
  if s.count > 0 then
    e := s.ring[0];
    -- The model has one bucket, so every entry in stages A to E, and
    -- every waiting insert, is a younger entry of the head's bucket.
    retire := e.phase = DONE
              & (e.op = EVICT | e.answered)
              & e.write != QUEUED
              & !e.commit
              & oldest_waiting() = NONE
              & s.stage_a = NONE
              & s.stage_b = NONE
              & s.stage_c.position = NONE
              & s.stage_d.position = NONE
              & s.stage_e = NONE;
  end;
  if retire then
    for j: Slot do
      if j + 1 < n.count then
        n.ring[j] := n.ring[j + 1];
      end;
    end;
    n.count := n.count - 1;
    undefine n.ring[n.count];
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
    for j: Slot do
      if j < n.queued then
        n.queue[j] := n.queue[j] - 1;
      end;
    end;
    if e.op = LOOKUP then
      n.credits := n.credits + 1;
    end;
  end;

  -- Take a request, or an evict op in an idle slot, into stage A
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
    n.ring[n.count] := e;
    n.stage_a := n.count;
    n.count := n.count + 1;
    n.credits := n.credits - 1;
  elsif s.nomination.valid then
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
    e.refreshed := false;
    n.ring[n.count] := e;
    n.stage_a := n.count;
    n.count := n.count + 1;
    n.nomination.valid := false;
    undefine n.nomination.way;
  end;

  s := n;
end;

-- Clock, with the top's inputs for the cycle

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

-- The allocator serves other slices first, so a hand-out may wait for
-- any number of cycles.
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

-- Another slice takes a free index, or frees one that it held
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

-- Time passes for one binding
ruleset w: WayId do
  rule "binding's expiry tick passes"
    s.age[w].live & s.age[w].fresh
  ==>
  begin
    s.age[w].fresh := false;
  end;
end;

-- Ownership

invariant "every index in exactly one place"
  forall i: PortId do places(i) = 1 end;

invariant "no flow bound twice"
  forall w: WayId do
    forall v: WayId do
      (w != v & s.truth[w].valid & s.truth[v].valid)
      -> s.truth[w].flow != s.truth[v].flow
    end
  end;

-- Data

invariant "bucket macros and queued writes hold exactly the bindings"
  forall w: WayId do holds_truth(w) end;

invariant "a live stamp exactly where a binding is"
  forall w: WayId do s.age[w].live = s.truth[w].valid end;

-- Credits

invariant "credits match the request entries"
  s.credits
  + (s.count - (exists k: Slot do k < s.count & s.ring[k].op = EVICT end ? 1 : 0))
  = TRACK_DEPTH;

-- Deadlock

liveness "every request retires and every free comes back"
  s.count = 0 & !s.free.valid & s.credits = TRACK_DEPTH;

-- Coverage

function writes_pair(j: Slot; k: Lane): boolean;
begin
  return j < s.count
       & s.ring[j].write != NO_WRITE
       & pair(s.ring[j].way) = k;
end;

cover "insert waits for an index"
  exists j: Slot do j < s.count & s.ring[j].phase = WAITING end;

cover "follower waits on a waiting insert"
  exists j: Slot do j < s.count & s.ring[j].phase = FOLLOWING end;

cover "both packets of a flow end with pool empty"
  exists j: Slot do
    exists k: Slot do
      j < k & k < s.count
      & s.ring[j].op = LOOKUP & s.ring[k].op = LOOKUP
      & s.ring[j].flow = s.ring[k].flow
      & s.ring[j].phase = DONE & s.ring[k].phase = DONE
      & s.ring[j].outcome = POOL_EMPTY & s.ring[k].outcome = POOL_EMPTY
    end
  end;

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

cover "table full with the evict entry"
  s.count = RING & evict_in_ring();

cover "waiting insert behind a younger write of its word"
  exists j: Slot do
    exists k: Slot do
      j < k & k < s.count
      & s.ring[j].phase = WAITING
      & writes_pair(k, pair(s.ring[j].way))
    end
  end;

cover "write built from a written entry's word"
  s.stage_e != NONE
  & s.ring[s.stage_e].phase = DECIDED
  & (s.ring[s.stage_e].outcome = NEW | s.ring[s.stage_e].outcome = REMOVE)
  & exists j: Slot do
      j < s.stage_e
      & writes_pair(j, pair(s.ring[s.stage_e].way))
      & s.ring[j].write = WRITTEN
      & s.ring[j].latest
    end;
