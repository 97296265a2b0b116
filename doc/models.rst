Protocol models
===============

The ordering rules between the top and its slices, and inside the slice
pipeline, are checked by two Murphi models in ``model/protocol``. The message
model (``messages.m``) covers what crosses the partition ports. The pipeline
model (``pipeline.m``) covers one slice, cycle by cycle, with its in-flight
table, bucket macros, age word, write queue and port buffer. Both models were
written from the specification and the slice structure before the slice RTL,
and every counterexample they gave is listed below with the bench test that
covers it.

Running the models
------------------

You need the Debian package ``rumur``. Run ``make model`` from the top of the
repository. It generates each checker, compiles it with ``-O2 -mcx16``, runs
it on two threads and fails on any error, on a cover property that is never
reached, and on a run longer than five minutes. The log of each run, with the
trace of any error, is written to ``build/model/messages.log`` and
``build/model/pipeline.log``. ``make model-messages`` and ``make model-pipeline``
run one model. The target runs outside CI.

.. list-table:: Results
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 2 slices, one bucket of one way each, 3 flows, 2 pool indices,
       ``TRACK_DEPTH`` 1, 2 packets in the engine
     - 794,172
     - 3,281,162
     - 44 s
     - pass
   * - pipeline
     - 1 slice, one bucket of 4 ways (two other-fields words), 3 flows,
       3 pool indices, ``TRACK_DEPTH`` 2 plus the evict entry
     - 1,060,550
     - 6,749,025
     - 131 s
     - pass

Both models also pass their liveness property, and every cover property is
reached. Each model was seen to fail on the weakened rules listed under
`Counterexamples`_.

Message model
-------------

The message model is an interleaving model. Each party acts in any order, and
each message is a rule that the receiving state must expect. A message that
arrives where it is not expected stops the check with an error, for example a
request at a full table or at a clearing slice, a hand-out at a full port
buffer or at a clearing slice, a ``port_taken`` with no index outstanding, a
second free while one is in flight, a ``free_ack`` with the free credit in
hand, a credit with every credit in hand, and a flush with a request in
flight.

.. list-table:: Parts of the message model
   :header-rows: 1

   * - Part
     - What it holds
   * - Top
     - Engine mode (off, sweep, run, drain, flush), the packets in arrival
       order with their destination (slice or slow-path FIFO), credits per
       slice, the inbound order hold, the reverse map.
   * - Allocator
     - Free bitmap, hand-out count per slice (at most 5 not yet taken),
       one index in flight to each slice, frees and their acknowledge,
       ``pool_empty`` (no free index in the bitmap or on its way).
   * - Slice
     - One bucket, the in-flight table in request order, the port buffer, the
       free credit and the clear after a flush. Lookups are decided in request
       order, an insert waits for an index, a later packet of the same flow
       follows a pending insert, and an eviction needs the free credit and a
       way that no table entry uses.
   * - Traffic
     - Outbound packets of any flow and inbound packets of any pool index,
       while running or disabled, and disable and enable at any time. Two
       flows hash to slice 0 and one to slice 1.

.. list-table:: Properties of the message model
   :header-rows: 1

   * - Property
     - Kind
     - Checks
   * - every index in exactly one place
     - invariant
     - ownership: an index is free, in flight, buffered, bound or being freed,
       never two of these, and never lost while the engine runs
   * - no index bound twice
     - invariant
     - ownership across both slices
   * - credits match the table, hand-out count matches the buffer
     - invariant
     - credit and ``port_taken`` accounting
   * - response against the sideband order
     - assertion
     - responses in request order per slice
   * - packet leaves ahead of an earlier packet of its flow
     - assertion
     - same-flow order end to end, outbound by flow and inbound by pool
       index, across slices and the slow-path FIFO
   * - hit or new binding that names no binding of its flow
     - assertion
     - data: a hit, an inbound hit and a new binding return a live binding of
       the packet's flow
   * - every packet, commit, free and credit settles and the engine runs
     - liveness
     - no deadlock: from every state the engine can reach a state with no
       packet in flight, all credits and the free credit back, and the
       engine running

