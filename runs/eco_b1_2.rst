Top B1 ECO on the real spare cells, second run
==============================================

Revision B1 fixes the event counters (``eco/b1/rtl.patch``) as a metal-only
ECO of the top's routed B0 database. This run takes the spares that the B0
layout carries: 43 groups of 15 spares and a tie cell, 645 spares in all,
laid out as ``doc/plan.rst`` (*Spare cells*) describes. You run it with
``make layout-b1`` and judge it with
``signoff run signoff/nat64_engine_b1.toml --only logic,timing,layout``.

The flow of ``runs/eco_b1_1`` ran first, unchanged, on these spares. It
found the same 12 changed registers and mapped them onto 45 spares, and the
changed paths missed setup by up to 331 ps. The patch and the spare choice
were then reworked as below.

Patch
-----

For a changed register whose new next state only adds ones to the old one,
``flow/scripts/eco_patch.py`` now writes the new data as the old next state
joined with a set term. The set term is a product of existing nets that
cover every new one, chosen most exclusive first, with a residual of at most
two spares for what the product leaves. Redundant operands are dropped,
those of most loads first. The product is built from the earliest operand to
the latest, which meets the old next state in the last spare. The script
also searches one- and two-spare circuits over the same nets, and takes the
cheapest of all by the gates of arrival of its output, the spares of its
masters that earlier registers took, its size and the loads of the nets it
taps. Among nets of equal value it taps the one of strongest driver.

Counters 0 to 8 take two spares each. Counter 9 takes 3, 5 and 4 spares for
bits 0 to 2 (29 in ``runs/eco_b1_1``). Its residuals use the sum and carry
of the full adder that the B0 counter already holds for the expiries
(``u_engine_registers._2264_``), so no popcount is built from spares.

.. code-block:: text

   patch: 10528 registers compared, 9272 of them on every pattern of their inputs and the rest on 1048576 random patterns; 12 with a new next state, 0 base registers unmatched
   patch: u_engine_registers.g_counter[9].count[2]$_DFF_P_: many inputs, revised cone of 9 cells on 13 existing nets, remapped to 4 spare gates as the old next state joined with its set term
   patch: 12 registers, 30 spare gates, written to build/nat64_engine/b1/work/patch.tsv.part

Spares and taps
---------------

``flow/scripts/eco_b1.tcl`` gives each new net a wire of 0.2 fF/um over its
pins' spread before it times a register, lets the registers with the
longest patches take the nearest spares first, and drives an existing net
through one spare ``BUFx8`` where the patch taps it for three or more
gates, or where a driver of x1 or less stands more than 30 um from the
changed registers. Five nets get such a buffer, among them the reset copy
``net19960`` (13 gates) and the expiry carry ``_0482_`` (3 gates).

``runs/eco_b1_2_spares.csv`` lists the 35 spares taken (30 gates and 5
buffers), with master, place in um, the net each drives, its register and
its distance from its load. They come from 15 groups, 32 um from their load
on average and 96 um at most. Each group holds one ``AO22x2``, and the
patch takes 13, so the last ones stand far from the counters.

Routing
-------

The router routes 97 nets with the other 53,861 nets held as special
wiring: the 35 nets that the spares drive, the 14 tie nets of the groups
used, and 48 existing nets that gain a spare input or lose a register's data
pin. ``signoff/nat64_engine_b1.toml`` sets ``nets_rerouted`` to 97.

The end-of-line faults on M2 of the first runs sat on three ``AO22x2``
spares (``spare_g0001_ao22``, ``spare_g0010_ao22`` and
``spare_g0030_ao22``) in every run that took them, where three or more new
nets meet on the pins. The router reported "more nets than tracks" there,
and neither a second routing pass, ``finish_route`` nor vias kept inside the
M1 pins cleared them. The ECO now leaves those three spares out. The route
session runs a second pass where markers remain and names the spares under
them. One marker remains, on ``spare_g0005_aoi21`` and ``spare_g0005_nand2``.

Results
-------

Slack of the changed data pins in ps, in the functional mode with B0's
constraints, on the router's own extraction
(``build/nat64_engine/b1_report/changed_paths.tsv``). B0 had 350 to 420 ps
of setup on these pins.

