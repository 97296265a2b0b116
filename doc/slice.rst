Session slice
=============

The session slice, ``nat64_slice``, holds one quarter of the engine's binding
table and answers lookups in request order. Each slice has 256 buckets of four
ways. A bucket is read from six single-port memories in one cycle, decided in
one cycle from registers, and written back later in a cycle that no lookup
needs. Requests that are still in the pipeline, or whose writes are still
queued, live in an in-flight table, and every decision takes the effects of the
older entries of its bucket from that table. The ports are those of
"Bayou-NAT interface", section "Partition ports". This document describes the
slice as built in ``rtl/slice``.

Pipeline
--------

A request that is at the pins in cycle 0 is offered at ``resp_valid`` in
cycle 6, whatever its outcome, when the response port is free and an insert
finds an index in the port buffer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Unit
     - Work
   * - A
     - 1
     - ``slice_request``, ``slice_table``
     - The request register at the pins. An outbound key is hashed to its
       bucket, and inbound requests and evictions carry theirs. The request takes
       the next entry of the ring, and its key and bucket are compared with
       every live entry. The bucket-match vector is registered, and the key
       compare is registered in five parts beside each entry.
   * - B
     - 2
     - ``slice_pipeline``, ``slice_writer``
     - All six bucket memories are read at the bucket. An eviction also reads
       its age word. A cycle with no read at B (idle or a pass operation) goes
       to the staged bucket write. The key-match parts are joined into the
       key-match vector.
   * - C
     - 3
     - ``slice_bucket_data``, ``slice_aging``
     - The memory outputs are registered before any logic.
   * - D
     - 4
     - ``slice_decide``
     - The four way compares, the overlay of the older entries and the
       decision, all from registers. The result goes into the stage E
       register.
   * - E
     - 5
     - ``slice_update``
     - A hit refreshes its stamp. An insert takes an index from the port
       buffer, writes its stamp, forwards the other way of its pair and queues
       its bucket write. An eviction clears the live bit, queues its write and
       sends the free. The outcome is written into the entry.
   * - F
     - 6
     - ``slice_response``
     - The response register at the pins, loaded in request order from the
       table, or straight from stage E for the request at the front.

Stages B to D carry the request's key, bucket, way, index and match vectors
in clock-gated registers. The key compare is split because the request
register stands at the west pins while the entries spread over the strip: a
compare from the pin register to every entry and back into one vector missed
the clock by 143 ps at global route. Each entry now compares 32-bit parts of
the address and the port with protocol in stage A, next to its own key, and
stage B joins the five results, which stage D is the first to read. The hash is built as eight parity trees, one for each
bucket bit, whose masks are taken from the project's CRC function at
elaboration. The loop form of the same function gives a chain of some 26 XOR
gates, which left stage A no margin.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Word
     - Contents
   * - ``u_src0`` to ``u_src3``
     - ``sram_1rw_256x128``
     - bucket
     - IPv6 source address of way 0 to 3
   * - ``u_oth01``, ``u_oth23``
     - ``sram_1rw_256x128``
     - bucket
     - Other fields of ways 0 and 1, and of ways 2 and 3
   * - ``u_age``
     - ``regfile_1r1w_128x64``
     - bucket[7:1]
     - Eight stamps, lane {bucket[0], way}

A way's other fields take the top 31 bits of its half word: bit 63 valid,
bits 62 to 61 the protocol, 60 to 45 the port and 44 to 33 the pool index. The
lower 33 bits are zero. Way 2k is in bits 63 to 0 and way 2k+1 in bits 127 to
64. A stamp is a live bit and the 7-bit tick at which the binding expires. An
insert writes its source address and the whole other-fields word of its pair.
An eviction writes only the other-fields word.

Only the other-fields memories and the age memory are cleared. A source
address is read only where its way is valid.

In-flight table
---------------