The model leaves out the following, each for the reason given.

* Three pool indices and two table entries per slice ran past five minutes
  (7.9 million states in 9 minutes with three indices, 9.1 million states in
  10 minutes with two entries), so the model has two indices and one table
  entry per slice. Two indices and three flows still run the pool out, move an
  index between slices and leave stale reverse-map entries. Two requests in
  one slice's table, and the follower rules, are checked in the pipeline
  model.
* One way per bucket, so a second flow of a slice finds its bucket full. A
  flow bound twice can't be expressed here and is checked in the pipeline
  model.
* The ``port_taken`` pulses, the free acknowledge and ``pool_empty`` act
  without delay. Only the hand-out and the free travel with delay, since only
  those can meet a flush.
* The reverse map's commit queue is folded into the map. Reads are forwarded
  from the queue, so a queued commit is seen exactly as a written one, and the
  queue's backpressure is the top's freedom to leave a commit untaken.
* The response skid buffers and the egress arbiter are folded into the
  response handshake. They add delay only, and the order check sees every
  order that they allow.
* Pass operations, keyless packets, aging time, the idle-slot rule, register
  writes and resets are left out. A port buffer of five never fills with two
  indices.

Pipeline model
--------------

The pipeline model advances one core clock cycle per rule. In each cycle the
top chooses whether to send a request (of any flow, with a credit in hand),
whether it takes the offered response, and whether it takes the offered commit
and writes the pending free. Between cycles a binding's expiry tick can pass,
the allocator can hand out a free index, and other slices can take a free
index or return one. Every stage computes its next state from the state at the
start of the cycle.

.. list-table:: Parts of the pipeline model
   :header-rows: 1

   * - Part
     - What it holds
   * - Stages A to E
     - A holds the new request or an evict op taken in an idle slot. B reads
       the bucket and, for an evict op, its age lane. C and D hold the
       registered read data. D overlays the older table entries in age order
       and decides hit, follow, new, full, remove or keep. E refreshes stamps,
       takes ports, builds and queues bucket writes, and pulses frees.
   * - In-flight table
     - A ring of ``TRACK_DEPTH`` + 1 entries in request order, retired from
       the head. Each entry has its op, flow, way, outcome, index, built
       word, write state, response and commit state, and the latest-writer
       flag.
   * - Bucket
     - Four source-address ways, two other-fields words (ways 0 and 1, ways 2
       and 3) written whole, and one age word with a live bit and expiry per
       way. A queued write is performed in a cycle with stage B idle.
   * - Scanner
     - Reads the age word when its read port is free, nominates the first
       live expired way while it holds the free credit and no evict op is in
       flight. The evict op waits for an idle slot.
   * - Port buffer and allocator
     - A FIFO of up to five indices, a bitmap, one hand-out in flight, one
       free with its credit, and the indices that other slices hold.
   * - Bindings
     - The bindings as the specification orders them, changed only when an
       insert or an evict op takes effect at E. The checks compare the
       macros, the table and the stamps against them.

.. list-table:: Properties of the pipeline model
   :header-rows: 1

   * - Property
     - Kind
     - Checks
   * - every index in exactly one place, no flow bound twice
     - invariant
     - ownership: an index is free, in flight, buffered, bound, being freed or
       held by another slice, never two of these
   * - bucket macros and queued writes hold exactly the bindings
     - invariant
     - data: the macros, with the queued writes applied in order, equal the
       bindings (design review R1)
   * - a live stamp exactly where a binding is
     - invariant
     - no stamp without a binding (second design review, case 1)
   * - credits match the request entries, request or evict op with the
       table full
     - invariant, assertion
     - the table never overflows (design review R4)
   * - hit on a way with no binding, hit returns another binding
     - assertion
     - a hit returns the binding, and a hit never changes it
   * - eviction of a binding refreshed after its age read
     - assertion
     - an evict op never removes a binding stamped in or after the cycle of
       its age read (second design review, case 3)
   * - response out of request order
     - assertion
     - responses leave in request order
   * - two age writes in one cycle, free without the free credit
     - assertion
     - the age word's single write port and the free credit
   * - every request retires and every free comes back
     - liveness
     - no deadlock

