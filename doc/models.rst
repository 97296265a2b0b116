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
``build/model/pipeline.log`` and ``build/model/pipeline_rtl.log``.
``make model-messages``, ``make model-pipeline`` and ``make model-pipeline_rtl``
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
   * - pipeline_rtl
     - as pipeline, in the slice RTL's form (see `Cross-check against the
       RTL`_)
     - 1,288,811
     - 8,392,180
     - 196 s
     - pass

All three models also pass their liveness property, and every cover property is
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
       only once every packet taken while disabled has entered the egress
       buffer (every tag free). Up to two of them can then still wait at
       ``out_tready``, ahead of every later packet.
     - M1
   * - 2
     - The allocator hands out no index once RUN ends (``STATUS.running``
       falls), so an insert that then waits for an index ends as
       ``POOL_EMPTY``. The flush pulse goes out only when no hand-out is in
       flight.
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

Cross-check against the RTL
---------------------------

The pipeline model was written before the slice RTL. The table below maps each
of its rules, and each guard or action that stands for a slice mechanism, to
the lines of ``rtl/slice`` that implement it. Model lines refer to
``model/protocol/pipeline.m``. The verdict is *exact* when the RTL does what
the model does, *more* when the RTL adds a condition or does work that the
model leaves out, and *differs* when the RTL reaches the same property by
another mechanism. No rule is implemented with less than the model asks. Rules
1 to 3 and 6 of `Decisions the models forced`_ belong to the top and the
message model, so they have no row here.

The RTL differs from the model in three of the rules that the model forced.
It builds the other way of a bucket write at stage E and lets a missing index
arrive later (rule 10), so it needs no retirement hold for waiting inserts
(rule 9). It also completes a waiting insert in any cycle and writes its stamp
later (rule 8). The pass of ``make model`` covers these rules only in the
model's form. No difference was found that can give a wrong result at the
slice's ports. The notes give the reason for each, and the cases at the end
of this section exercise the RTL's own forms.

.. list-table::
   :header-rows: 1

   * - Rule or mechanism
     - Model lines
     - RTL lines
     - Verdict
     - Note
   * - Allocation at stage A
     - 902-936
     - ``slice_request.sv`` 74-83, ``slice_table.sv`` 141-156,
       ``slice_entry.sv`` 117-132
     - more
     - An evict op takes an idle slot only while no bucket write waits
       (``slice_aging.sv`` 284), so a queued write gets the slot first. This
       delays an eviction and changes no outcome.
   * - At most ``TRACK_DEPTH`` requests and one evict op in the table
     - 840, 897-899, 905-907, 920-922, 1036-1039
     - ``slice_table.sv`` 133-139, 212, ``slice_aging.sv`` 192, 265-274
     - exact
     - ``credit`` pulses in the cycle after the retirement.
   * - Overlay of the older entries at stage D
     - 313-325, 743-766
     - ``slice_decide.sv`` 135-159, 169-175, ``slice_table.sv`` 185-189,
       ``slice_update.sv`` 253-255
     - exact
     - The RTL overlays the entries of the bucket-match vector and the stage
       E register. An insert wins over an eviction of the same way instead of
       the later one winning. This is the same, because an insert claims only
       a free way and an eviction refuses a touched way.
   * - Hit, follow, new on the lowest free way, or full
     - 768-798
     - ``slice_decide.sv`` 161-180, 291-300
     - exact
     - A request behind a finished insert of its key follows it, and stage E
       makes it a hit with the insert's index and a stamp
       (``slice_update.sv`` 160, 250-252, 267). The model decides that hit at
       D. Outcome and stamp are the same.
   * - Rule 5, a claimed way counts as taken
     - 313-318, 796-797
     - ``slice_decide.sv`` 153, 172, 179, ``slice_entry.sv`` 154-159,
       ``slice_update.sv`` 253
     - exact
     - The claim is cleared when the insert fails, as the model drops a
       failed insert from the overlay.
   * - Rule 11, a follower takes its leader's outcome as it settles
     - 549-586
     - ``slice_decide.sv`` 161-167, ``slice_update.sv`` 144-163,
       ``slice_entry.sv`` 87-97, 160-163, 232-238
     - exact
     - The follower reads the hand-out and failure vectors of the same cycle.
   * - Rule 12, stamps of followers
     - 500-507, 514-521, 564-586
     - ``slice_update.sv`` 160, 267, ``slice_entry.sv`` 160-163
     - exact
     -
   * - Indices go to the oldest waiting insert first
     - 162-180, 451-466, 587-590
     - ``slice_update.sv`` 106-142
     - exact
     - The oldest waiting insert is picked a cycle ahead.
   * - Rule 4, a waiting insert reads ``pool_empty`` every cycle
     - 508-523, 636-639
     - ``slice_update.sv`` 137, 140, ``slice_entry.sv`` 154-159, 235-238,
       ``slice_port_buffer.sv`` 79-81
     - more
     - Every waiting insert and the insert at stage E fail in the same cycle.
       The model ends one a cycle, with the same outcomes.
   * - Rule 8, a waiting insert completes only while stage E is empty
     - 456-458
     - ``slice_entry.sv`` 148-153, ``slice_aging.sv`` 129-149, 166-188,
       ``slice_table.sv`` 125
     - differs
     - The insert completes in any cycle. Its stamp is written in the first
       cycle whose stage E writes none, and the entry does not retire before.
       Until then the lane is not live, so the scanner cannot nominate it, and
       an evict op of the bucket sees the entry's touched way. The expiry can
       only come later, by a few cycles.
   * - Rule 13, the eviction check at stage D
     - 799-813
     - ``slice_decide.sv`` 201-208, 296-300
     - more
     - A free way with a live, expired stamp only has its live bit cleared.
       The model's stamp invariant makes that case unreachable. A failed
       insert keeps its touched way, which only refuses more evictions.
   * - Eviction at stage E and the free credit
     - 646-693
     - ``slice_update.sv`` 262, 267-275, ``slice_aging.sv`` 286-305
     - exact
     -
   * - An age read that meets a write
     - 696-706, 825-835, 845
     - ``slice_aging.sv`` 197-208, 243-258, ``slice_decide.sv`` 205
     - more
     - The scanner reads the word again instead of taking the lane as
       expired. The unknown lane of an evict op is masked by the writer's
       touched way, as in the model.
   * - Scanner nomination
     - 839-853
     - ``slice_aging.sv`` 190-194, 230-241, 265-281
     - exact
     -
   * - Bucket writes
     - 708-735
     - ``slice_writer.sv`` 53-68, 88-98, 121-141
     - differs
     - The RTL stages the oldest write whose index and neighbour are known and
       performs it in any cycle with no read at B, including the cycle of a
       pass operation. The model performs writes in build order. Within one
       other-fields word the RTL order is the age order, because a younger
       write of a word cannot be ready while an older one waits.
   * - Rule 10, the neighbour way of a write
     - 182-200, 471-486, 607-622, 655-670
     - ``slice_decide.sv`` 230-262, 288-290, ``slice_update.sv`` 165-220,
       ``slice_entry.sv`` 96, 164-166, 239-244
     - differs
     - The RTL takes the youngest older writer of the word, chosen at D, and
       captures the neighbour at E. An index that is still to come names the
       waiting entry and is filled in by its hand-out, or the way turns invalid
       when that entry fails. With writes in age order this gives the words
       that the latest-writer flag gives.
   * - Rule 9, waiting inserts count as in flight
     - 855-871
     - ``slice_table.sv`` 107-131, ``slice_pipeline.sv`` 135-153
     - differs
     - The head does not wait for waiting inserts. An insert or eviction
       waits while a younger entry of its bucket is in stages B to E, a hit
       while a younger evict op is there, and other entries wait for nobody.
       A younger entry has taken all it needs from older entries by the end of
       its stage E, so nothing is lost.
   * - Other retirement conditions
     - 861-864
     - ``slice_table.sv`` 121-126
     - more
     - The head also waits for its deferred stamp.
   * - Commits
     - 413-424, 491, 627, 864
     - ``slice_commit.sv`` 166-203, ``slice_entry.sv`` 146, 152, 177-182,
       ``slice_table.sv`` 126
     - more
     - A commit is offered only after its bucket write, oldest first, and held
       until ``commit_ready``. The model offers it from the completion. The
       head waits for its commit in both, so a held commit stops the credits.
   * - Rule 7, responses in request order
     - 391-411
     - ``slice_response.sv`` 51-110, ``slice_update.sv`` 277-305
     - exact
     - The request at the front is also answered straight from stage E.
   * - Inbound lookups
     - not modelled
     - ``slice_decide.sv`` 191-199
     - differs
     - The list of what the pipeline model leaves out says that inbound
       lookups follow the same overlay, but the RTL does not overlay them. It
       answers ``NO_MAPPING`` when the named way has an older insert whose
       write is open, or an older eviction without a later insert, and
       otherwise checks the bucket that it read. A binding reaches
       the reverse map only after its write, so no bound index is missed.
   * - Pass operations
     - not modelled
     - ``slice_table.sv`` 187-188, ``slice_pipeline.sv`` 95,
       ``slice_writer.sv`` 89
     - more
     - A pass operation reads nothing, matches no entry and gives its stage B
       cycle to a bucket write.

The RTL's forms of rules 8 to 10 are checked by
``model/protocol/pipeline_rtl.m``, a copy of the pipeline model with the
slice's write forwarding, write order, deferred stamps, retirement and commit
rules. It has the same size and properties, except that a binding may be
without a live stamp while its entry's stamp waits. Each of three weakened
forms was seen to fail: a write staged before its neighbour's index is known
and a write built from the bucket read alone both break the bucket data, and a
writer that retires once no younger entry is at stage E is still named as a
forward source.

.. list-table:: Cross-check runs
   :header-rows: 1

   * - Run
     - Result
   * - ``make model-pipeline``
     - pass, 1,060,550 states, 6,749,025 rules fired, 137 s
   * - ``make model-pipeline_rtl``
     - pass, 1,288,811 states, 8,392,180 rules fired, 196 s, liveness and
       every cover reached
   * - Slice unit bench before the cases below, default seed and seeds 2
       to 9
     - 17 of 17 tests pass with each seed
   * - Slice unit bench with the cases below, default seed
     - 23 of 23 tests pass
   * - Engine bench (``signoff run`` with ``--only design,bench``)
     - 16 of 16 items pass

The slice unit testbench (``tb/unit/slice/run.sh``) runs the cases below in
its cross-check step, each at every delay given, and counts how often each
of the RTL's own forms was reached. Every form was reached but a commit
offered ahead of an older one, which the RTL never does. Cycles are counted
at the slice pins as in `Counterexamples`_, and "hold the eviction" means
keeping the nominated evict op out of stage A until the step given.

.. list-table::
   :header-rows: 1

   * - Rule
     - Stimulus and check
   * - 10
     - Bind flow F1 (TCP, timeout 1 tick) on way 0 of bucket *b*. Stop the
       allocator and use up the port buffer with new flows of other buckets,
       so that ``pool_empty`` stays low. Move ``now`` on by 2 ticks and hold
       the eviction of way 0. Send new flow F0 of bucket *b* in cycle *n*, so
       that it waits at E from *n*\+5 on way 1. Let the evict op enter A in
       *n*\+2, *n*\+3 or *n*\+4, and restart the allocator 0 to 8 cycles
       later, so that the evict op's neighbour waits for F0's index. F0 must be
       a new binding on way 1, one free must name F1's index, way 0 must be
       invalid and way 1 valid in ``u_oth01``, a later packet of F0 must hit
       and one of F1 must bind again.
   * - 9
     - Flush with the allocator stopped and hand out exactly one index. Send
       new flows F1 and F0 of one bucket in *n* and *n*\+1 (also *n*\+2 and
       *n*\+3). Keep the allocator stopped for 0 to 12 cycles, so that F1 is
       answered, written, committed and retired while F0 waits. Both must be
       new bindings on ways 0 and 1, both ways valid in the memory, and later
       packets of both must hit.
   * - 8
     - Bind flow H of bucket *b* with both timeouts at 2 and ``now`` at 0, then
       stop the allocator and use up the port buffer. Send new flow N of
       bucket *b* (also of the bucket that shares *b*'s age word) in *n* and
       hits of H in *n*\+1 to *n*\+6. Restart the allocator 0 to 7 cycles after
       the last hit. At some of these delays N takes its index in a cycle in
       which a hit of H writes its stamp at E. Both stamps must read live with
       expiry 2, and no free may come in 300 cycles at ``now`` = 1.
   * - 11
     - Flush with the allocator stopped. Send two packets of one new flow in
       *n* and *n*\+1 (also *n*\+2), and 0 to 8 cycles later empty the pool, so
       that the leader fails in the cycle that the follower is at E. Both must
       end with ``POOL_EMPTY``, with no valid way, no stamp and no commit.
       If the allocator is restarted instead of the pool being emptied, the
       leader must be a new binding and the follower a hit with the same
       index.
   * - Inbound
     - Bind a flow (TCP, timeout 1 tick) and let its binding expire. Send an
       inbound lookup of its index, bucket and way 1 to 3 cycles before and 0
       to 3 cycles after the evict op enters A. A lookup ahead of the evict op
       must hit, and the evict op must then free nothing. A lookup behind it
       must end with ``NO_MAPPING``, and the binding must be freed.
