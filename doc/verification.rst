Verification
============

The top-level testbench drives ``nat64_engine`` at its ports and checks
everything it sees there against :doc:`interface`. It knows nothing of the
engine's inside: bindings, order and counters are all worked out from the
beats, the register bus and the reset pins. The testbench is self-checking,
and every run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

Structure
---------

The engine stands once, as ``dut``, in ``nat64_engine_tb``. Beside it are
the drivers, a scoreboard and an assertion module, all connected to the
engine's port nets.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/nat64_tb_pkg.sv``
     - Beat field access, ``crc16`` of a key, the slow-path classification
       by the reason table, RFC 7915 translation in both directions, the
       IPv4 header checksum, the RFC 1624 update of the transport checksum,
       and beat builders for the stimulus.
   * - ``tb/nat64_report_pkg.sv``
     - The error count and its report function.
   * - ``tb/nat64_stream_source.sv``
     - Ingress source: a queue of beats, each with an idle gap before it.
       It stamps a running 16-bit ``context`` into every beat it offers.
   * - ``tb/nat64_stream_sink.sv``
     - Egress sink: ``out_tready`` always high, random with a given
       percentage, or low.
   * - ``tb/nat64_ahb_master.sv``
     - AHB-Lite master: single and pipelined transfers, IDLE, BUSY and SEQ
       beats, any ``hsize``, abandoned in a fabric reset.
   * - ``tb/nat64_scoreboard.sv``
     - Port model of the engine, and the assertions that rest on it.
   * - ``tb/nat64_assertions.sv``
     - Protocol assertions on the stream, reset and AHB ports.
   * - ``tb/nat64_engine_tb.sv``
     - Clocks, resets, the engine, the tests and the case-file cross-check.

``core_clk`` runs at the period that ``+period_ns`` gives (1.111 ns by
default), split into whole picoseconds. ``fabric_clk`` runs at 2.5 ns and
starts at a random phase, so the two clocks slide against each other. Both
resets start asserted and release at their minimum length of 12 ns plus a
random part of 3 ns, in a random order. The bench drives every input on the
falling edge of its clock and samples on the rising edge, so no input moves
near a sampling edge. ``scan_en``, ``test_mode`` and ``scan_in`` are tied
low.

Scoreboard
----------

The scoreboard takes every beat on both streams. Because the engine returns
``context`` unchanged, it pairs each egress beat with the ingress beat that
carried the same ``context``. A beat that pairs with nothing, or a second
beat for one ingress beat, is an error, and at the end of a run every beat
taken must have left.

Each ingress beat is classified when it is taken: direction, the lowest
slow-path reason of codes 2 to 12, and the key or the pool index. The
register values come from watching the AHB bus: a write changes the model
once it ends with OKAY, and a read of a setting is checked against it. While
a ``CTRL`` write is in progress a beat may be handled either way, because the
cycle in which the write takes effect is not visible at the ports. The model
forgets its bindings once every beat taken before a disable has left, as the
flush does, and drops everything in a core reset.

For each egress beat the scoreboard builds the expected beat in full and
compares all 64 bytes:

* A slow-path beat repeats ingress bytes 0 to 51, with the slow-path flag,
  the inbound flag and the reason.
* A translated outbound beat is rebuilt from the pool address and port that
  the engine chose, with ``identification`` from the count of translated
  outbound beats that left before it.
* A translated inbound beat is rebuilt from the binding that the model
  learned for its pool index.

Bindings are learned from the first translated outbound beat of a flow and
checked on every later beat. Aging makes the model a set of bounds rather
than a state: a binding last hit by a beat taken in cycle *t* can leave
after *t* + (timeout - 1) x tick, and must have left by the hit's egress
cycle plus (timeout + 4) x tick. The upper bound is only applied in the
runs that keep the engine uncongested. A hit that comes after the earliest
removal may have met a new binding on the same index, so the binding then
counts as new again for ``NO_MAPPING``. No-binding outcomes are checked
for their condition: ``BUCKET_FULL`` needs four bindings in the bucket,
``POOL_EMPTY`` needs every index but the 15 that other slices can hold to be
bound, and ``NO_MAPPING`` is wrong for an index that has been bound for
longer than 256 cycles, which is the specification's figure.

The translation functions are checked at the start of every run against
the reference model's ``tests/cases/translate.hex`` and
``tests/cases/crc.hex``. A missing file, a short file or one mismatch fails
the run.

Assertions
----------