The model leaves out the following, each for the reason given.

* ``TRACK_DEPTH`` is 2. At 3 the model had explored 5.2 million states, and
  not finished, when it was stopped at five minutes. Two requests and the evict entry are enough for every collision found, and
  the other slices' hold on free indices lets a waiting insert meet an empty
  pool at that depth.
* One bucket. Every table entry is therefore of the head's bucket, and the
  key-match and bucket-match vectors are not stored, because the retirement
  rule keeps every older entry of the bucket in the table until the younger
  one has built its write. The same holds for the weakened rules that were
  checked.
* Outbound lookups and evict ops only. Inbound lookups read the same ways,
  follow the same overlay and write only stamps, as outbound hits do. Pass
  operations do not touch the bucket.
* The idle-slot rule of the top is left out. The model lets the top idle in
  any cycle, which covers every order that the rule allows.
* Aging is a per-way event that makes a live, refreshed stamp expired. A read
  of an age lane in the cycle it is written is taken as live and expired, the
  worst case of the unknown value.
* The source address of an empty way is not kept, since only a valid way's
  address is compared. The commit and the free acknowledge share one ready.
  The clear after reset and flush is left out.

Decisions the models forced
---------------------------

These rules were open in the slice and engine structure and are needed for the
properties to hold. They belong in the specification.

.. list-table::
   :header-rows: 1

   * - No.
     - Rule
     - Found by
   * - 1
     - The enable sweep ends, and ``in_tready`` rises for running traffic,
       only once every packet taken while disabled has left (every tag free).
     - M1
   * - 2
     - The allocator keeps handing out indices through the drain. It stops
       once the drain has ended, and the flush pulse goes out only when no
       hand-out is in flight.
     - M2, M3
   * - 3
     - After a flush a slice keeps ``busy`` high until its free credit is
       back. The allocator writes and acknowledges frees in every engine
       state, and the bitmap is cleared only after every slice's ``busy`` is
       low and every slice's hand-out count has returned to zero.
     - M4
   * - 4
     - An insert that waits for an index looks at ``pool_empty`` every cycle
       and ends as ``POOL_EMPTY`` when it is set with the port buffer still
       empty. Indices in another slice's port buffer count as used, so a
       slice can answer ``POOL_EMPTY`` while others hold up to five indices
       each.
     - M5
   * - 5
     - A way claimed by an older pending insert counts as taken for
       ``BUCKET_FULL``, even if that insert then fails with ``POOL_EMPTY``.
     - model structure
   * - 6
     - The inbound order hold counts the slow-path FIFO as a destination.
     - M6
   * - 7
     - Stage F offers the oldest entry whose response has not been taken,
       once that entry has finished. A finished younger entry waits behind
       it.
     - P9
   * - 8
     - A waiting insert completes only in a cycle in which stage E holds no
       op, because the age word has one write port.
     - P10
   * - 9
     - A waiting insert counts as in stages A to E for the retirement rule:
       the head does not retire while a younger entry of its bucket waits for
       an index.
     - P6
   * - 10
     - The other-fields word is built from the word of the table entry that
       last built a write of the same bucket word, else from the registered
       read data. Each entry has a latest-writer flag, set when it builds and
       cleared on the entry it took its word from. In age order this is the
       youngest older writer. It differs when a waiting insert completes
       after a younger entry (an evict op) built a write of the same word.
       Stalling stage E while an insert waits would remove the case, against
       the no-stall rule.
     - P7
   * - 11
     - A follower at stage E takes its leader's outcome as it settles in the
       same cycle, so a leader that ends as ``POOL_EMPTY`` in that cycle ends
       the follower too.
     - P8
   * - 12
     - A follower settled by its leader's completion writes no stamp of its
       own, since the leader's stamp write carries the same expiry. A
       follower of a failed insert writes neither stamp nor bucket.
     - P4
   * - 13
     - An evict op takes the index to free from its registered read data. A
       way that any older table entry touched is kept, which is also what
       protects a binding whose stamp is written in the cycle of the evict
       op's age read.
     - P5

