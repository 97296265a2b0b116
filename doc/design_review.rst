Design review
=============

The plan went through two reviews against the requirements, each working
concrete cases through it, and the plan for spare cells and revision B1
through a third. Every finding below was worked through the plan,
which now carries the fix. The table gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Bench runs are named by their plusargs (see
:doc:`verification`), model checks by their model (see :doc:`models`).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An evict of way 1 and an insert in the same bucket, the insert
       reading before the evict's write. The evict's entry retires once the
       insert passes D, so the insert builds its other-fields word from a
       stale read, the evicted way comes back live with a freed port, and
       that port is bound twice. Two inserts in one word lose the older one
       the same way.
     - high
     - An entry retires only after every younger request that read its
       bucket before its write has passed stage E. The table retires in
       order, and the head waits while any younger entry of its bucket is in
       stages A to E.
     - Pipeline model; ``+test=latency`` (inserts into one bucket word 1 to 4 cycles apart) and ``+test=aging`` (evictions and inserts in shared bucket words)
   * - R2
     - A merged response bus for NE and SE has no ready. A waiting miss makes
       an NE response land in the same cycle as an SE one, and one is lost
       with its tag and credit.
     - high
     - No merge. Every slice has its own response bus with a ready, and the
       responses stay in the slice's table. NE and SE route along separate
       channels.
     - ``+test=latency`` (colliding responses of two slices under a toggling ``out_tready``); the top's global route, no overflow in either channel (runs/top_route_1)
   * - R3
     - An eviction slot reserved every 16 cycles at every slice caps
       throughput at 15/16 = 0.9375.
     - high
     - No fixed slot. Dispatch leaves a slice one idle cycle after at most
       15 requests in a row, only while that slice has an eviction or a
       bucket write waiting. Stamps hold the expiry tick, so only expired
       ways are nominated.
     - Workload figure ``headers_per_kcycle``; ``+test=aging`` (sustained traffic to one slice with expiring flows); the bound assertion ``a_run_below_rule`` (``tb/nat64_dispatch_runs.sv``), run by hand over the twelve runs, shows at most 10 requests in a row at ``TRACK_DEPTH`` 10, so the rule never acts (doc/verification.rst, runs/engine_mutants_1)
   * - R4
     - Credits that return when the top's FIFO entry leaves do not cover
       table entries still waiting for a write slot, and evict operations
       take entries with no credit. A legal burst finds the table full.
     - high
     - A credit returns only when the entry has retired and its response was
       taken. Evict operations have one entry of their own.
     - Pipeline and message models; ``+test=aging`` (burst of 32 inserts with evictions in one slice) with the table-overflow assertion
   * - R5
     - Three new flows to one idle slice empty a two-entry port buffer and
       the third waits 4 cycles for a refill, 9 cycles in all.
     - medium
     - A port buffer of five indices, one more than the refill round trip.
     - ``+test=latency`` (bursts of 3, 5 and ``TRACK_DEPTH`` new flows to each idle slice)
   * - R6
     - With one pool entry used up the next miss waits forever and holds
       every slice. A full bucket has no outcome, and at half load one new
       flow in seven finds its bucket full.
     - high
     - A pool-empty flag. A full bucket, or an empty buffer with pool-empty
       set, completes in its slot as no binding and takes the slow path with
       a reason and a counter.
     - ``+test=pool`` and ``+test=latency`` (fifth flow in one bucket)
   * - R7
     - Disable, rewrite the prefix, enable: the enable sweep marks bound and
       buffered indices free, so one index is bound twice.
     - high
     - Disable drains and flushes bindings, port buffers and the reverse
       map, with a status bit. Enable sweeps the bitmap only after that.
     - ``+test=enable`` (disable, reprogram and enable in mid-traffic)
   * - R8
     - A toggle handshake with a fabric reset alone makes the core repeat
       the last write. A core reset in mid-transfer makes the core perform a
       write that the master was told had failed.
     - high
     - Four-phase level handshake, the core acts only on a rising request
       seen low since its reset, hold registers without reset, the core
       reset synchronized into the fabric domain with ERROR while asserted,
       and minimum reset lengths.
     - ``+test=reset_core``, ``+test=reset_fabric`` and ``+test=reset_both``
   * - R9
     - A later datagram of a flow with a hop limit of 1 or options went
       straight to the slow-path FIFO and left ahead of the flow's earlier
       datagram.
     - high
     - Keyed slow-path packets go to their slice as pass operations. Only
       keyless packets use the slow-path FIFO.
     - ``+test=translate`` (same-flow order over translated and keyed slow-path packets)
   * - R10
     - Stream skid buffers, four deep response FIFOs and a 64-tag sideband
       store came to about 15,000 flops, near the top's whole estimate.
     - high
     - Responses stay in the slices' tables behind a ready, with a
       two-entry skid buffer at the top. The sideband is trimmed to the
       transport checksum, the context and the reason, in per-slice FIFOs.
     - First synthesis cell report by unit (runs/synth_levels_1)
   * - R11
     - A size check at 1.5 times a ceiling of twice the estimate allowed
       three times the planned cells.
     - high
     - None. The ceiling is twice each level's estimate because synthesis
       settings alone move the count by half. The planned size is judged by
       the first synthesis cell report, and ``TRACK_DEPTH`` is set to come
       nearest 21,000 cells a slice.
     - First synthesis cell report and the choice of ``TRACK_DEPTH`` (runs/synth_levels_1)
   * - R12
     - The throughput formula passed a depth of 7 at 0.93 and of 4 at 0.86.
     - medium
     - The goal is 0.95 at depths 7 to 12 and 0.90 at 6, with a second goal
       holding the depth to 6 to 12.
     - The locked goals on ``+test=workload``
   * - R13
     - Every macro data input needs a hold buffer at FF. About 1,000 such
       inputs a level reopen under B0's extra 5 ps, against 320 to 420 new
       cells allowed, and nets of 12 to 20 fF pass 120 ps but fail 90 ps.
     - high
     - The A0 flow repairs hold at macro inputs and top-to-slice paths with
       5 ps beyond A0's uncertainty, and data slew to 90 ps. A0 is still
       signed off at its own figures.
     - Repair margins of the layout flow (runs/slice_route_1), hold and slew of both levels at sign-off (runs/slice_signoff_3, runs/top_signoff_2); the A0 layouts under B0 (runs/b0_measure_1: 5 and 42 misses, not 1,000); the B0 ECO (runs/slice_eco_1, runs/top_eco_1, runs/eco_2) and its sign-off (runs/release_1, runs/release_2, runs/release_3)
   * - R14
     - B0's figures, the 90 ps clock-net slew and the macro power for the
       drop analysis were locked nowhere.
     - medium
     - Macro power is locked. The B0 hold uncertainty and data slew limit
       stand in the B0 constraints, which both B0 sign-off configurations
       read beside the same locked limits. A project script reads the slew
       at every clock-tree pin at every corner and mode and fails ``make
       signoff`` above 90 ps.
     - ``checks/clock_tree.py`` on both final layouts of each revision (runs/own_checks_1, runs/release_1, runs/release_3), seen to fail on its bad input; ``signoff/nat64_slice_b0.toml`` and ``signoff/nat64_engine_b0.toml``
   * - R15
     - The east slices' common clock ends at the cross, so their top-to-slice
       hold paths see about 25 ps of OCV, not 15.
     - medium
     - East-slice interface paths get a 25 ps hold allowance in the slice's
       port budgets.
     - ``checks/flat_timing.py`` at FF (runs/own_checks_1, runs/release_3: +2.9 ps in A0, +0.3 ps in B0)
   * - R16
     - A burst of expiries sends four frees a cycle to one bitmap write
       port. A free with no room is lost and its port leaks.
     - medium
     - One free credit per slice. An eviction frees only with the credit in
       hand.
     - ``+test=pool`` (expiry burst of all 256 bindings, leak invariant)
   * - R17
     - An insert kept the way's old stamp. A one-packet flow was never aged,
       or a fresh binding was evicted at once.
     - medium
     - Inserts and hits write the stamp, evictions clear the live bit.
     - ``+test=aging`` (one-packet flow aging out, fresh binding living through 16 scans)
   * - R18
     - With a tick of one cycle the stamp compare wraps before the scanner
       reaches a way, and idle bindings are never evicted.
     - medium
     - Timeouts of at most 63 ticks and ticks of at least 1,024 cycles,
       enforced by the registers.
     - ``+test=aging`` (aging at the shortest period)
   * - R19
     - ``in_tready`` from a synchronously reset flop is still high in the
       cycle the reset asserts, so a transfer is accepted into logic in
       reset.
     - medium
     - ``in_tready`` and ``out_tvalid`` are gated by the registered
       synchronized reset.
     - ``+test=reset_core`` (beats offered throughout the reset)
   * - R20
     - IPv4 UDP with a zero checksum got an incremental update of zero and
       left with a wrong nonzero checksum.
     - medium
     - Keyed slow path with its own reason.
     - ``+test=translate`` and the reference model's cases
   * - R21
     - The single-port reverse map takes one read an inbound header and two
       cycles a commit. At 90% inbound and 10% new flows that is 1.1
       accesses a cycle.
     - medium
     - The specification states the mix for which 0.95 holds (up to 75%
       inbound at 10% new). The workload runs 50% inbound, and an
       inbound-heavy run reports its own figure.
     - ``+test=workload`` and ``+test=inbound_heavy`` figures

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The port buffer is empty and pool-empty is set. Two back-to-back
       packets of one new flow: the first records an insert at D and ends as
       no binding at E, while the second sees the recorded insert at D, takes
       it as a hit, returns an index that was never assigned and sets the
       live bit of an empty way. When that stamp expires the eviction frees
       whatever index the empty way holds, which may be bound elsewhere.
     - high
     - A request that merged with a pending insert copies that insert's
       final outcome, including no binding. A stamp is written only where a
       binding exists, and an eviction frees a port only from a valid way.
     - Pipeline model; ``+test=pool`` (back-to-back packets of new flows with the pool used up)
   * - S2
     - Timeouts of at most 63 ticks with a tick period counted in core
       cycles give at most 301 s, while an established TCP connection must
       survive over two hours of idle time (RFC 6146, through RFC 5382).
     - high
     - ``TICK_PERIOD`` counts units of 1,024 core cycles, minimum 1, so the
       longest tick is about 4,887 s and the 63-tick limit stays.
     - ``+test=aging`` (``TICK_PERIOD`` arithmetic and tick rate)
   * - S3
     - A hit writes its stamp at E in the cycle in which an eviction of the
       same binding reads the age word at B, and retires before the eviction
       reaches D. The eviction sees an expired stamp and no entry, and frees
       a port that the hit's packet has just used.
     - high
     - An entry retires only while no younger entry of its bucket is in
       stages A to E, and an eviction is dropped at D when any older entry of
       its bucket touched the same way.
     - Pipeline model; ``+test=aging`` (hits just before expiry, hits racing the eviction)
   * - S4
     - An asynchronously asserted reset gated ``in_tready`` and
       ``out_tvalid`` directly, so they could change inside the setup window
       of the parser's and editor's flops, which are not in reset.
     - high
     - Both resets are synchronized for assertion and release, and the
       handshakes are gated by the registered reset. The minimum reset
       lengths include the synchronizers.
     - ``+test=reset_core`` and ``+test=reset_both`` (resets at random times within the cycle)
   * - S5
     - Reverse-map commits had neither credits nor a ready. A burst of 32
       new flows puts about 16 commits into a short queue, and a dropped
       commit leaves its flow's replies missing for good.
     - high
     - Commits have a valid and a ready. A slice's entry does not retire
       before its commit is taken, so the backpressure reaches dispatch
       through the credits.
     - Message model; ``+test=latency`` (40 new flows in consecutive cycles and a reply to each)
   * - S6
     - A stale map entry sends inbound packet P1 of index I to a backed-up
       slice, the new binding's commit arrives, and P2 of the same index goes
       to another slice and leaves first.
     - high
     - Dispatch holds an inbound request while an earlier packet with the
       same pool index is in flight to a different slice or the slow-path
       FIFO.
     - ``+test=pool`` (inbound packets of indices that move to other slices with ``out_tready`` mostly low)