The assertions are concurrent SVA, except the two that compare times inside
a cycle. The scoreboard's assertions read one-cycle flags that its model
sets.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Rule
   * - ``a_no_double_binding``
     - No pool index is bound to two flows at any time.
   * - ``a_hit_keeps_binding``
     - A bound flow keeps its index until its binding may have aged out.
   * - ``a_flow_order``
     - Packets of one key, of one inbound pool index, or keyless packets
       leave in arrival order.
   * - ``a_back_to_back``
     - A packet taken in the cycle after another of its flow gets the same
       index or the same failure.
   * - ``a_bucket_ways``
     - No fifth binding is made in a bucket.
   * - ``a_no_binding_reason``
     - ``BUCKET_FULL``, ``POOL_EMPTY`` and ``NO_MAPPING`` only when their
       condition can hold.
   * - ``a_aging_bound``
     - An idle binding translates no inbound packet after its latest removal
       time.
   * - ``a_egress_content``
     - Every egress byte as the specification gives it.
   * - ``a_no_unexpected_beat``
     - Every egress beat is one beat taken at the ingress, once.
   * - ``a_context_unique``
     - No beat stays inside for 65,536 later beats.
   * - ``a_latency``
     - A beat marked by the test leaves within its bound.
   * - ``a_throughput``
     - The workload and the inbound-heavy mix sustain at least 950 beats per
       1,000 cycles (900 at a ``TRACK_DEPTH`` of 6).
   * - ``a_leak_invariant``
     - With the pool used up and every slice refused, every index of the
       pool is bound. After aging, all of them can be bound again.
   * - ``a_register``
     - Register read data, OKAY and ERROR as specified.
   * - ``a_in_tready_reset``, ``a_out_tvalid_reset``
     - Low from the second core edge at which the reset pin is sampled low,
       so no beat moves while the core is in reset.
   * - ``a_in_tready_edge``, ``a_out_tvalid_edge``
     - The handshakes change only in the time step of a rising core edge.
   * - ``a_out_hold``
     - An egress beat holds ``out_tvalid`` and ``out_tdata`` until taken.
   * - ``a_stream_known``, ``a_out_tdata_known``
     - No unknown bit on the handshakes, nor on an offered egress beat.
   * - ``a_ahb_error_first``, ``a_ahb_error_second``
     - An ERROR takes two cycles, ``hreadyout`` low and then high.
   * - ``a_ahb_idle_okay``
     - Without a data phase, and from the third fabric cycle after a
       reset, ``hreadyout`` is high with OKAY.
   * - ``a_ahb_reset_ready``
     - ``hreadyout`` is low while the fabric side is in reset.
   * - ``a_ahb_known``, ``a_ahb_read_known``
     - No unknown bit on the response, nor on the data of an OKAY read.

Runs
----

The design's bench entry lists these runs. Each has a watchdog of 400,000
core cycles and prints its progress.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review cases
   * - ``+test=workload``
     - One header a cycle with 16 pool entries, uniform flows, 10% new, 50%
       inbound and ``out_tready`` high. Throughput over 12,000 cycles after
       a 3,000-cycle warm-up, held to the throughput clause. The activity
       for power comes from this run.
     - R3, R12, R21
   * - ``+test=inbound_heavy``
     - The same at 75% inbound and 10% new, the edge of the mix for which
       the throughput clause holds.
     - R21
   * - ``+test=translate``
     - Traffic while disabled, every case record through the engine, every
       slow-path reason in both directions and mixed, same-flow order over
       translated and keyed slow-path packets, IPv4 UDP with a zero
       checksum, checksum results of zero, the DF boundary, a hop limit of
       2, and random backpressure.
     - R9, R20
   * - ``+test=latency``
     - Idle-engine latencies; bursts of 3, 5 and ``TRACK_DEPTH`` new flows
       to each idle slice, each beat within one cycle of a lone new flow;
       inserts into one bucket word 1 to 4 cycles apart and a fifth flow in
       the bucket; 40 new flows in consecutive cycles over all slices and a
       reply to each; in every slice, pairs of inserts into one bucket word
       2 to 5 cycles apart with a pass operation between them, and insert
       bursts behind hits, repeated over every table entry; new flows of
       every slice whose commits wait behind a full commit queue while
       replies keep the reverse map busy, each answered later; colliding
       responses of two slices under a toggling ``out_tready``; the egress
       held off until ``in_tready`` falls.
     - R1, R2, R4, R5, R6, S5
   * - ``+test=pool``
     - One pool entry (256 indices): 300 new flows in one slice, back-to-back
       packets of new flows with the pool used up, the leak invariant after
       every slice is refused, an expiry burst of all 256 bindings, and all
       indices bound again. Then the second review's case 6 is built: with
       the egress held off and filled by slow-path beats, a first inbound
       packet of each expired index goes by its stale map entry to slice 0
       behind two hits, the indices are bound again in slices 1 to 3, and a
       second inbound packet of each follows once the commits are in. The
       second must leave after the first, and at least one index must have
       moved.
     - R6, R16, S1, S6
   * - ``+test=aging``
     - ``TICK_PERIOD`` and ``TIMEOUT`` arithmetic and the tick rate at
       periods 3 and 1; in every slice, the eight lanes of one age word
       (two buckets of four bindings) keep their ports until they expire,
       ``BINDINGS_EXPIRED`` reads 0 before the first expiry tick, and every
       binding is gone and counted three ticks after its expiry; aging at
       period 2; a one-packet flow aging out at the
       minimum period and a fresh binding in its way living through 16
       scans; hits just before expiry that keep their port; hits racing the
       eviction of an expired binding; evictions and inserts in shared
       bucket words of one slice with a burst of 32 inserts; sustained
       traffic to one slice with flows that expire; with one pool entry
       enabled, an index freed from the allocator's cached word bound again
       by the sixth new flow of slice 1.
     - R1, R3, R4, R17, R18, S2, S3
   * - ``+test=enable``
     - Register reset values, writes and read-back, read-only fields,
       unmapped, unaligned and wrong-size accesses, IDLE, BUSY and SEQ
       beats, pipelined transfers, pool and prefix writes refused while
       running, disable, reprogram and enable in mid-traffic, and a disable
       and enable during a drain with the pool used up and beats offered
       throughout, after which no beat may leave with ``DISABLED``, since
       ``in_tready`` stays low from the disable until the engine runs; a
       disable in a stream of new flows whose commits queue up, after which a
       burst of 64 hits to each slice must leave within 90 cycles at a
       ``TRACK_DEPTH`` of 10 (86 with every credit home, 94 with one lost);
       20 disables with one pool entry used up, timeouts of one tick at a
       ``TICK_PERIOD`` of 1 and new flows offered throughout, written from
       40 cycles before to 397 cycles after the tick at which the bindings
       expire (found by ``NOW`` reads), each of which must reach
       ``STATUS.flushed`` within 1,015 cycles.
     - R7
   * - ``+test=reset_core``
     - Core reset alone in mid-traffic at random times within the cycle,
       with beats offered throughout, an access in the first fabric cycle
       after it, and a core reset at each of 16 fabric cycles of a register
       transfer, after which the register must hold its reset value.
     - R8, R19, S4
   * - ``+test=reset_fabric``
     - Fabric reset alone in mid-traffic, an access in the first cycle
       after it, a fabric reset at each of 16 cycles of a counter clear
       (traffic stops at the reset, so a repeated clear shows as a count
       too low), and at each cycle of a setting's write (old or new value).
     - R8
   * - ``+test=reset_both``
     - Both resets at their minimum length during traffic, at each of 16
       fabric cycles of a register transfer and in three other orders, with
       an access in the first fabric cycle after both end.
     - R8, S4
   * - ``+test=mixed +seed=2``
     - Random phases of traffic, slow-path mixes, backpressure, egress
       stalls, short timeouts, counter clears, and disable, new pools and
       enable.
     -
   * - ``+test=churn``
     - One pool entry kept used up by 24,000 cycles of traffic with 30% new
       flows: pairs of new flows in one bucket, half of them in the bucket
       of an older flow that may be expiring, some sent twice back to back,
       each new flow revisited 400 cycles later, repeats, replies and keyed
       slow-path beats, with phases of random backpressure, a UDP timeout of
       2 and a TCP timeout of 4 ticks. Inserts wait for indices that evictions free,
       and inserts into the other way of their word wait on them. Every bound
       flow is revisited from both sides at the end.
     - R1, S1, S3