The table is a ring of ``TRACK_DEPTH + 1`` entries (11 at the depth of 10 that
the slice is built with).
Entries are allocated in request order at stage A and retired in order from
the head. Requests take at most ``TRACK_DEPTH`` entries, since the top holds
that many credits. The one entry left over serves the single eviction that may
be in the ring. An 11 by 11 matrix records, for each entry, which live entries
are older. It gives the oldest or youngest of a set in two gate levels.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Written at
     - Meaning
   * - ``valid``
     - 1
     - A, retirement
     - The entry is live.
   * - ``op``, ``tag``, ``bucket``
     - 2, 6, 8
     - A
     - Operation (outbound, inbound, pass, or 3 for an eviction), tag and
       bucket.
   * - ``key``
     - 146
     - A, D
     - The outbound key. An inbound lookup replaces it at D with the address,
       port and protocol of the way it checked, for its response.
   * - ``way``, ``index``
     - 2, 12
     - A, E, hand-out
     - The way and pool index that the entry names.
   * - ``outcome``, ``reason``, ``done``
     - 2, 2, 1
     - E, hand-out
     - The response, and whether it is final.
   * - ``claim``
     - 4
     - E
     - The way that an insert will write. Cleared if the insert ends without
       an index.
   * - ``evicted``
     - 4
     - E
     - The way that an eviction clears.
   * - ``touched``
     - 4
     - E
     - The way hit, inserted or evicted.
   * - ``index_wait``
     - 1
     - E
     - The insert waits for an index.
   * - ``follow_wait``, ``leader``
     - 1, 11
     - E
     - The packet merged with an older insert of its key (``leader``) and
       waits for its outcome.
   * - ``neighbor``
     - 31
     - E, hand-out
     - The other way of the pair, as the bucket write will store it.
   * - ``neighbor_wait``, ``neighbor_source``
     - 1, 11
     - E
     - The neighbor's index will come with the hand-out to that entry.
   * - ``write_pending``, ``write_staged``
     - 1, 1
     - E, writer
     - A bucket write is queued, or sits at the memory inputs.
   * - ``stamp_pending``
     - 1
     - hand-out
     - The stamp of a late insert is still to be written.
   * - ``commit_pending``, ``commit_loaded``
     - 1, 1
     - E, hand-out, commit
     - The binding is still to be committed, or is offered.
   * - ``response_sent``, ``response_taken``
     - 1, 1
     - F
     - The response was loaded into the response register, and taken.

The key field is loaded through its own clock gate at allocation and at an
inbound decision, and the operation, tag and bucket through another.

Stage D decision
----------------

Stage D starts from registers only: the registered bucket, the request's key
and match vectors, and the table. The entry at stage E has not yet written the
table, so its decision is taken from the stage E register in its place.

For each way, the older entries of the bucket are overlaid on the bucket that
was read. An older insert of the way makes it valid with that insert's key and
index, and it matches exactly when the key-match vector names that insert. An
older eviction of the way makes it invalid. Within one bucket an insert can
claim only a free way, and an eviction is refused on a way that an older entry
touched, so one way has at most one eviction and one later insert in the
table. The insert then wins, and no age ordering is needed in this cone. A way
that an insert claims counts as taken while that insert waits for an index, so
if the insert then ends with ``POOL_EMPTY``, a younger miss in the same bucket
may have been answered ``BUCKET_FULL``. This happens only while the pool is
empty.

.. list-table::
   :header-rows: 1

   * - Operation
     - Outcome
   * - Outbound
     - A match (read or overlaid) is a hit. A match on an older insert of the
       same key makes the packet follow that insert. With no match, the lowest
       free way gives a new binding, and a bucket with no free way gives
       ``BUCKET_FULL``.
   * - Inbound
     - A hit if the named way is valid with the request's index and protocol.
       A way with an older insert whose write is still queued, or with an older
       eviction and no later insert, answers ``NO_MAPPING``.
   * - Eviction
     - The way is evicted if it is valid, its stamp is live and expired, and no
       entry of the eviction's bucket-match vector touched it. A free way with
       a live, expired stamp and no such entry only has its live bit cleared,
       so a stray stamp frees nothing and does not hold the scanner. Otherwise
       the eviction ends with no effect.
   * - Pass
     - Nothing is looked up.

The way compare is an XNOR of each bit, an AND tree over the 146 bits, the
overlay, the choice of hit or free way and the stage E register. Stage D also
chooses the youngest older writer of the same pair of ways for the forward at
stage E. The free way comes late from the overlay, so the youngest writer is
found for both pairs at once and the free way only chooses between them. The
same choice registers whether that writer wrote the other way of the pair,
which stage E would otherwise work out from the writer's way.

Stage E and the index hand-out
------------------------------

The port buffer (``slice_port_buffer``) holds five indices in a FIFO that is
written from the pins, with a register of its own that tells whether it holds
any. One index is handed out a cycle, to the oldest insert that waits for one,
else to the insert at stage E. The oldest waiting insert is picked a cycle
ahead, from the inserts that will still wait after the current cycle's
hand-out and update, so that every entry's hand-out logic starts from a
register. An insert that finds the
buffer empty waits while ``pool_empty`` is clear, and younger requests keep
flowing behind it. While the buffer is empty and ``pool_empty`` is set, every
waiting insert and the insert at E end with ``POOL_EMPTY``.