Spare cells and revision B1
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The B1 ECO routes its new nets in an ordinary incremental round.
       The router then also moves neighbouring wires and clock trunks, so
       masks beyond the changed nets change and the clock tree's wiring
       differs from B0's.
     - high
     - Only the changed nets are routed. In a session of its own, every
       other net's wiring is held as special wiring, and the new wiring is
       spliced into the patched DEF. The frozen table keeps the base
       layers, the clock tree, pins and outline, and bounds the nets
       routed again.
     - ``flow/scripts/eco_route.tcl`` and ``flow/scripts/def_splice.py``;
       the frozen check and ``nets_rerouted`` goal of
       ``signoff/nat64_engine_b1.toml`` (``runs/eco_b1_1``)
   * - B2
     - Spares are dont_touch so that no repair of A0 or B0 takes them,
       and the router refuses to connect a pin of a dont_touch cell, so a
       taken spare stays unconnected.
     - high
     - The B1 ECO clears dont_touch on each spare that it takes and on
       that spare's tie net, and leaves it on every other spare.
     - ``flow/scripts/eco_b1.tcl`` (its list of cleared cells and nets);
       sign-off's routing check of B1 (every net routed)
   * - B3
     - The event registers feed the changed D pins by new short paths,
       which can miss hold at FF although every old path met it.
     - high
     - The ECO times hold on each new path before it commits a spare, and
       mends a miss with a spare delay cell (HB1 to HB4 stand in every
       group).
     - ``flow/scripts/eco_b1.tcl``; the changed paths of
       ``runs/eco_b1_1``; sign-off's slack check of B1 at FF
   * - B4
     - The spare and B1 work changes files and builds while a release run
       reads the same checkout, so that run no longer stands for one
       commit.
     - high
     - The release run reads a clone of its own at its own commit, with
       an empty build folder, and other work uses other clones and build
       folders. The record reads the commit at the start and at the end.
     - ``runs/release_7`` (commit and work tree at start and end)
   * - B5
     - A test of the new clear rule that fails on B0 could still pass a
       clear that loads the step whatever the event.
     - low
     - Three tests with an event in the clearing write's cycle must fail
       on the B0 RTL and pass on B1's, and a clear without an event must
       pass on both.
     - ``make b1-bench-cases`` (``runs/b1_function_1``)