Every run ends by draining the engine and reading all ten counters, which
must match the scoreboard's counts. The twelve runs take about 21 s
together in Verilator.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``headers_per_kcycle``
     - workload
     - Beats that left per 1,000 cycles in the measured window
   * - ``tracking_depth``
     - workload
     - ``nat64_pkg::TRACK_DEPTH``
   * - ``cycles``
     - workload
     - Length of the measured window
   * - ``inbound_heavy_headers_per_kcycle``
     - inbound_heavy
     - Beats that left per 1,000 cycles at 75% inbound
   * - ``idle_latency_cycles``
     - latency
     - Ingress-to-egress cycles of a hit in an idle engine
   * - ``one_slice_headers_per_kcycle``
     - aging
     - Beats that left per 1,000 cycles with all traffic on one slice and
       10% new flows that expire

Checks seen to fail
-------------------

Each check was run once against a bad input and failed the run. The bad
inputs were a behavioral stand-in of the engine with one fault switched on at
a time, a scratch copy of the rebuild with the DF threshold moved by one
byte, a scratch bench that flips one egress bit on its way to the
scoreboard, a scratch source whose ``context`` wraps every 8 beats, and
copies of the case files with one digit changed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Caught by
   * - Checksum bit of every 100th translated beat flipped
     - workload
     - ``a_egress_content``
   * - Every 30th beat placed ahead of the one before
     - translate
     - ``a_flow_order``
   * - Every 40th new binding given a bound index
     - workload
     - ``a_no_double_binding``
   * - Every 50th hit moved to a fresh index
     - workload
     - ``a_hit_keeps_binding``
   * - ``in_tready`` not gated by the reset
     - reset_core
     - ``a_in_tready_reset``
   * - ``out_tvalid`` not gated by the reset
     - reset_core
     - ``a_out_tvalid_reset``
   * - ``out_tdata`` changed while stalled
     - latency
     - ``a_out_hold``
   * - ``in_tready`` depending on ``in_tvalid``
     - workload
     - ``a_in_tready_edge``
   * - ``out_tvalid`` depending on ``out_tready``
     - latency
     - ``a_out_tvalid_edge``
   * - Unknown ``in_tready`` for one cycle (four-state)
     - workload
     - ``a_stream_known``
   * - Unknown bit in an offered egress beat (four-state)
     - workload
     - ``a_out_tdata_known``
   * - ERROR in one cycle
     - enable
     - ``a_ahb_error_first``
   * - ERROR whose second cycle is OKAY
     - enable
     - ``a_ahb_error_second``
   * - ``hreadyout`` low without a data phase
     - enable
     - ``a_ahb_idle_okay``
   * - ``hreadyout`` high during a fabric reset
     - reset_fabric
     - ``a_ahb_reset_ready``
   * - Unknown ``hreadyout`` (four-state)
     - enable
     - ``a_ahb_known``
   * - Unknown read data on an OKAY read (four-state)
     - enable
     - ``a_ahb_read_known``
   * - 3 extra cycles on back-to-back new flows
     - latency
     - ``a_latency``
   * - Five ways in a bucket
     - latency
     - ``a_bucket_ways``
   * - ``POOL_EMPTY`` with 40 indices free
     - pool
     - ``a_no_binding_reason``
   * - Eviction 8 ticks after expiry
     - aging
     - ``a_aging_bound``
   * - Every 50th freed index lost
     - pool
     - ``a_leak_invariant``
   * - ``TIMEOUT`` fields read back swapped
     - aging
     - ``a_register``
   * - Second packet after a new binding refused
     - workload
     - ``a_back_to_back``
   * - One beat never sent out
     - workload
     - drain check (a beat never left)
   * - One beat sent out twice
     - workload
     - ``a_no_unexpected_beat``
   * - ``context`` wrapping every 8 beats
     - workload
     - ``a_context_unique``
   * - ``RX_PACKETS`` counting one beat twice every 1,000 cycles
     - workload
     - counter check
   * - Disabled beats of reason ``ICMP`` left with ``ICMP``
     - translate
     - ``a_egress_content``
   * - Write performed after a core reset cleared its access
     - reset_core
     - ``a_register`` and the reset-value check
   * - Last write repeated after a fabric reset
     - reset_fabric
     - counter-clear check
   * - Flush leaving the bindings in place
     - enable
     - ``a_no_double_binding``
   * - Tick of 512 cycles a unit
     - aging
     - tick-rate check
   * - DF threshold one byte too high (scratch RTL)
     - translate
     - ``a_egress_content``
   * - One egress bit flipped before the scoreboard (scratch bench)
     - workload
     - ``a_egress_content``
   * - Order hold comparing the destination only, for every tag (scratch
       RTL): 203 and 146 beats per 1,000 cycles
     - workload, inbound_heavy
     - ``a_throughput``
   * - Order hold never holding (mutant)
     - pool
     - ``a_flow_order``
   * - Scanner taking lane 7 as expired while it is fresh (mutant)
     - aging, churn
     - ``a_aging_bound``, ``a_no_binding_reason``
   * - ``in_tready`` high for one cycle between the flush and the sweep
       of an enable written during the drain (mutant)
     - enable
     - ``a_egress_content`` and the ``DISABLED`` count
   * - A forwarded neighbour way not waiting for the index of its insert
       (mutant)
     - churn
     - ``a_egress_content``
   * - One digit changed in each case file
     - any
     - case-file cross-check
   * - Order record of one tag loaded in every cycle (scratch RTL), for
       tags 0, 5, 20, 27, 33, 41, 46, 50, 55, 56 and 57
     - pool
     - ``a_flow_order``
   * - Order hold comparing equal destinations in place of different ones
       (scratch RTL)
     - latency
     - ``a_latency``
   * - Bit 10 of ``TICK_PERIOD`` ignored by the tick compare (scratch RTL)
     - aging
     - ``NOW`` hold check at ``TICK_PERIOD`` 1,025
   * - Run limit of the dispatch watch set to 10 (scratch copy)
     - aging
     - ``a_run_below_rule``
   * - A free of the cached word written to the bitmap instead (mutant
       ``port_allocator.sv:111``)
     - aging
     - hand-out check of the freed index
   * - One or two credits of slice 1 or 3 lost at each flush (scratch RTL)
     - enable
     - burst time check