.. list-table::
   :header-rows: 1

   * - Register
     - Setup SS, flow of eco_b1_1
     - Setup SS, this run
     - Hold FF, this run
   * - ``g_counter[0].count[0]``
     - 76.8
     - 196.9
     - 64.8
   * - ``g_counter[1].count[0]``
     - 195.5
     - 58.6
     - 78.8
   * - ``g_counter[2].count[0]``
     - 16.7
     - 106.4
     - 76.7
   * - ``g_counter[3].count[0]``
     - -18.0
     - -39.5
     - 142.2
   * - ``g_counter[4].count[0]``
     - -16.7
     - 105.7
     - 101.1
   * - ``g_counter[5].count[0]``
     - -28.1
     - 122.5
     - 87.7
   * - ``g_counter[6].count[0]``
     - -53.5
     - 54.0
     - 81.1
   * - ``g_counter[7].count[0]``
     - -36.4
     - 12.2
     - 110.2
   * - ``g_counter[8].count[0]``
     - 12.4
     - 158.1
     - 97.0
   * - ``g_counter[9].count[0]``
     - -200.6
     - 189.6
     - 113.7
   * - ``g_counter[9].count[1]``
     - -202.7
     - 266.4
     - 83.7
   * - ``g_counter[9].count[2]``
     - -331.0
     - 189.8
     - 84.9

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow of eco_b1_1
     - This run
   * - Spares taken
     - 45
     - 35
   * - Nets routed again
     - 111
     - 97
   * - Router markers
     - 9
     - 1
   * - WNS at SS, functional mode (ps)
     - -355.0
     - -108.8
   * - Worst hold (ps)
     - 5.4
     - 5.4
   * - Slew and load misses at SS
     - 242
     - 229

The worst path is no longer a changed one. It is B0's carry chain of
counter 9 (``binding_expired[1]`` to ``g_counter[9].count[31]``), which
slows because the patch taps the adder's ``INVx1`` (``_2266_``). The slew
misses are on nets that the patch taps with a long wire from a weak driver,
chiefly event registers and hold buffers (``hold29483``, ``hold28278``) and
counter outputs, and on the far ``AO22x2`` spares. The taps are timed only
with the spares' pin loads before routing, so the ECO does not see these
misses before it commits a spare.

Sign-off
--------

``signoff run signoff/nat64_engine_b1.toml --only logic,timing,layout --out
build/signoff_b1 -j 4`` on this layout gives the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on B1
   * - size, structure, crossings, frozen, placement, grid, parasitics,
       corners, power, macros
     - pass
   * - equiv, rtl
     - fail: ``g_counter[9].count[1]`` and ``g_counter[9].count[2]`` differ
   * - setup, func, SS
     - -90.5 ps, 10 of 23,005 endpoints, 330 ps in all, worst
       ``binding_expired[1]`` to ``g_counter[9].count[31]``
   * - hold, and setup at TT, FF and in the shift mode
     - met
   * - slew
     - 211 pins over 90 ps at SS, 92 at TT, 53 at FF, worst
       ``spare_g0016_aoi21/B`` with 424.5 ps
   * - routing
     - one short on M2 between ``eco_b1_27`` and ``net15121`` at
       (68.08, 26.85) um, where the router left its marker on the spares of
       group g0005

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 398 s
           fail registers: 2 of 10528 registers' next states differ from the synthesised netlist: u_engine_registers.g_counter[9].count[1], u_engine_registers.g_counter[9].count[2]

A first sign-off of the run before the last patch fix failed equiv on
``g_counter[1].count[0]`` as well. That patch had been fit on the 2,048
random patterns of the first comparison, which passed a single ``AND2`` of
the wrong counter's clear. Every patch is now fit on all patterns of its
inputs, or on 1,048,576 random ones where it has more than 24, and counter 1
is proved. Counter 9's bits still are not. Their next state reads more than
24 inputs, and the clear of counter 9 is rare on random patterns: of
1,048,576 patterns, 4 set bit 2 and a single one tells its set term from the
right one. The set term of bit 2 holds no term of ``binding_expired[3]``.
Counter 9 needs its patch fit on every pattern of the few nets that its
revised cone meets, not of the registers behind them.

``make equivalence-b1`` now reads the synthesis stages, which get the box
stubs of the slice. On the run before the last fix it ended NOT-EQUIVALENT
at ``ahb_hrdata[2]`` with no trace and 5,462 reference registers unknown. A
trial with the resets named stopped at the job check (``this mode needs
reset_cycles``) and was not run again.

What failed first
-----------------

Ranking the set term's operands by cells behind them took the reset's
repeater chain for the latest signal, and the greedy choice took the decode
that every counter shares (``u_engine_registers._0397_``), which then drove
100 fF with 557 ps of slew: the changed paths fell to -712 ps. Counting
only gates of two or more inputs and dropping operands of most loads first
mended the choice. A first tap rule counted tied pins as gates and put 16
buffers on old next-state nets. Neither ``finish_route`` nor a second
router pass cleared a marker.

Not checked
-----------

Revision B1 is not signed off. Counter 9's bits 1 and 2 are not equal to
the B1 RTL, counter 3 misses setup by 39.5 ps on the router's extraction,
B0's counter 9 carry path misses by 90.5 ps at sign-off, 211 pins miss slew
at SS, and the one router marker left is a short on M2. The decks, the bench, mutants, goals
and record checks were not run on B1. The ECO does not yet undo a spare
whose check fails, and it does not time the wire that a tap adds to an
existing net.