Counterexamples
---------------

Each counterexample came from a weakened rule, named below, and is prevented
by the rule the models now hold. To see one again, make the change in the
model and run its target. Cycles are counted at the slice pins: a request at
the pins in cycle *n* is in stage A in *n*\+1, B in *n*\+2, C in *n*\+3,
D in *n*\+4 and E in *n*\+5, and its response is offered from *n*\+6. An evict
op enters stage A in the cycle after an idle slot. "Word 0" is the
other-fields word of ways 0 and 1.

Message model
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Id
     - Weakened rule and broken property
     - Scenario and bench test
   * - M1
     - The sweep ends with packets from the disabled period still queued.
       Same-flow order.
     - Disable the engine and hold ``out_tready`` low. Send a packet of flow
       F, which waits in the slow-path FIFO with ``DISABLED``. Enable, then
       send a second packet of F. Release ``out_tready``. The second packet
       must leave after the first.
   * - M2
     - Hand-outs stop when the drain starts. Deadlock.
     - Empty slice 0's port buffer (a run of new flows) so that a miss waits
       for an index with ``pool_empty`` low, and disable in that cycle. The
       miss must finish and the drain and flush must end.
   * - M3
     - The flush pulse goes out with a hand-out in flight. Hand-out at a
       clearing slice.
     - Disable while the allocator is refilling a port buffer. Check that no
       ``port_valid`` reaches a slice while ``busy`` is high, and that no
       index is bound twice after the next enable.
   * - M4
     - A slice ends its clear before its free credit is back. Index free
       twice after the sweep.
     - Let a binding expire so that a free is in flight, disable in the
       following cycles with the free acknowledge delayed, then enable. The
       index must be handed out once, and free plus bound plus buffered
       indices must equal the pool size.
   * - M5
     - A waiting insert reads ``pool_empty`` only when it reaches E.
       Deadlock.
     - With the last free indices in the bitmap, send a new flow to slice 0
       so that it waits, and let the allocator give the indices to slice 1.
       The slice 0 packet must end as ``POOL_EMPTY``.
   * - M6
     - No inbound order hold. Same-flow order.
     - Send an inbound packet for index I before its binding's commit reaches
       the map (it goes to the slow-path FIFO as ``NO_MAPPING``), then a
       second one after the commit. The first must leave first.
   * - M7
     - The slice checks the way's valid bit but not its index. Data.
     - Let the binding of index I expire and bind a flow again to the same
       way, now with index J. An inbound packet for I through the stale map
       entry must miss with ``NO_MAPPING``.
   * - M8
     - An eviction may remove a way that an in-flight entry hit or inserted.
       Data.
     - Covered by P5.
   * - M9
     - An eviction without the free credit. Second free in flight.
     - Let two bindings of one slice expire back to back with ``free_ack``
       delayed. Only one ``free_valid`` may be outstanding.
   * - M10
     - Flush with a request in flight. Flush at a busy table.
     - Disable while requests are in flight. No flush pulse may reach a
       slice before its credits are all back.