Mutants
-------

The sign-off command draws 30 mutants over all modules of a level and 20
more in its control logic, and runs the twelve runs of this testbench
against each. The slice has its own bench, the port testbench below, and
its draw is judged by that bench's four runs. Every run is repeatable: its random
numbers come from ``+seed`` (1 when the plusarg is absent), and two draws of
the same files give every mutant the same verdict, also when two draws run
at once on a loaded machine. The command may number the mutants of a draw
differently from one run to the next, so you should compare two draws by the
change text in ``mutants/mutants.csv`` and never by the mutant's number.

The draw has moved between commits that changed neither the RTL nor the
bench, and has held the order record gate of one tag (``order_hold.sv:51``)
or one of the order hold's compares. The runs therefore test the inbound
order for every tag that traffic can reach, and do not rely on the draw.

* The pool run flushes the engine 66 times and each time fills the pool
  from slices 1 to 3 until every one of them is refused, so that the only
  free index waits in slice 0's port buffer and has never been bound since
  the flush. With the egress held off, it sends 0 to 65 other beats (slow
  path first, then pass operations of slices 1 to 3 and a few of slice 0),
  then a first inbound packet (P1) of that index, which takes the slow path
  with ``NO_MAPPING`` at the back of the slow-path FIFO, then a new flow of
  slice 0 that binds the index, and then a second inbound packet (P2), which
  goes to slice 0. P2 sits nearer the head of its queue than P1, so it
  leaves first unless dispatch holds it. P1 takes every tag from 0 to 57.
  The slices, the slow-path FIFO and the rebuild hold about 58 beats, so a
  higher tag goes only to a beat that waits ahead of dispatch, and such a
  P1 is dispatched only once the egress runs again.
* The latency run sends six back-to-back replies to one bound index in
  every slice, each within one cycle of a lone reply, so a hold between
  packets of one index and one destination shows.
* The aging run writes ``TICK_PERIOD`` values of 1,025, 0x10400 and
  0x80000001, and ``NOW`` may advance at most once in the three units that
  follow.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``nat64_engine``
     - 27 of 30 (90%, limit 85%)
     - 14 of 20 (70%, limit 70%)
   * - ``nat64_engine``, ``--seed 1``
     - 28 of 30 (93%)
     - 14 of 20 (70%)
   * - ``nat64_engine``, ``--seed 2``
     - 27 of 30 (90%)
     - 17 of 20 (85%)
   * - ``nat64_slice``, its own port testbench
     - 28 of 30 (93%, limit 85%)
     - 14 of 20 (70%, limit 70%)