A packet that follows an older insert takes that insert's outcome at stage E.
If the insert has its index, the packet hits with it and refreshes the stamp.
If the insert ended with ``POOL_EMPTY``, so does the packet, and nothing is
written. If the insert still waits, the packet waits too and takes the index
or the failure in the same cycle as the insert. It writes no stamp then,
because the insert writes its own stamp at that time or later.

An insert or eviction builds the other way of its pair from the youngest older
writer of the same pair in its bucket-match vector, else from the bucket that
it read. If that writer wrote the other way, its own fields are taken. If it
wrote the same way, its forwarded neighbor is taken. A neighbor whose index is
still waiting names the entry that will get it, and takes it (or turns invalid)
with that entry's hand-out.

Stamps are written at stage E through the age memory's write port: a hit
refreshes its lane, an insert that took its index writes its lane, and an
eviction clears it. The expiry ticks of both protocols are added up a cycle
ahead, so the write only chooses between them. The stamp of an insert that got its index later is written
in the next cycle whose stage E writes no stamp. Bucket writes that are
complete (no index to come) are staged, the oldest first, in the writer
(``slice_writer``) and go to the memories in a cycle with no read at B.

Hazard and forwarding rules
---------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - Back-to-back packets of one new flow
     - The second follows the first through the key-match vector and gets the
       same way and index, or the same failure. A flow never gets two
       bindings.
   * - A read before an older write of the bucket
     - Stage D overlays the older inserts and evictions of the bucket.
   * - An insert after an eviction, or after another insert, in the same
       other-fields word
     - The other way of the pair is forwarded from the youngest older writer,
       so neither write is lost and an evicted binding never comes back.
   * - A hit and an eviction of one binding
     - The eviction is refused when an entry of its bucket-match vector
       touched the way. A hit whose stamp is written at E in the cycle that the
       eviction reads the age word at B is such an entry. A hit after the
       eviction sees it in the overlay, misses and makes a new binding.
   * - An age read in the cycle of a write to the same word
     - The written bits read as unknown. An eviction is then refused by the
       rule above. The scanner reads the word again.
   * - An inbound lookup and an insert in flight
     - A binding is committed only after its bucket write, so a request that
       found it in the reverse map always finds it in the memory.
   * - An insert that waits and younger requests
     - Responses stay in order. Younger entries complete and wait for their
       turn at stage F.

Retirement
----------

The head retires when all of these hold:

* its outcome is final and, for a request, its response was taken,
* its bucket write, stamp and commit are done,
* if it is an insert (also one that ended without an index) or an eviction,
  no younger entry of the bucket is in stages B to E,
* if it is a hit, no younger eviction of the bucket is in stages B to E.

The third condition keeps the writer in the table for every younger request
that read before the write, which builds its own word, its overlay or the
outcome of a merged packet from it. The fourth keeps a hit visible to an
eviction that reads the age word before the hit's stamp is written. Other
entries wrote nothing and wait for no one. A request in stage A is not
counted: its bucket match leaves out an entry that retires in the same cycle,
and it reads the bucket only after that entry's write. The entries named by
requests in stages C to E are gathered a cycle ahead, so the rule starts from
registers. ``credit`` pulses in the cycle after a request's entry retires.

A request whose response is taken in cycle 6 retires at the end of cycle 7,
and ``credit`` is high in cycle 8, a round trip of 9 cycles. With
``TRACK_DEPTH`` credits a slice takes at most ``TRACK_DEPTH`` requests in 9
cycles below a depth of 9, and one request every cycle from 9 on, as at the
depth of 10 that it is built with. An insert or eviction waits for
a gap of four cycles in the requests to its bucket, so a stream of requests to
one bucket at one every four cycles or faster holds an insert back
until the slice runs out of credits.

Responses and commits
---------------------

``slice_response`` walks the ring with a one-hot candidate register and loads
the next response into the response register once its entry is final, so the
response mux is selected straight from a register. It steps over an eviction
and marks it passed: when the next entry is an eviction already, a load steps
over both at once, and an eviction that is allocated into the slot where the
candidate waits is stepped over in the next cycle. No response is delayed by
that step, because the request behind such an eviction reaches stage E at
least five cycles later. For the request at the front, whose older entries
are all answered, the outcome at stage E depends on the port buffer alone, and
the response register takes it from there in the same cycle. The response
register holds the response until ``resp_ready``, which reaches only the last
gates of the next state. ``slice_commit`` offers the oldest new binding whose bucket
write is done on ``commit_valid`` and holds it until ``commit_ready``. Since
an entry retires only after its commit is taken, a held commit stops the
credits and no commit is ever dropped.