Pipeline model
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Id
     - Weakened rule and broken property
     - Scenario and bench test
   * - P1
     - Design review R1: the head retires once every younger entry of its
       bucket has passed D. Bucket holds the bindings, then an index bound
       and free at once.
     - Flow F0 is bound on way 1 (index P1) and has expired, the port buffer
       is empty and the next index is late. Evict op V for way 1 enters A in
       cycle *k*. F0's next packet N is at the pins in *k*\+1, so N reads the
       bucket in *k*\+3 while V is at D. V queues word 0 without way 1 and
       frees P1 in *k*\+4, and its write is done in *k*\+5. N decides at D in
       *k*\+5 to insert on way 0 and waits at E in *k*\+6, when V retires
       under the weakened rule. N completes in *k*\+7 from its own read,
       which still shows way 1 valid with P1. Bench: insert 2, 3 and 4
       cycles after an evict, and after another insert, in the same word,
       with the index arriving 0 to 3 cycles late. Check both ways after the
       writes, and the ownership assertion.
   * - P2
     - Design review R4: a credit returns when the response is taken.
       Request with the table full.
     - New flow F1 at cycle 1 holds its commit (``commit_ready`` low). An
       evict op enters the extra entry. F1's response is taken, the top gets
       its credit back and sends two more requests, and the second of them
       finds the table full. Bench: hold ``commit_ready`` low after new bindings while
       responses are taken and an evict op runs, and assert that at most
       ``TRACK_DEPTH`` requests are outstanding and the table never
       overflows.
   * - P3
     - Design review R4: evict ops share the request entries. Evict op with
       the table full.
     - Fill the table with ``TRACK_DEPTH`` requests while an evict op waits
       for its idle slot. The evict op must run in its own entry.
   * - P4
     - Second design review, case 1: a follower of a failed insert counts as
       a hit. Stamp without a binding.
     - Every index is bound or being freed (``pool_empty`` high, buffer
       empty). New flow F1 at the pins in *n* and again in *n*\+1. The first
       ends as ``POOL_EMPTY`` at E in *n*\+5, and the second, which followed
       it at D in *n*\+5, must end as ``POOL_EMPTY`` in *n*\+6. Check both
       reasons, no age write to the claimed way, no bucket write and no
       commit, and that a later scan does not nominate the way.
   * - P5
     - Second design review, case 3: the evict op ignores the older entries
       that touched its way. Eviction of a refreshed binding.
     - F1 is bound on way 0 and about to expire. A hit H of F1 is at the pins
       in *n*, so it writes the stamp at E in *n*\+5. The evict op V for
       way 0 enters A in *n*\+4, *n*\+3 or *n*\+2, so that its age read at B
       meets H's stamp write in the same cycle (the read returns unknown
       data) or comes before it. The binding must stay, H's response must
       carry it, and no ``free_valid`` may name its index.
   * - P6
     - Rule 9 left out: the head retires while a younger insert of its
       bucket waits for an index. The slice structure as first written fails
       here and in P7. Bucket holds the bindings.
     - New flows F1 and F0 of one bucket word at the pins in *n* and *n*\+1,
       with one index in the port buffer and the next 2 to 4 cycles late. F1
       takes the index at E in *n*\+5 and F0 waits from *n*\+6. F1's write is
       done, its response and commit are taken and it retires. F0 completes
       from its own read, without F1's way. Check that later packets of both
       flows hit their bindings.
   * - P7
     - Rule 10 left out: a waiting insert forwards from the youngest older
       writer. Bucket holds the bindings.
     - F1 is bound on way 0 and has expired, the port buffer is empty and the
       next index is in the bitmap. New flow F0 at the pins in *n*, evict op
       V for way 0 in A in *n*\+2. F0 decides at D in *n*\+4 to insert on
       way 1, with way 0 valid in its read, and waits at E in *n*\+5. V
       removes way 0 at E in *n*\+6. The index arrives and F0 completes in
       *n*\+7 with way 0 from its own read, bringing back F1 with the index
       just freed. Bench: an insert waiting for an index while an eviction
       of the other way of its word passes E.
   * - P8
     - A follower at E sees its leader's state from the start of the cycle.
       Deadlock.
     - The port buffer is empty and the last free index is in the bitmap.
       New flow F0 at the pins in *n* and *n*\+1. The first waits at E in
       *n*\+5. The allocator then gives the index to another slice, so the
       first ends as ``POOL_EMPTY`` in *n*\+6, the cycle in which the second
       is at E. Both must be answered with ``POOL_EMPTY`` and their credits
       returned.
   * - P9
     - Stage F offers the oldest finished entry. Response order.
     - An insert of F1 waits for an index, and a hit of F2 behind it
       finishes. With ``resp_ready`` high, the hit must not be offered before
       the insert's response.
   * - P10
     - A waiting insert completes while stage E holds a hit. Two age writes
       in one cycle.
     - An insert waits, and its index arrives in the cycle a hit of another
       flow reaches E. The insert must complete one cycle later, and both
       stamps must hold (neither binding is evicted at the next scan).
