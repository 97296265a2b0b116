Top B1 ECO on spare cells, first run
====================================

Revision B1 fixes the event counters: a clearing write that meets an event
in the same cycle now keeps that cycle's step (``eco/b1/rtl.patch``). The
ECO is metal-only on the top's routed B0 database. It was run on release
1.2's B0 top with test spares added by a throwaway script that follows the
spare convention: 50 groups of 15 spares and a TIELO tie cell each, spread
over the top's standard-cell area, their tie nets routed. The masters were
INVx1, BUFx2, NAND2xp5, NOR2xp33, AND2x2, OR2x2, XOR2xp5, XNOR2xp5,
AOI21xp5, OAI21xp5, AO22x1 (the mux stand-in) and HB1xp67 to HB4xp67, all
RVT. The spares of the real B0 layout were not yet available.

You run it with ``make layout-b1``, which reads the B1 netlist of ``make
synth-b1``, and prove it with ``make equivalence-b1``. The patched copy of
the RTL came from applying the patch by hand under ``build/b1/source``.

Patch
-----

The patch step compared the next state of all 10,528 registers of the B0
layout and the B1 netlist: 9,270 on every pattern of their inputs (24 or
fewer), the rest on 1,048,576 random patterns. Exactly the registers that
the RTL change names differ: bit 0 of counters 0 to 8 and bits 0 to 2 of
counter 9.

.. code-block:: text

   patch: 10528 registers compared, 9270 of them on every pattern of their inputs and the rest on 1048576 random patterns; 12 with a new next state, 0 base registers unmatched
   patch: u_engine_registers.g_counter[0].count[0]$_DFF_P_: 23 inputs, revised cone of 3 cells on 5 existing nets, remapped to 2 spare gates
   patch: u_engine_registers.g_counter[9].count[2]$_DFF_P_: no circuit of two spare gates, the revised cone is mapped gate by gate
   patch: 12 registers, 47 spare gates, written to build/nat64_engine/b1/work/patch.tsv

Counters 0 to 8 each take two spares, an AOI21 and an AO22, fed by the old
next state, the counter's clear decode, its event and the reset. The search
found no circuit of two spare gates for the three bits of counter 9, whose
step is the count of expiries, so their synthesized cones were mapped gate
by gate: 29 spares, one gate of the new netlist taking up to three.

.. list-table::
   :header-rows: 1

   * - Registers
     - Spares
     - Masters
   * - ``g_counter[0..8].count[0]``, each
     - 2
     - AOI21xp5, AO22x1
   * - ``g_counter[9].count[0]``
     - 9
     - INVx1, AND2x2, AO22x1, XOR2xp5, XNOR2xp5, AOI21xp5
   * - ``g_counter[9].count[1]``
     - 9
     - INVx1, AND2x2, AO22x1
   * - ``g_counter[9].count[2]``
     - 11
     - AO22x1, INVx1, AOI21xp5, XOR2xp5, XNOR2xp5, AND2x2

``runs/eco_b1_1_spares.csv`` lists each of the 47 spares taken, with its
master, its place in um, the net that it now drives, its register and its
distance from the gate or register that it feeds (a copy of
``spares_used.tsv``, which ``flow/scripts/eco_b1.tcl`` writes). They come
from 17 of the 50 groups, 20 um from their load on average and 67 um at
most. No hold check asked for a delay cell: the new paths had 66 ps or more
of hold at FF before routing, on sign-off's B0 parasitics without the new
wires.

Routing
-------

The router routed 116 nets in a session of its own from the patched DEF,
with the 53,704 other routed nets held as special wiring, and their wiring
was spliced into the patched DEF. The 116 nets are the 47 new ones, the 17
tie nets whose spares were taken, and 52 existing nets that gained a spare
input or lost a register's data pin. Seven old next-state nets kept only
their driver and have no wiring. Sign-off's comparison with the B0 DEF
finds the same cells in the same places, the clock tree, pins and outline
unchanged.

.. code-block:: text

   eco route: 53704 nets held as 1078808 special boxes
   eco route: 3 router markers
   splice: 116 nets taken, 0 vias added, 7 nets left without wiring

The router left three end-of-line markers on M2 between two of the
rerouted nets, ``net21171`` and ``net28811``, at (73.33, 84.59) um beside
the spare group g0012, which sign-off's routing check reports too.

Results
-------

Slack of the changed data pins in ps, on the router's own extraction of the
B1 layout, in the functional mode with B0's constraints
(``build/nat64_engine/b1_report/changed_paths.tsv``):