Aging
-----

``slice_aging`` owns the age memory's ports. The tick and the timeouts are
registered at the pins, and the two expiry ticks (``now`` plus each timeout)
are added in a second register stage that the slice's own copy of ``now``
follows, so the slice sees the tick pins two cycles late but every stamp and
compare sees one tick. The scanner reads one word a cycle when no eviction
reads at B, no eviction waits or is in the ring, and the free credit is in
hand. A word that is written in the cycle of its read is read again, and the
scan address is compared with the stage E and the deferred stamp address
before the write port chooses between them. A lane is expired when its live bit is set and
(``now`` - expiry) mod 128 is below 64. The first expired lane of a word is
nominated, and the scanner returns to that word after the eviction, so a word
with several expired lanes is emptied one lane at a time. The nominated
eviction enters stage A in a cycle with no request, once no bucket write
waits. ``slot_want`` is high while a bucket write, an eviction or a deferred
stamp waits for such a cycle. An eviction that succeeds pulses ``free_valid``
and gives up the free credit, which ``free_ack`` returns.

Sweep and flush
---------------

After reset the slice sweeps all 256 buckets: both other-fields memories and
every age word are written with zeros, one address a cycle, and ``busy`` is
high meanwhile. A ``flush`` clears the table, the pipeline, the response and
commit registers and a waiting eviction, and starts the same sweep. Every
index in the port buffer, and every index that arrives during the sweep, is
dropped with one ``port_taken`` pulse each. A free that was already sent keeps
the free credit until its ``free_ack``. The ``busy`` pin is driven from a copy
of the sweep state, which fans out over the slice.

Synthesis results
-----------------

The slice is built with ``TRACK_DEPTH`` = 10. The first synthesis gave 15,464,
16,429, 17,643, 19,071, 21,234, 22,160 and 23,706 cells for the depths 6 to 12,
and 10 comes nearest the planned 21,000 cells. The figures below come from the
project's synthesis at the slow corner with the LVT, RVT and SLVT libraries and
the typical macro views, against a 1111 ps clock with 30 ps of uncertainty and
the port budgets of the constraints. The macro timing is typical only, so they
are estimates.

The slack of each group of paths is taken with ideal clocks, with the buffer
trees for fan-out built in synthesis. Synthesis gives up spare time for area,
and the slack of a path moves by some 50 ps from one build to the next, so
the table gives the median and the worst of five builds from different seeds
at high effort. A second set of builds against a 900 ps clock, with each port
budget kept as the time left inside the slice, shows how much of the period
each stage needs: a stage with a slack of *s* there has 211 + *s* ps to spare
at 1111 ps. The estimate of the layout (wires, clock tree and port buffers)
meets 1111 ps with the project's settings, and still meets 911 ps.

.. list-table::
   :header-rows: 1

   * - Paths
     - Slack at 1111 ps, median (worst)
     - Slack at 900 ps, median (worst)
   * - Stage A (request register to the match registers)
     - 67 (64) ps
     - 36 (-15) ps
   * - Stage B (to the memory inputs)
     - 76 (28) ps
     - 56 (16) ps
   * - Stage C (memory outputs to registers)
     - 815 ps
     - 604 ps
   * - Stage D (all paths into the stage E register)
     - 20 (-10) ps
     - 4 (-22) ps
   * - Stage D (way compare from the bucket registers)
     - 223 (209) ps
     - 48 (6) ps
   * - Stage E (stage E register onward)
     - 28 (7) ps
     - 32 (22) ps
   * - Stage E (hand-out and update into the table)
     - 9 (-21) ps
     - -21 (-34) ps
   * - Stage F (response register)
     - 166 (153) ps
     - 76 (32) ps
   * - Bucket writer
     - 195 (123) ps
     - 105 (64) ps
   * - Commit register
     - 325 (252) ps
     - 161 (81) ps
   * - Aging scanner and age registers
     - 136 (70) ps
     - 32 (15) ps
   * - Outputs
     - 259 (255) ps
     - 255 (250) ps
   * - ``core_rst_n`` to the flops it resets
     - -107 (-143) ps
     - -91 (-102) ps
   * - ``resp_ready`` and ``commit_ready``
     - -47 (-81) ps
     - 12 (-18) ps
   * - Other inputs
     - 52 (50) ps
     - 56 (-1) ps

