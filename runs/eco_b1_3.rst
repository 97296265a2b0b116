Top B1 ECO on the real spare cells, third run
=============================================

This run takes revision B1 (``eco/b1/rtl.patch``) onto the spares of the
top's routed B0 database again, with the patch proved before it is written,
each register's spares checked for slew, load and setup over the whole
design before they are kept, and the routing session cleared of the short
that ``runs/eco_b1_2`` left. You run it with
``make layout-b1 B1_PARASITICS=build/signoff/nat64_engine_b0/parasitics``,
which reads the extraction of B0's own sign-off run, and judge it with
``signoff run signoff/nat64_engine_b1.toml --only logic,timing,layout --out
build/signoff_b1 -j 4``.

Patch proof
-----------

``flow/scripts/eco_patch.py`` now proves every patch before it writes it.
The patch circuit on the base netlist and the revised next state are given
to Z3 as one formula over the registers, ports and macro pins behind them,
and a patch is kept only when no value of these tells the two apart. A
counterexample goes into the fitting patterns, and the register is fitted
again, up to 8 times. An undecided proof stops the run. Counter 9's bits 1
and 2, which the random patterns had passed with a wrong set term, are each
refuted and fitted again.

.. code-block:: text

   patch: u_engine_registers.g_counter[9].count[1]$_DFF_P_: the proof refutes the old next state joined with its set term on 5 gates, fitting again with its counterexample
   patch: u_engine_registers.g_counter[9].count[1]$_DFF_P_: many inputs, revised cone of 6 cells on 9 existing nets, remapped to 5 spare gates as the old next state joined with its set term, proved
   patch: u_engine_registers.g_counter[9].count[2]$_DFF_P_: the proof refutes the old next state joined with its set term on 4 gates, fitting again with its counterexample
   patch: u_engine_registers.g_counter[9].count[2]$_DFF_P_: the proof refutes the old next state joined with its set term on 5 gates, fitting again with its counterexample
   patch: set term of u_engine_registers._2000_: !net15125, !u_engine_registers._0485_, u_engine_registers._0482_, net19960, then u_engine_registers._0498_ at 8 cells

The set term of bit 2 now holds ``net15125``, the copy of
``binding_expired[3]`` that the last run left out. All 12 patches are
proved, and sign-off's equiv and rtl checks pass.

Spares, taps and checks
-----------------------

``flow/scripts/eco_b1.tcl`` lists the nets on the 116 paths of under 100 ps
of setup slack at SS (1,565 nets), and the patch search leaves them out of
its operands unless no patch serves without them. It also weighs each
candidate by the distance from the register to the nearest free spares of
its masters. Counter 9 still needs the sum and carry of the expiry adder
(``_0482_``, ``_0485_``), which lie on B0's carry chain.

After it connects a register's spares, the ECO counts the slew and load
misses and the worst setup slack over the design at SS, with every tapped
net estimated anew. Where the count rises, it undoes the register's spares
and builds them again, first with the gates that tap a failing net moved to
the spare nearest the tap, then with a spare ``BUFx8`` at the tap where one
stands within 20 um, and keeps the attempt of fewest misses. No attempt
cleared every miss, because the patch's output gate stands far from
counters 0 to 8. The ``AO22x2`` of counters 0 to 7 stands 54 to 96 um from
its register (each group holds one, and counter 9 takes four of the near
ones), and the ``AOI21x1`` of counter 8 stands 61 um from it, so the old
next state and the data pin each cross that distance.

.. code-block:: text

   eco b1: slew limit 90.0 ps, setup 5.1 ps before the patch
   eco b1: attempt 1 for u_engine_registers.g_counter[9].count[2]$_DFF_P_ misses 24 slew, design setup -102.9 ps, score 347.9 (tapped nets over a limit: net15125 u_engine_registers._0485_ u_engine_registers._0482_ u_engine_registers._2000_ u_engine_registers._0498_)
   eco b1: attempt 2 for u_engine_registers.g_counter[9].count[2]$_DFF_P_ misses 21 slew, design setup -75.8 ps, score 290.9 (tapped nets over a limit: net15125 u_engine_registers._0485_ u_engine_registers._0482_ u_engine_registers._2000_ u_engine_registers._0498_)
   eco b1: after the patch 180 slew and 1 load misses, setup -76.8 ps at the slow corner (estimate)
   eco b1: 34 spares taken, 93 nets to route

``runs/eco_b1_3_spares.csv`` lists the 34 spares taken (30 gates and 4
buffers), written from ``build/nat64_engine/b1/work/spares_used.tsv`` with a
header. Its distance is from each gate's target, the register or the spare
of the gate that it feeds. They come from 13 groups, 40 um from their
target on average and 96 um at most.

A first version buffered every tap of a net under 100 ps of slack from the
start. The nearest spare buffer stood 40 to 105 um from the tap, which made
the tapped nets longer, and the estimate fell to -1,034 ps with 73 spares.
Reserving each register's output gate before the others, in a trial, gave
184 slew misses and -140.3 ps, so neither was kept.

Routing
-------

The short of ``runs/eco_b1_2`` lay between ``eco_b1_27``, the output of
``spare_g0005_aoi21``, and ``net15121``, which enters the same spare. Both
came out of the cell's pins on the one M2 track at y = 26.847 um and ran
along it, because the held wiring of neighbouring nets covered the cell's
other M2 tracks. The routing session now finds the cells that drive a net
to route and have every pin on one (the taken spares and their tie cells,
49 here), and routes again each held net whose M1 or M2 wiring crosses one
of them. It writes the nets that it routed beside its DEF, and the splice
takes all of them.

.. code-block:: text

   eco route: 93 nets to route
   eco route: 49 cells drive a net to route and have every pin on one
   eco route: 71 held nets cross the spares' pins and are routed again
   eco route: 0 router markers