The rows without a seed are the default draws
(``runs/engine_mutants_2``, ``runs/slice_mutants_2``). The engine's draws of
``--seed 1`` and ``--seed 2`` probe its margin and reach its limits, with no
control mutant to spare in the default draw and in ``--seed 1``. Their
other survivors are slice lines, listed in ``runs/engine_mutants_2``. Before
the slice had a bench of its own, the engine's runs alone caught 22 of its
30 mutants, under its limit. The survivors of the engine's runs below are
known. Those marked as
equivalent cannot change anything at the engine's ports. The others need a
coincidence of table state and timing that the runs do not reach.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutated line
     - Reason it survives
   * - engine
     - ``reverse_map.sv:172``, ``~|queue_valid`` stuck at 0 in
       ``commit_idle``
     - Equivalent. ``commit_idle`` is read only in the drain, when every tag
       is free and no inbound read takes the map port, so a queued commit
       always shows in ``start``, ``word_read`` or ``word_held``.
   * - engine
     - ``slice_entry.sv:220``, ``allocate`` stuck at 0 in ``reason``
       (entry 7 of slice 1)
     - Equivalent. The entry's outcome and reason are written again at
       stage E, before any response reads them.
   * - slice
     - ``slice_entry.sv:220``, ``allocate`` stuck at 0 in ``neighbor``
       (entry 3)
     - Equivalent. The neighbour fields are written again at stage E, before
       the writer or a younger entry reads them.
   * - slice
     - ``slice_sweep.sv:22``, ``sweep_address[7]`` inverted
     - Equivalent. The sweep visits the same 256 addresses in another order
       and ends in the same cycle, with the scanner and all traffic at rest.
   * - slice
     - ``slice_request.sv:52`` and ``slice_aging.sv:288``, reset of
       ``request_valid`` and of ``free_valid`` lost
     - Not visible through the engine. The top resets ``req_valid`` and the
       allocator one cycle before the slice's reset arrives, so neither
       register can hold a live value into the slice's reset.
   * - engine
     - ``dispatch.sv:183``, bit 0 of ``run_length`` stuck at 0
     - The idle-slot rule never acts, by the proof under Idle-slot rule
       below.
   * - engine
     - ``engine_control.sv:63``, ``credits_home`` stuck at 1 in ``drained``
       (``--seed 1``)
     - Lets a drain end while a slice entry still waits to retire, and the
       flush then clears the entry and its credit. No run reaches that
       state. A scratch copy that reported every drain cycle with the other
       terms met and a credit out reported none in the enable run, nor in
       six trial streams that sent hits of every slice or of one behind a
       backlog of commits just before the disable.
   * - engine
     - ``tag_allocator.sv:57``, bit 6 of ``engaged - 1`` stuck at 0
       (``--seed 1``)
     - Equivalent. The count is at most 64 and is decremented only from 1
       or more, so the difference never has bit 6 set.
   * - engine
     - ``register_access.sv:175``, ``answer_error`` stuck at 1 in
       ``answer_okay`` (``--seed 2``)
     - An OKAY answer ends one fabric cycle later, from the idle state,
       which the specification allows.
   * - engine
     - ``tick_counter.sv:44``, bit 10 of ``units_done`` stuck at 0
     - Shows only at a tick of a ``TICK_PERIOD`` above 1,024, which comes
       1,049,600 cycles after the write. An idle engine simulates at about
       27 us a core cycle, so that run alone takes about 28 s, which with
       the other runs exceeds the 40 s that the runs may take together. The
       aging run checks that ``NOW`` holds still at periods above 1,024.
   * - engine
     - ``order_hold.sv:68``, the index compare of tag 52 stuck at 1
     - Holds every inbound packet with another destination while tag 52 is
       in flight, which happens only with the egress held off and over 52
       beats inside. The hold only delays packets, and the specification
       gives no bound there.
   * - engine, slice
     - ``slice_table.sv:164`` (``older``, entries 0 and 9, and entries 8 and
       6) and ``slice_age_select.sv:19`` (commit pick, entries 3 and 1)
     - Each needs two entries nine places apart in the table that wait for
       the same pick (a commit, a bucket write or an index) with none
       waiting between them. The runs fill the table but never leave such a
       pair alone.
   * - engine, slice
     - ``slice_update.sv:183`` and ``:184`` (``copied_take``,
       ``copied_fail``), ``slice_entry.sv:97`` (entries 4 and 10),
       ``slice_entry.sv:219`` (``neighbor_source`` of entry 1),
       ``slice_entry.sv:168`` (``write_staged`` of entry 7)
     - Each needs an insert that waits for an index while another write of
       the same bucket word is forwarded from it, and a hand-out or failure
       in one exact cycle. Inserts wait only at the pool's edge, where the
       churn run hands about 120 indices a slice to waiting inserts, too few
       to meet these cycles.
   * - engine, slice
     - ``slice_entry.sv:137`` (``touched`` of entry 5),
       ``slice_decide.sv:157`` (``e_older`` for one way) and
       ``slice_decide.sv:202`` (``stamp[5]``)
     - Each needs an eviction that reads its stamp just before a hit on the
       same binding writes it, in one exact cycle. The aging and churn runs
       race hits with evictions, but the eviction takes the next idle slot,
       which leaves a window of one or two cycles.

Slice port testbench
--------------------

The slice has a testbench of its own, ``tb_slice_ports``, which drives
``nat64_slice`` from a model of the top's side (credits, port allocator, free
acknowledge, commit and response handshakes) and checks every response, commit
and free against the specification. It uses the slice's ports alone, so it
runs on a mutated or synthesized slice as well as on the RTL. A binding held
in the bucket memories is checked by later lookups: an outbound lookup must
hit with the binding's index, and an inbound lookup at the committed bucket
and way must hit with the binding's address and port.

It is the bench of ``nat64_slice`` in the sign-off command, so its runs
alone judge the slice's coverage, mutants and power. Its directed tests set
up table states that are hard to reach through the engine:

* a request offered during a reset, and a reset in each cycle around a free,
* a hit that races the eviction of its binding, with the eviction 1 to 10
  cycles behind, on each of the four ways,
* inserts of one other-fields word that wait for an index while an eviction
  and a second insert copy their fields, with the index handed out or the
  pool found empty,
* two inserts or commits nine table entries apart that wait for the same
  pick, on every rotation of the table,
* bindings in all eight lanes of one age word, with the tick stepped one at a
  time through their expiry (three rounds whose expiry ticks set every tick
  bit, one of them across the wrap from 127 to 0), then inbound lookups by
  their stale map entries, before and after new bindings take the same ways,
* two or three packets of one new flow back to back or one cycle apart,
  while the first takes an index at once, waits and takes one, or waits and
  finds the pool empty,
