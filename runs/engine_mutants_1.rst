Engine mutants, default draw and two probes
===========================================

The engine's mutant check passed its default draw with one control mutant to
spare, and the draw had moved once without any change to the RTL or the
bench (``order_hold.sv:51``, the order record gate of tag 41, in place of a
caught mutant). This record gives the default draw and two other draws
(``--seed 1`` and ``--seed 2``) before and after the bench changes below.
The two other draws are a probe of the margin, not a bar.

.. code-block:: sh

   signoff run signoff/nat64_engine.toml --only design,bench,mutants --out build/mut_default -j 4
   signoff run signoff/nat64_engine.toml --only design,bench,mutants --seed 1 --out build/mut_seed1 -j 4
   signoff run signoff/nat64_engine.toml --only design,bench,mutants --seed 2 --out build/mut_seed2 -j 4

Bench changes
-------------

* Pool run: 66 inbound order cases with the egress held off. After a flush
  the only free index waits in slice 0's port buffer, P1 of that index takes
  the slow path behind 0 to 65 other beats, a new flow of slice 0 binds the
  index, and P2 goes to slice 0 and must wait for P1. P1 takes every tag
  from 0 to 57 (see :doc:`../doc/verification`, Mutants).
* Latency run: six back-to-back replies to one bound index in every slice,
  each within one cycle of a lone reply.
* Aging run: ``NOW`` holds still for three units at ``TICK_PERIOD`` 1,025,
  0x10400 and 0x80000001.
* ``tb/nat64_dispatch_runs.sv``: a watch of the request runs into each
  slice, bound into ``dispatch``. The sign-off command refuses a bench that
  reaches inside the design (``bench/inside: tb/nat64_dispatch_runs.sv:36
  bind dispatch``), so it runs outside the bench list, by hand, with all
  twelve runs. The longest run is 10 in every run, under the rule's 15.

The twelve runs take 15.4 s together (13.9 s before), with the pool run at
4.3 s and the aging run at 3.3 s. All pass on the unmutated RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - All modules, after
     - Control, before
     - Control, after
   * - default
     - 27 of 30
     - 27 of 30
     - 14 of 20
     - 14 of 20
   * - seed 1
     - 28 of 30
     - 28 of 30
     - 14 of 20
     - 13 of 20
   * - seed 2
     - 25 of 30
     - 26 of 30
     - 16 of 20
     - 17 of 20

The limits are 26 of 30 and 14 of 20. The default draw is the same before
and after, and its only failure is the listed miss ``nat64_engine:mutants``
in ``signoff/pending``, which the command now reports as a row under which
nothing fails. The default draw now holds ``order_hold.sv:51`` (the order
record gate of tag 41) in place of ``slice_update.sv:199``, and the pool run
catches it. Seed 1 draws the same mutants as before but no longer catches
``slice_decide.sv:236`` (way bit of entry 4 of slice 1), which the latency
run had caught by chance before its new replies moved its random flows.
Seed 2 now catches ``order_hold.sv:68`` (destination compare inverted) in
the pool run and ``slice_table.sv:164`` by a hang. A trial that made the
source address random in all 128 bits cost seed 1 two more chance catches
and did not catch ``slice_request.sv:107``, so it was undone.

The new checks were seen to fail on scratch copies: the order record of one
tag loaded in every cycle fails the pool run with ``a_flow_order`` for tags
0, 5, 20, 27, 33, 41, 46, 50, 55, 56 and 57, the destination compare
inverted fails the latency run with ``a_latency`` (latencies 15, 26, 37, 48,
59, 70), bit 10 of the period ignored fails the aging run (``NOW advanced 3
ticks in 3071 cycles at TICK_PERIOD 00000401``), and the run watch with a
limit of 10 fails the aging run.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutated line
     - Reason
   * - default
     - ``order_hold.sv:68``, index compare of tag 52 stuck at 1
     - Only delays inbound packets while tag 52 is in flight, which needs
       a stalled egress. No clause bounds that delay.
   * - default
     - ``tick_counter.sv:44``, bit 10 of ``units_done``
     - Needs 1,049,600 cycles, about 28 s at 27 us a cycle, over the 40 s
       budget of all runs.
   * - default
     - ``dispatch.sv:183``, ``run_length``
     - The idle-slot rule never acts: at most 10 requests in any 11 cycles.
   * - default, seed 1, seed 2
     - ``slice_entry.sv:97``, ``:137``, ``:220``, ``:96``,
       ``slice_table.sv:164``, ``slice_update.sv:179``, ``:183``,
       ``slice_age_select.sv:19``, ``slice_decide.sv:236``, ``:266``,
       ``slice_aging.sv:208``, ``:294``, ``slice_sweep.sv:22``,
       ``slice_response.sv:59``, ``slice_request.sv:107``
     - Slice table timing, listed in the slice's section. The slice's port
       testbench covers most of them.
   * - default
     - ``reverse_map.sv:172``, ``~|queue_valid`` stuck at 0
     - Equivalent: read only in the drain, with no inbound read.
   * - seed 1
     - ``engine_control.sv:63``, ``credits_home`` stuck at 1 in ``drained``
     - Needs a disable whose last packet leaves while its slice entry
       still waits to retire. Not yet tested.
   * - seed 1
     - ``tag_allocator.sv:57``, bit 6 of ``engaged - 1`` stuck at 0
     - Equivalent: the count is at most 64, so the decrement never has
       bit 6 set.
   * - seed 1
     - ``port_allocator.sv:111``, ``~swap`` stuck at 0
     - Not analysed.
   * - seed 2
     - ``register_access.sv:175``, ``answer_error`` stuck at 1 in
       ``answer_okay``
     - An OKAY answer ends one fabric cycle later, from the idle state,
       which the specification allows.

Not done
--------

* The seed 1 probe is under the control bar (13 of 20). Its engine
  survivors ``engine_control.sv:63`` and ``port_allocator.sv:111`` need
  tests of their own.
* The ``slice_request.sv:107`` hash-mask survivor of seed 1 was not
  analysed further.
* The seed 1 probe's lost ``slice_decide.sv:236`` needs a directed test.
* Tags 58 to 63 are not given to a P1 that dispatch records while the
  egress is held off.