The router routes 164 nets: the 30 nets that the spare gates drive, 4 tap
nets, 13 tie nets of the groups used, 46 existing nets that gain a spare
input or lose a register's data pin, and the 71 held nets. Sign-off counts
154 of them as rerouted, and ``signoff/nat64_engine_b1.toml`` sets the
``nets_rerouted`` goal to 164.

Results
-------

Slack of the changed data pins in ps, in the functional mode with B0's
constraints, on the router's own extraction
(``build/nat64_engine/b1_report/changed_paths.tsv``).

.. list-table::
   :header-rows: 1

   * - Register
     - Setup SS, eco_b1_2
     - Setup SS, this run
     - Hold FF, this run
   * - ``g_counter[0].count[0]``
     - 196.9
     - 222.8
     - 65.8
   * - ``g_counter[1].count[0]``
     - 58.6
     - 85.1
     - 80.5
   * - ``g_counter[2].count[0]``
     - 106.4
     - 141.9
     - 76.9
   * - ``g_counter[3].count[0]``
     - -39.5
     - 7.3
     - 134.5
   * - ``g_counter[4].count[0]``
     - 105.7
     - 64.6
     - 106.8
   * - ``g_counter[5].count[0]``
     - 122.5
     - 7.2
     - 104.3
   * - ``g_counter[6].count[0]``
     - 54.0
     - 89.8
     - 81.4
   * - ``g_counter[7].count[0]``
     - 12.2
     - 50.6
     - 134.4
   * - ``g_counter[8].count[0]``
     - 158.1
     - -49.5
     - 93.6
   * - ``g_counter[9].count[0]``
     - 189.6
     - 199.3
     - 130.3
   * - ``g_counter[9].count[1]``
     - 266.4
     - 289.1
     - 82.3
   * - ``g_counter[9].count[2]``
     - 189.8
     - 164.0
     - 100.3

.. list-table::
   :header-rows: 1

   * - Figure
     - eco_b1_2
     - This run
   * - Registers whose patch is proved
     - none
     - 12 of 12
   * - Spares taken
     - 35
     - 34
   * - Nets rerouted (sign-off's count)
     - 97
     - 154
   * - Router markers
     - 1
     - 0
   * - Setup WNS at SS, sign-off (ps)
     - -90.5
     - -73.0
   * - Setup TNS at SS, sign-off (ps)
     - -329.6
     - -192.8
   * - Endpoints missing setup
     - 10
     - 6
   * - Slew misses at SS, TT, FF
     - 211, 92, 53
     - 169, 87, 48
   * - Worst hold at sign-off (ps)
     - met
     - 5.0

Sign-off
--------

``signoff run signoff/nat64_engine_b1.toml --only logic,timing,layout --out
build/signoff_b1 -j 4`` gives SIGNOFF FAIL on slack and electrical. Size,
structure, crossings, frozen, placement, grid, equiv, rtl, parasitics,
corners, macros, power, routing, ir and the constraint checks pass.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 215 s
   PASS  rtl          7 of 7 items passed, 287 s
   FAIL  electrical   7 of 13 items passed, 325 s
           fail slew/func/SS: 169 pins over; worst spare_g0016_ao22/B1 0.3152 ns (at most 0.09), spare_g0022_aoi21/Y 0.3088 ns (at most 0.09)
   FAIL  slack        35 of 36 items passed, 326 s
           fail setup/func/SS: -0.072983 ns (at least 0), binding_expired[1]$_DFF_P_/QN to u_engine_registers.g_counter[9].count[31]$_DFF_P_/D; 6 of 23005 endpoints miss, by 0.1928 ns in all
   PASS  routing      6 of 6 items passed, 491 s
   SIGNOFF FAIL nat64_engine_b1 (not signed off): 18 passed; failed: slack, electrical; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

The five worst endpoints in the report are counter 9's bits 31, 30 and 18
(-73.0, -52.2 and -29.9 ps) on B0's carry chain, whose full adder
``_2264_`` and inverter ``_2266_`` drive 12.0 and 11.3 fF with the patch's
taps, counter 5's bit 31 (-17.1 ps) and counter 8's changed bit 0
(-13.6 ps).

Equivalence
-----------

``make equivalence-b1 THREADS=4`` on this layout no longer ends
NOT-EQUIVALENT. It ends INCONCLUSIVE (exit 2) after 11 minutes, with 2,566
registers of the reference unknown, and the checker asks for the reset to
be named. The same recipe had ended NOT-EQUIVALENT at ``ahb_hrdata[2]`` on
the layout whose bit 2 of counter 9 was wrong, and the read data port shows
that bit, so that verdict most likely came from the layout. A trial in
mode ``settled`` on that earlier layout also found a difference, at
``ahb_hrdata[0]`` in frame 1,778, with an incomplete witness.

A trial of the job with ``reset: {core_rst_n: 0, fabric_rst_n: 0}`` and
``reset_cycles: 4`` on this layout used up its search budget after 1,206 s
with 2,661 reference registers unknown, and the job in ``tools/`` is
unchanged.

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be core_rst_n=0: without it the candidate may start in a state that the golden lacks, as a state machine in another code does
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1206 s; no-proof no relation between the registers was found; the reset leaves registers unset, so it may hold with unset_registers: chosen_after_reset

Sign-off's own equiv check passes on this layout.

Not checked
-----------

Revision B1 is not signed off. Setup misses by 73.0 ps at SS and 169 pins
miss slew at SS. The decks were not run, since the timing and electrical
checks fail, and mutants, coverage, gate-level simulation, goals and record
checks were not run on B1. The flow's equivalence step does not end in a
proof.