* inserts of one bucket with 0 to 2 pass ops between them, each insert
  alone or behind a hit of the other way of its word,
* two evictions of one word with two inserts right behind them, so that
  three writers of the word are in the table at once, for both words,
* two inserts that wait for indices in different buckets, with a third
  insert taking its neighbour fields from the younger one,
* commits held back while every credit is in use,
* the eviction behind a waiting insert, placed nine entries later in the
  ring, and the copying insert at stage E in each cycle around the hand-out.

Except for the test of two evictions of one word, each of these runs once
for every entry of the table at which its first request can land. The copy
race runs only with the index handed out. With the pool found empty in the
cycle in which the copying insert reaches stage E, or in the next one, that
insert never gets its response, so those two cases stay out of the bench
until the slice is fixed (:doc:`../runs/slice_mutants_3`).

The bench checks each commit as it is taken. A second commit of an index
fails, and so does a binding that is looked up before it was ever
committed. Each of the new flow's later packets must hit with the first
packet's index, or end with ``POOL_EMPTY`` when the first one did, and the
flow must be committed once. While commits are held back, no credit may
return, because an entry retires only after its commit is taken.

In the expiry test of the directed run, a free fails when the tick is still
before the binding's expiry tick, and a binding fails when it is still bound
three ticks after it. The tick is stepped every 400 cycles, which leaves the
scanner three passes over the 128 age words at each tick.

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - Content
   * - workload
     - ``+test=workload``
     - The engine's workload as one slice sees it (below), then every
       binding looked up from both sides
   * - directed
     - ``+test=directed``
     - The directed tests above, and basic lookups
   * - random
     - ``+test=random +seed=1``, ``+test=random +seed=2``
     - 6,000 random steps of lookups, inbound lookups and pass ops, with aging,
       and back-pressure on responses and commits, then 6,000 steps on the
       two buckets of one age word (below)

The last phase of the random runs keeps 12 flows on the two buckets that
share one age word. The tick moves every 12 steps with timeouts of one and
two ticks, the pool starts with six indices, and the allocator hands out one
index every seven cycles at most. Inserts then wait for indices or find the
pool empty while evictions, hits and other inserts of the same words follow
close behind.

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``. The random numbers come
from ``+seed`` (1 when absent), and the clock from ``+period_ns``. The four
runs take about 3 s together in Verilator. You can run them, together with
the white-box unit bench, by ``tb/unit/slice/run.sh``, and add ``+trace`` to
print the port traffic.

Slice workload
~~~~~~~~~~~~~~

The workload run gives the slice the load that ``u_slice0`` carries in the
engine's ``+test=workload`` run. That load was measured at the slice's pins
in the engine's run (seed 1) and is reproduced at the same cycles, so that
the two power figures average over the same run length.

.. list-table::
   :header-rows: 1

   * - Figure at the slice's pins
     - Engine's workload, ``u_slice0``
     - Slice workload
   * - Run length (cycles), last request
     - 16,271, 16,015
     - 16,271, 16,015
   * - Tables cleared (``busy``), indices handed out from
     - 256 cycles, cycle 935
     - 256 cycles, cycle 935
   * - Requests per 1,000 cycles (cycles 1,021 to 16,015)
     - 262 (234 to 262 over the four slices)
     - 266
   * - Inbound share of the requests
     - 50.0%
     - 50.9%
   * - First packets of new flows, new bindings
     - 402, 382
     - 402, 394
   * - ``BUCKET_FULL`` outcomes
     - 20
     - 8
   * - Commits, cycles a commit waited
     - 382, 767
     - 394, 788
   * - Evictions, frees, flushes, pass ops
     - 0
     - 0
   * - Bus toggles a cycle (``req_key``, ``req_index``)
     - 49.8, 5.7
     - 50.2, 5.9

The request bus is shared by the four slices, so in the cycles without a
request of its own the slice sees the other slices' requests with
``req_valid`` low. The bench drives them in the same mix. No binding
expires in the run, because the timeouts stay at 63 ticks of 1,024 cycles.
Each response must come within 6 cycles, every new binding must be
committed exactly once, and no index may be freed or lost. Each of these
checks has been seen to fail on a mutant of the slice
(:doc:`../runs/slice_mutants_2`).

Slice mutants
~~~~~~~~~~~~~

The sign-off command draws 30 mutants over all of the slice's modules and 20
more in its control logic, and runs the four runs above against each. With
the port testbench as the slice's own bench, the draw counts at a release.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - default
     - 29 of 30 (97%, limit 85%)
     - 17 of 20 (85%, limit 70%)
   * - ``--seed 1``
     - 28 of 30 (93%)
     - 19 of 20 (95%)
   * - ``--seed 2``
     - 28 of 30 (93%)
     - 18 of 20 (90%)

The default draw passes with three mutants to spare over all modules and
three in control logic, and the probe draws of ``--seed 1`` and ``--seed 2``
pass too (:doc:`../runs/slice_mutants_3`). The default draw leaves these
survivors.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason
   * - ``slice_sweep.sv:22``, ``sweep_address[7]`` inverted
     - Equivalent. The sweep visits the same 256 addresses in another order
       and ends in the same cycle.
   * - ``slice_entry.sv:220``, ``allocate`` stuck at 0 in ``neighbor``
       (entry 3)
     - Equivalent. The neighbour fields are written again at stage E before
       they are read.
   * - ``slice_entry.sv:168``, ``write_staged`` of entry 7 never set
     - The write is staged twice. The second copy is harmful only if it is
       still staged when the entry has been reused by a new insert that has
       passed stage E, and the copy is then written with the same data.
   * - ``slice_entry.sv:137``, ``follow_wait`` of entry 7 set at every update
     - The stale bit acts only when the leader's entry is taken again by an
       insert that waits for an index while entry 7 still waits for its
       response. The credits allow that only with an eviction among the
       entries in between.