.. list-table::
   :header-rows: 1

   * - Register
     - Hold SS
     - Hold FF
     - Setup SS
   * - ``g_counter[0].count[0]``
     - 152.2
     - 66.5
     - 123.8
   * - ``g_counter[1].count[0]``
     - 154.3
     - 68.9
     - 132.1
   * - ``g_counter[2].count[0]``
     - 214.5
     - 92.3
     - 49.8
   * - ``g_counter[3].count[0]``
     - 204.5
     - 89.3
     - 82.9
   * - ``g_counter[4].count[0]``
     - 190.7
     - 90.8
     - 89.3
   * - ``g_counter[5].count[0]``
     - 218.1
     - 105.4
     - -35.2
   * - ``g_counter[6].count[0]``
     - 199.8
     - 80.7
     - -78.1
   * - ``g_counter[7].count[0]``
     - 203.9
     - 96.2
     - -1.1
   * - ``g_counter[8].count[0]``
     - 205.0
     - 99.4
     - 39.6
   * - ``g_counter[9].count[0]``
     - 262.0
     - 132.4
     - -208.2
   * - ``g_counter[9].count[1]``
     - 361.5
     - 170.5
     - -491.6
   * - ``g_counter[9].count[2]``
     - 414.8
     - 193.8
     - -707.7

Sign-off with ``--only logic,timing,layout`` (``build/signoff_b1``) gives
the following. Release 1.2's B0 top, before the test spares, read +25.4 ps
of setup and +6.1 ps of hold with every slew met.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on B1
   * - equiv, rtl, structure, crossings
     - pass
   * - frozen (base layers, clock tree, pins, pin order, outline, ports)
     - pass
   * - placement, grid, macros, parasitics, corners, power
     - pass
   * - setup, func, SS
     - -677.4 ps, 17 of 23,006 endpoints, 2.1 ns in all, worst
       ``binding_expired[2]`` to ``g_counter[9].count[2]``
   * - setup, func, TT
     - -86.7 ps, one endpoint
   * - setup, FF, and the shift mode
     - met
   * - hold, both modes
     - met, worst +5.9 ps at FF, away from the changed paths
   * - slew at SS
     - 277 pins over 90 ps, worst 619.6 ps, all on the patch's nets
   * - capacitance at SS
     - ``load_slew24176/Y``, 27.3 fF against 23.0
   * - routing
     - four end-of-line faults on M2 between ``net21171`` and
       ``net28811``, where the router left its markers; no open or short
   * - ir
     - pass

Hold is met on every new path with a wide margin. Setup and slew are not.
The patch hangs its spares on existing nets, some of them repeater outputs
with little drive left (``load_slew24176``), and its small spare masters
drive wires of up to 67 um. Counter 9's three bits run through chains of up
to eleven spares over several groups. The ECO script checks hold before it
commits a spare but neither setup nor slew, so it took these choices.
Revision B1 is not signed off.

What failed first
-----------------

A first pass of the same run took each spare nearest to the register for
every gate of its patch, which spread counter 9's chains over twelve groups
up to 84 um away and missed setup at SS by 1,626 ps. Taking each spare
nearest to the gate that it feeds brought the worst estimate before routing
from -1,622 to -831 ps. Its sign-off run also found that the spare
convention names each tie cell and its tie net alike, ``spare_g0007_tie``.
Verilog keeps instance and net names in one name space, so sign-off's
netlist reader stopped on the B0 start and the B1 layout alike
(``Cannot add cell `\spare_g0000_tie' because a signal with the same name
was already created``), and every logic check and the power check failed.
The test spares' tie nets were renamed ``spare_<group>_tie_net`` for the
run recorded here, and the ECO script finds tie nets through their tie
cells, whatever their names.

The flow's equivalence step (``make equivalence-b1``) ended undecided on
the first pass's netlist, which differs from this one only in the tie
nets' names:

.. code-block:: text

   [eqcheck] Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
     name the reset, which may be core_rst_n=0 ...; ladder left out: no stage is read. stage read:
     stages/read.v:12964: instance u_slice0 (nat64_slice) in module nat64_engine: nat64_slice is defined nowhere

The synthesis stages that serve as hints instantiate the boxed slice, which
they do not define, so the checker dropped them and found no pairing of the
registers. Sign-off's own equivalence check passes.

Not checked
-----------

The decks (DRC and LVS), the bench, mutants, goals and record checks were
not run on B1. The shift mode's new paths were left to sign-off. The ECO has
not run on the real B0 layout with its spares.
