Release 1.0: both revisions from an empty build folder
======================================================

Commit ``c841b30`` was cloned into a new folder with an empty build folder
and built by ``make -k -j 4 signoff SIGNOFF_RECORD=--record``. The run
synthesized both levels, laid them out to GDS, ran the B0 ECO on each A0
final database, wrote the slice's views of both revisions, ran the sign-off
command on all four configurations, with and without ``--release``, and the
own checks of both revisions. ``runs/signoff.csv`` was recorded by the four
runs without ``--release``. The top's synthesis read the routed slice's slow
view and gave 30,597 cells, and a second build from an empty folder gave
the same netlist and the same slice layout.

The top's A0 run was killed by the kernel for want of memory after 394 s,
while the top's B0 run, two slice runs and CI ran beside it. It was run
again by hand on the same build. Because the sign-off command records
figures only in a run without ``--release``, the rerun was in two parts:
``signoff run signoff/nat64_engine.toml --only
function,logic,timing,layout,project --record`` (every group but the decks)
and then the whole configuration with ``--release``. The A0 own checks and
their bad inputs, which make had skipped behind the killed run, were run by
hand with ``make own-checks REVISION=a0`` and ``make own-check-cases``. The
Makefile now lets only one top-level run go at a time.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Verdict
   * - ``nat64_slice``
     - recorded
     - SIGNOFF PASS, 27 passed
   * - ``nat64_slice``
     - ``--release``
     - SIGNOFF PASS, 28 passed
   * - ``nat64_slice_b0``
     - recorded
     - SIGNOFF PASS, 28 passed
   * - ``nat64_slice_b0``
     - ``--release``
     - SIGNOFF PASS, 29 passed
   * - ``nat64_engine``
     - recorded, without the decks
     - SIGNOFF PARTIAL, 26 passed, drc and lvs not run
   * - ``nat64_engine``
     - ``--release``
     - SIGNOFF PASS, 29 passed (drc 2,420 s, mutants 2,523 s)
   * - ``nat64_engine_b0``
     - recorded
     - SIGNOFF FAIL on frozen and goals, 27 passed
   * - ``nat64_engine_b0``
     - rerun with the pending rows below
     - SIGNOFF OPEN on frozen and goals, 28 passed, drc and lvs among them
   * - ``nat64_engine_b0``
     - ``--release``
     - not run, since make skips it behind the failed run, and an open item
       fails a release

The top's B0 run failed two checks, and both follow from an ECO that
changed nothing. The top met the B0 figures without a change (hold +3.3 ps
at FF on the slice's B0 views), so its ECO wrote a DEF equal to the A0 DEF
byte for byte. The frozen check then stops::

   ERROR frozen       0 of 1 items passed, 27 s
           error run: frozen.start is the final layout itself

and the goals on ``cells_added`` and ``cells_moved`` find no figure, since
the frozen check gives them. Both are listed in ``signoff/pending`` with
reasons that start with ``tool:``, and ``eco-changes-nat64_engine`` stands
in (0 added and 0 moved against 1,152 and 1,728). With those rows the
configuration stands OPEN and cannot pass ``--release``.

Worst paths
-----------

Setup is at SS and hold at FF, on sign-off's extraction. The B0 rows are
timed with the B0 constraints (10 ps of hold uncertainty).

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Setup (ps)
     - Hold (ps)
     - Worst hold path, both modes
   * - ``nat64_slice``
     - A0
     - +20.7
     - +2.9
     - ``u_response.resp_address[61]`` to ``u_table.g_entry[1].u_entry.key[100]/SI``
   * - ``nat64_slice``
     - B0
     - +20.5
     - +0.2
     - ``u_table.g_entry[10].u_entry.key[112]`` to ``u_table.g_entry[0].u_entry.key[109]/SI``
   * - ``nat64_engine``
     - A0
     - +75.3
     - +8.3
     - ``u_dispatch.u_order_hold.g_record[3].destination[2]`` to ``g_record[48].destination[2]/SI``
   * - ``nat64_engine``
     - B0
     - +75.4
     - +3.3
     - the same scan link, and ``core_rst_n`` to ``u_core_reset_fabric_sync.first_stage/D`` in shift

The slice's setup path in both modes is ``core_rst_n`` to
``u_aging.tick[5]``, an input held to its port budget. The slice's ECO added
17 delay cells, resized 11 cells and moved none (``runs/slice_eco_1``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
   * - scan shift, both levels
     - PASS, 24 chains, longest 1,492 flops
     - PASS
   * - four-state reset
     - PASS, 0 unknown of 815
     - PASS
   * - clock tree, across the hierarchy
     - PASS, insertion 513.5 ps, skew 62.2 ps, clock slew 77.4 ps
     - PASS, the same
   * - flat timing
     - FAIL, setup -24.0 ps, hold +2.9 ps
     - FAIL, setup -24.0 ps, hold +0.2 ps
   * - SLVT share
     - PASS, slice 3.34%, engine 3.84%
     - PASS, slice 3.34%, engine 3.83%
   * - hold buffers
     - PASS, slice 2.24%, top 3.99%
     - PASS, the same
   * - starting utilization
     - slice PASS 52.36%, top FAIL 20.68% (listed)
     - not run at B0
   * - cells added and moved
     - not run at A0
     - PASS, slice 0.05% and 0%, top 0% and 0%
   * - bad inputs
     - PASS, every check failed on its case
     - not run again

The flat setup miss is new with this top netlist. Its 20 endpoints are
five register paths inside each of the four slices, the same in every
copy::

   u_slice2/u_port_buffer.ready -> u_slice2/u_table.g_entry[1].u_entry.neighbor_wait/D
   clock network delay 522.0 (launch), 451.6 (capture), pessimism removed 56.5
   data arrival 1578.7, required 1554.7, slack -24.0 (VIOLATED)

The slice's own sign-off times the same path at +60.5 ps, and the flat run
of the earlier top netlist (``runs/own_checks_1``) at +56.7 ps. A session of
the flat script on the slice alone, with the same netlist, parasitics and
corner, also gives +56.7 ps. Set side by side, the clock paths agree, and so
do the cells outside ``u_table``, but each of the eight ``u_table`` gates on
the path is 5 to 18 ps slower in the flat session (``u_table._04244_``:
74.5 ps flat, 57.9 ps alone). Their delay calculation is the same in both
sessions but for an added delay of 16 to 21 ps in the flat one, for
inputs that switch together (the timer's message is in ``tools/README.rst``).

The timer that the flat check runs in (the placer and router's, see
``tools/``) times inputs of a gate that carry one signal as switching
together, by default, where the sign-off command's timer and the slice's
own session time them one by one. In the flat design these gates see one
signal on two inputs that are separate ports when the slice stands alone,
so the miss comes from that model and this top netlist. It is listed in
``signoff/pending``. Whether the miss is kept as a real pessimism and
repaired, or the flat check is set to the sign-off timer's model with a
written reason, has not been decided.

What follows
------------

The top's flat setup miss is the next work: find which slice pins the top
drives from one signal, and either give them drivers of their own or time
the flat check as the sign-off command does, with the reason written. The
top's B0 sign-off rests on a check that cannot judge an unchanged
database. The slice's B0 hold margin is 0.2 ps at sign-off, against 1.9 ps
in the ECO's own extraction.