Every register-to-register stage needs less than 935 ps. The input rows start
700 ps into the cycle with ideal clocks and no credit for the clock tree at the
capturing register, and their cells are sized by the estimate, which counts
that tree and gives every input path at least 72 ps. ``core_rst_n`` reaches
some 5,000 flops, and its tree is left to layout.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``slice_table`` (11 entries)
     - 11,093
     - 3,037
   * - ``slice_decide``
     - 1,875
     - 111
   * - ``slice_writer``
     - 1,447
     - 213
   * - ``slice_pipeline``
     - 1,351
     - 623
   * - ``slice_response``
     - 1,275
     - 200
   * - ``slice_bucket_data``
     - 640
     - 637
   * - ``slice_aging`` and the age memory wrapper
     - 643
     - 155
   * - ``slice_port_buffer``
     - 232
     - 76
   * - ``slice_request``
     - 179
     - 177
   * - ``slice_commit``
     - 180
     - 34
   * - ``slice_update``
     - 106
     - 11
   * - ``slice_sweep``
     - 41
     - 11
   * - Logic between the units
     - 1,913
     - 0
   * - Total (7 macros included)
     - 20,981
     - 5,285

The build keeps every register in its true polarity. The slice has 33 clock
gates, and SLVT cells are 3.5% of the cells.

Developer tests
---------------

``tb/unit/slice/run.sh`` builds two benches of the slice alone with
Verilator, in about 20 seconds each, and runs them in under a second: the
white-box directed bench below, and the port testbench ``tb_slice_ports``
that the sign-off command also runs (see :doc:`verification`). Give it a build
folder, and ``+trace`` to print every request, allocation, retirement,
response, hand-out, commit and free. A small model of the top hands out
indices five at a time, counts credits, acknowledges frees and toggles the
ready inputs, and a scoreboard checks every response, commit and free against
the bindings made. The scoreboard accepts ``BUCKET_FULL`` with fewer than four
bindings only after an eviction in the bucket or after an older insert of the
bucket that ended ``POOL_EMPTY`` (see "Stage D decision"). Assertions in the
bench check that the table never holds more requests than credits, that at
most one eviction is in the ring, that responses leave in request order and
hold until taken, that a free goes out only with the credit and that the port
buffer never overflows. Further assertions hold the shortcuts of the timing
to the full logic: the selects gathered by AND-OR are one-hot, the oldest
waiting insert picked a cycle ahead is the oldest, no entry waits on the
entry at stage E, the writer's way bit taken at stage D still holds at E, the
outcome passed on from stage E equals the entry's update, and an eviction
retires only after the response candidate passed it. No control output is
unknown after reset, and no data output while it is offered.

The bench passes at depths 6, 10 and 12, from the default seed and from seeds
1 to 9, 11 to 13, 21 to 26, 31 to 33 and 41 to 43
(``+verilator+seed+N``). The same files run in the project's four-state
simulator (see tools/README.rst), where the unknown-value assertions have
their effect.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - sweep
     - ``busy`` for 256 cycles after reset and after a flush, with the
       bindings and the port buffer cleared
   * - latency, credit rate
     - Hit, miss, no binding, inbound and pass answered in 6 cycles, also for
       three new flows back to back, and 180 requests taken at the rate of the
       9-cycle credit round trip (in 180 cycles at a depth of 9 or more)
   * - same flow
     - Four packets of a new flow, 0 to 4 cycles apart, get one binding and one
       commit
   * - bucket full
     - Five flows in one bucket, the fifth ``BUCKET_FULL``
   * - pool empty, pool used up
     - A failed insert and the packets merged with it end ``POOL_EMPTY``, leave
       no stamp, valid bit or commit, and are never evicted. 320 flows share
       256 indices while traffic goes on.
   * - index wait
     - Inserts and a merged packet wait for a late index, or fail together
   * - inserts in one word, insert after an eviction
     - An insert 1 to 5 cycles after another insert or after an eviction of
       the other way of its pair
   * - commit backpressure
     - Credits stop at ``TRACK_DEPTH`` while commits are held, and no commit is
       lost
   * - eviction against a hit
     - An eviction 1 to 6 cycles after a hit is refused. One 1 to 4 cycles
       before a hit evicts, and the hit binds again.
   * - aging, flush with an eviction waiting, live stamp on a free way
     - A one-packet flow ages out, fresh and refreshed bindings survive and
       stamps wrap modulo 128. A flush drops a nominated eviction. A live stamp
       written into a free way behind the slice's back is cleared without a
       free.
   * - response backpressure, random traffic
     - Random lookups, passes and inbound hits over a few buckets with the
       ready inputs toggling, and with short timeouts
