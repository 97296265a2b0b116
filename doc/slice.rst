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
       every live entry. The key-match and bucket-match vectors are
       registered.
   * - B
     - 2
     - ``slice_pipeline``, ``slice_writer``
     - All six bucket memories are read at the bucket. An eviction also reads
       its age word. A cycle with no read at B (idle or a pass operation) goes
       to the staged bucket write.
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
in clock-gated registers. The hash is built as eight parity trees, one for each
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

The table is a ring of ``TRACK_DEPTH + 1`` entries (9 at the planned depth).
Entries are allocated in request order at stage A and retired in order from
the head. Requests take at most ``TRACK_DEPTH`` entries, since the top holds
that many credits. The one entry left over serves the single eviction that may
be in the ring. A 9 by 9 matrix records, for each entry, which live entries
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
     - 1, 9
     - E
     - The packet merged with an older insert of its key (``leader``) and
       waits for its outcome.
   * - ``neighbor``
     - 31
     - E, hand-out
     - The other way of the pair, as the bucket write will store it.
   * - ``neighbor_wait``, ``neighbor_source``
     - 1, 9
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

The deepest cone is the key compare: an XNOR of each bit, an AND tree over the
146 bits, the overlay, the choice of hit or free way and the stage E register.
In synthesis at the slow corner it is 14 cells from the bucket register, some
of them inverters, and it arrives at 678 ps in a build for an 800 ps clock.
Stage D also chooses the youngest older writer of the same pair of ways for the
forward at stage E. That cone starts from the bucket-match vector and is a few
cells longer, but it is not behind the compare.

Stage E and the index hand-out
------------------------------

The port buffer (``slice_port_buffer``) holds five indices in a FIFO that is
written from the pins. One index is handed out a cycle, to the oldest insert
that waits for one, else to the insert at stage E. An insert that finds the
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
eviction clears it. The stamp of an insert that got its index later is written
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
entries wrote nothing and wait for no one. A request in stage A is not counted: its bucket
match leaves out an entry that retires in the same cycle, and it reads the
bucket only after that entry's write. ``credit`` pulses in the cycle after a
request's entry retires.

A request whose response is taken in cycle 6 retires at the end of cycle 7,
and ``credit`` is high in cycle 8. With ``TRACK_DEPTH`` credits a slice can
therefore take at most 8 requests in 9 cycles. An insert or eviction waits for
a gap of four cycles in the requests to its bucket, so a stream of requests to
one bucket at one every four cycles or faster holds an insert back
until the slice runs out of credits.

Responses and commits
---------------------

``slice_response`` walks the ring with a pointer and loads the next response
into the response register once its entry is final. It steps over an eviction
and marks it passed. The response register holds the response until
``resp_ready``. ``slice_commit`` offers the oldest new binding whose bucket
write is done on ``commit_valid`` and holds it until ``commit_ready``. Since
an entry retires only after its commit is taken, a held commit stops the
credits and no commit is ever dropped.

Aging
-----

``slice_aging`` owns the age memory's ports. The scanner reads one word a
cycle when no eviction reads at B, no eviction waits or is in the ring, and
the free credit is in hand. A lane is expired when its live bit is set and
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
the free credit until its ``free_ack``.

Synthesis results
-----------------

The slice was synthesized at the slow corner with the LVT, RVT and SLVT
libraries and the typical macro views, against a 1111 ps clock with 30 ps of
uncertainty. The figures rest on the synthesis estimate of wires and clock
tree, and the macro timing is typical only, so they are estimates. The slack
is the worst of each group with ideal clocks, before the buffering that layout
adds. Synthesis gives up spare time for area, so a second build against an
800 ps clock shows how much of the period each stage needs. By the estimate,
which counts that buffering, the 800 ps build meets its clock too.

.. list-table::
   :header-rows: 1

   * - Paths
     - Slack at 1111 ps
     - Slack at 800 ps
   * - Stage A (request register to table and match vectors)
     - 137 ps
     - -13 ps
   * - Stage B (to the memory inputs)
     - 90 ps
     - 10 ps
   * - Stage C (memory outputs to registers)
     - 825 ps
     - 514 ps
   * - Stage D (all paths into the stage E register)
     - 16 ps
     - -17 ps
   * - Stage D (key compare)
     - 235 ps
     - 62 ps
   * - Stage E (stage E register to the table)
     - -19 ps
     - -25 ps
   * - Stage F (response register)
     - 19 ps
     - 13 ps
   * - Aging scanner
     - -9 ps
     - -13 ps

The worst ideal-clock slack at 1111 ps is -19 ps (1.7% of the period), on the
neighbor forward at stage E, and the estimate with buffering meets the clock
with 2 ps to spare. No stage misses by more than 5%. Two changes were made for
timing: the hash of stage A is built as parity trees, and the youngest older
writer is chosen at stage D rather than at stage E.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``slice_table`` (9 entries)
     - 9,787
     - 2,377
   * - ``slice_decide``
     - 2,294
     - 113
   * - ``slice_writer``
     - 1,452
     - 210
   * - ``slice_bucket_data``
     - 1,276
     - 637
   * - ``slice_pipeline``
     - 1,237
     - 594
   * - ``slice_response``
     - 1,205
     - 185
   * - ``slice_update``
     - 757
     - 0
   * - ``slice_aging``
     - 649
     - 134
   * - ``slice_request``
     - 622
     - 177
   * - ``slice_port_buffer``
     - 290
     - 75
   * - ``slice_commit``
     - 278
     - 32
   * - ``slice_sweep``
     - 48
     - 10
   * - Total with the units kept apart (7 macros included)
     - 19,911
     - 4,544
   * - Total built flat
     - 18,103
     - 4,544

Both builds keep every register in its true polarity, which costs an inverter
at most flip-flops of the library. The slice has 28 clock gates, and SLVT cells
are 4.8% of the flat build.

Developer tests
---------------

``tb/unit/slice/run.sh`` builds a directed bench of the slice alone with
Verilator, in about 20 seconds, and runs it in under a second. Give it a build
folder, and ``+trace`` to print every request, allocation, retirement,
response, hand-out, commit and free. A small model of the top hands out
indices five at a time, counts credits, acknowledges frees and toggles the
ready inputs, and a scoreboard checks every response, commit and free against
the bindings made. Assertions in the bench check that the table never holds
more requests than credits, that at most one eviction is in the ring, that
responses leave in request order and hold until taken, that a free goes out
only with the credit and that the port buffer never overflows.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - sweep
     - ``busy`` for 256 cycles after reset and after a flush, with the
       bindings and the port buffer cleared
   * - latency, credit rate
     - Hit, miss, no binding, inbound and pass answered in 6 cycles, also for
       three new flows back to back, and 8 requests taken in 9 cycles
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