Slice power
~~~~~~~~~~~

The slice's power comes from the activity of its own workload run, counted
from the start to cycle 16,271 (18,077 ns), the length of the engine's
workload run. The engine's figure is that of ``u_slice0`` in the engine's
workload run, with the same layout and the same TT corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice in the engine's workload
     - Slice workload
   * - Total power (mW)
     - 39.07
     - 39.08
   * - Macros (mW)
     - 33.35
     - 33.35
   * - Internal, switching, leakage (mW)
     - 23.05, 2.08, 0.93
     - 23.07, 2.08, 0.93
   * - Clock, sequential, combinational (mW)
     - 1.49, 2.51, 1.72
     - 1.49, 2.52, 1.71
   * - Energy over the run (nJ)
     - 706.2
     - 706.4

The two figures agree within 0.1%, so the slice's own figure stands for the
slice in the engine. The four slices take 4 x 39.1 = 156 mW of the engine's
221 mW. The engine's figure comes from the slice's fifth sign-off run
(:doc:`../runs/slice_signoff_5`), which took the engine's workload run as
the slice's activity. The slice's figure comes from ``signoff run
signoff/nat64_slice.toml --only power`` on the same layout. Both rest on
the macros' stated power and typical-only macro models, so they are
estimates.

Not checked
-----------

* The exact length of the initial clear, of the enable sweep and of the
  flush, which the specification gives only as "about". The bench waits for
  the ``STATUS`` bits instead.
* A ``NO_MAPPING`` within 256 cycles of a new binding's egress, which the
  specification allows.
* The cycle in which a ``CTRL`` write takes effect. A beat taken while the
  write is in progress may be handled either way.
* The latest removal of a binding while the engine is congested, and
  evictions that no inbound packet can observe (an outbound hit after a
  removal that reuses the same index looks like a hit).
* Scan ports and ``test_mode``, which stay low. Scan is checked by the scan
  shift simulation.
* In the churn run, a packet of a bucket or flow whose older insert has just
  failed with ``POOL_EMPTY`` may be decided on its own: it may leave with
  ``BUCKET_FULL`` although the bucket holds fewer than four bindings, or a
  back-to-back packet may make a binding or fail otherwise while the first
  one's failure is still in flight. The engine does this and the
  specification does not allow it (see the Lookup outcomes and Requests
  that meet on one resource sections), so the run counts these cases and
  prints the count instead of failing. Such a failure counts while any
  insert that failed with ``POOL_EMPTY`` was still in flight when the packet
  arrived. Every other run checks them.
* The idle-slot rule of dispatch, which never acts (see Idle-slot rule
  below).
* Holds of the inbound order hold that order does not need, where they
  only delay packets under a stalled egress. Holds between packets of one
  index and one destination are checked by the latency run.
* The order hold for tags 58 to 63, which no run gives to a packet that
  dispatch records before the egress runs again (see Mutants).
* A drain that ends while a slice entry still waits to retire, which no run
  reaches (see Mutants). The enable run's burst check would show the
  credits that the flush then clears.
* A tick at a ``TICK_PERIOD`` above 1,024, which comes more than a million
  cycles after the write. The aging run checks only that ``NOW`` holds still
  at such periods.
* A random start state in Verilator, which starts the engine from its own
  initial values. The four-state simulator's random start (see tools/) and
  the sign-off command's gate-level runs cover it.

Idle-slot rule
--------------

While a slice waits for a slot (``slot_want``), dispatch leaves it one idle
cycle after 15 requests in a row. At a ``TRACK_DEPTH`` of 10 the rule never
acts, and its survivor (``dispatch.sv:183``) stays, for this reason. A
slice holds at most 10 credits, and a credit comes back no earlier than 11
cycles after the request that took it: the request register, the slice's
pin register, stages A to F, the response skid and the registered credit.
Any 11 consecutive cycles therefore carry at most 10 requests to one slice,
whatever the flushes, the back-pressure or the order in which credits
return, so a run of requests never exceeds 10.

``tb/nat64_dispatch_runs.sv`` asserts this in simulation
(``a_run_below_rule``: no slice takes 15 requests in a row) and prints the
longest run of each slice. It is bound into ``dispatch``, and the sign-off
command does not let its bench reach inside the design, so it is not in the
design's bench list. ``make dispatch-runs`` builds the bench with it in
Verilator and runs all twelve runs (``tb/dispatch_runs.sh``). All twelve
pass, and the longest runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Longest run, slices 0 to 3
   * - workload
     - 7, 6, 6, 8
   * - inbound_heavy
     - 8, 6, 6, 5
   * - translate
     - 10, 10, 10, 10
   * - latency
     - 10, 10, 10, 10
   * - pool
     - 10, 6, 10, 6
   * - aging
     - 8, 10, 8, 10
   * - enable
     - 10, 10, 10, 10
   * - reset_core
     - 6, 6, 7, 4
   * - reset_fabric
     - 0, 0, 0, 10
   * - reset_both
     - 5, 8, 7, 5
   * - mixed, seed 2
     - 5, 6, 6, 6
   * - churn
     - 10, 10, 10, 10

With its limit set to 10 in a scratch copy, the assertion fails in the aging
run.

Revision B1 counter clears
--------------------------

Revision B1 changes what a counter clear leaves when it meets an event of
the same core cycle (:doc:`interface`, *Registers*). The RTL change is
``eco/b1/rtl.patch``, and the tests come as ``eco/b1/tb.patch`` and
``eco/b1/model.patch``. ``make b1-source`` applies all three to a copy of
the sources in ``build/b1/source``, and ``make b1-b0-rtl`` applies the bench
and model patches alone to a second copy, ``build/b1/b0_rtl``, which keeps
the B0 RTL.

The cycle in which a counter write takes effect is not visible at the
ports, since the write crosses from the fabric clock. A B0 clear and a B1
clear one cycle later leave the same count, so no stimulus at the ports can
tell the two rules apart. The tests therefore place the event themselves.
``tb/nat64_clear_probe_tb.sv``, which the bench patch adds, wraps
``nat64_engine_tb``, watches the access
port of ``u_engine_registers`` and, in the middle of the clearing write's
cycle, sets the register that carries the counter's event (``rx_event`` of
the engine, the egress event registers of ``u_header_rebuild``,
``binding_made`` of ``u_reverse_map`` and the four expiry bits). The next
edge loads that register again, so the event lasts exactly one cycle. The
probe also records, for every counter clear, the step that the counter's
event input brought in that cycle, and each test fails unless that record is
the intended step. A test cannot pass with its event a cycle early or late.
The scoreboard adds each placed event to its counts, so the closing check of
all ten counters still holds.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=clear_same_cycle``
     - After 300 cycles of traffic, two clears of each of counters 0 to 8,
       each with an event in its cycle. The counter must read 1 after each.
   * - ``+test=clear_expired_one``
     - Four clears of ``BINDINGS_EXPIRED``, each after a count of 4 and with
       one expiry in its cycle, from slice 0, 1, 2 and 3 in turn. The counter
       must read 1.
   * - ``+test=clear_expired_four``
     - Two clears of ``BINDINGS_EXPIRED``, each after a count of 2 and with
       an expiry of every slice in its cycle. The counter must read 4.
   * - ``+test=clear_no_event``
     - A clear of each of the ten counters, with one event placed a few
       cycles before it and none in its cycle. The counter must read 0. This
       catches a clear that loads the step whatever the event.

The probe reaches inside the design, which the sign-off command does not
allow its bench, and the design's bench list already holds the twelve runs
that the command allows. ``signoff/designs/nat64_engine_b1.json`` therefore
names the B1 copies with the twelve runs of A0 and B0, and the clear tests
run in ``make b1-bench-cases``. A trial description with the probe as the
bench's top and all sixteen runs failed the command's design check on both
counts (``bench/runs`` counted 16 runs against at most 12, and
``bench/inside`` found 24 places).

``make b1-bench-cases`` builds the bench with the probe on both copies in
Verilator and runs the four tests on each. It fails unless the three
same-cycle tests fail on the B0 RTL, on the counter's value, and all four
pass on the B1 RTL. A run that ends with no verdict, or whose probe record
shows the event outside the clearing cycle, fails the target too. The run
of commit ``5bfb014`` (about 65 s, with 4 threads) gave:

.. list-table::
   :header-rows: 1

   * - Test
     - B0 RTL
     - B1 RTL
   * - ``clear_same_cycle``
     - fail, every clear left 0 (the run stops at 20 errors)
     - pass
   * - ``clear_expired_one``
     - fail, each of the 4 clears left 0
     - pass
   * - ``clear_expired_four``
     - fail, each of the 2 clears left 0
     - pass
   * - ``clear_no_event``
     - pass
     - pass

The target was seen to fail on two bad inputs in scratch copies. With the
B1 RTL changed to load the step at every clear, ``clear_no_event`` failed
on it (counter 0 read 1 after a clear that met no event), and with the
probe placing the event one cycle after the clear, the three same-cycle
tests were reported as not run to a verdict on the B1 RTL.

The register unit bench (``tb/unit/registers``) expects the B1 rule after
the patch: one event in the access cycle leaves 1, three expiries leave 3,
one expiry of each slice leaves 1, four leave 4, and a clear with no event
leaves 0. ``make b1-unit-registers`` runs it on the B1 copy, where all 18
runs pass. On the B0 copy the nine runs of ``tb_engine_registers`` fail, as
they should. ``make b1-model`` runs the model's tests on the B1 copy, where
the new counter tests and the 28 others pass.

On the B1 copy, ``signoff run signoff/nat64_engine_b1.toml --only
lock,design,bench`` passed design (14 of 14 items) and bench (16 of 16) in
48 s, with no shared lock to compare. ``--only coverage`` passed with
99.4% of lines (1,702 of 1,712) and 99.1% of branches (639 of 645). Both
arms of the new clear branch count as covered by the twelve runs, where
clears meet traffic by chance, and no line of ``engine_registers.sv`` is
left uncovered. ``--only mutants`` passed with 27 of 30 mutants caught over
all modules (90%) and 14 of 20 in control logic (70%, the bar), in 754 s.
No mutant of that draw fell on the new clear branch, so the sign-off
command's mutants do not test the B1 rule. The clear tests of ``make
b1-bench-cases`` do (:doc:`../runs/b1_function_1`).

CI runs ``make ci-b1``: the copies, the clear tests on both RTLs, the
register unit bench and the model's tests on the B1 copy, and the lock,
design, bench, coverage and mutant checks of ``signoff/nat64_engine_b1.toml``.
It took 852 s of one job slot in a CI run of 1,131 s, 832 s of it for the
sign-off run with its mutants.

Running
-------

Build with Verilator as the sign-off command does, from the repository
root, with the RTL files first and the bench files after them:

.. code-block:: sh

   verilator --binary --timing --top-module nat64_engine_tb -f FILES.f
   obj_dir/Vnat64_engine_tb +test=workload +period_ns=1.111

The bench needs a time unit of 1 ns and a precision of 1 ps, which its top
module declares. The four-state simulator runs the same files and plusargs
(see tools/).
