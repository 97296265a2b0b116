Spare cells in both levels
==========================

Both levels were built anew with spare cell groups (``doc/plan.rst``,
*Spare cells*): synthesis, A0 through the final stage and GDS, the slice's
views, and B0 by the ECO on the sign-off extraction of each A0 database.
The layouts come from the flow of ``7d434e4`` in a build folder of its own,
at four threads. Sign-off ran on each of the four configurations with
``--only timing,layout,logic``, so the function checks, the decks and the
project checks (goals, levels, record) did not run, nor did the release
runs. The before figures are those of release 1.2 (``runs/release_6``),
whose RTL and constraints are the same. Cells are placed cells without
taps and fill, spares included, and area is standard-cell area.

Pattern
-------

Each run of the place stage took about 20 s, so the pattern was chosen
there. A first pattern gave a group to each square tile of the core whose
rows were at least 30% free. Its count jumped with the tile's alignment to
the slice's 10 um pin channels: 42 groups at a 14 um pitch, 27 at 18 and 19
um, and 19 at 20 um, where two of the three pin channels got none. The
pattern taken starts a group at each sample of the free rows that lies at
least a pitch from every group before it, measured along x plus y, which
no alignment upsets.

.. list-table:: Place stage, groups of 16 cells (1.910 um2)
   :header-rows: 1

   * - Level
     - Pitch (um)
     - Groups
     - Spare area (um2)
     - Share of release 1.2 cell area
   * - ``nat64_slice``
     - 22, 28, 30 (taken)
     - 42, 28, 26
     - 80.2, 53.5, 49.7
     - 1.73%, 1.16%, 1.07%
   * - ``nat64_engine``
     - 40, 46 (taken)
     - 52, 43
     - 99.3, 82.1
     - 1.26%, 1.05%

At placement the slice read -96.5 ps of WNS and -3,105.5 ps of TNS,
against -98.5 ps and -3,104.4 ps in release 1.2. The top read -255.0 ps
against -59.3 ps: its new netlist (below) drives the 64 write data pins of
the allocator's bitmap macro through a chain of eight slew buffers, one
more than in release 1.2, behind a longer decode. Repair behind the clock
tree mends both levels to zero WNS, as before.

Failures
--------

The first B0 build stopped at the slice's A0 extraction::

   fail FF: 26 of 30832 loaded nets have no or partial parasitics (unrouted or open?): spare_g0000_tie, spare_g0001_tie, ...

Every tie net was routed, but it bore the name of its tie cell, and the
extraction's name map then gave the net's nodes to the cell. The net is now
``spare_<group>_tie_net`` (``ec8f325``), a departure from naming the net
like its cell.

The second stopped in the slice's ECO after its last round, with
``expected boolean value but got ""``: the spare report, sourced at the
stage's scope, had set ``changed`` to its list of changed spares, which the
ECO reads as its own flag. The report now runs in a proc (``7d434e4``).

Results
-------

.. list-table:: Before (release 1.2) and after, on sign-off's extraction
   :header-rows: 1

   * - Figure
     - Slice A0
     - Slice B0
     - Top A0
     - Top B0
   * - placed cells
     - 29,998 / 30,291
     - 29,998 / 30,291
     - 51,287 / 52,125
     - 51,288 / 52,127
   * - standard-cell area (um2)
     - 4,624.1 / 4,697.1
     - 4,624.1 / 4,697.1
     - 7,853.7 / 7,977.6
     - 7,853.8 / 7,977.7
   * - standard-cell power, workload at TT (mW)
     - 5.74 / 5.61
     - 5.74 / 5.61
     - 17.97 / 17.96
     - 17.97 / 17.96
   * - setup WNS at SS (ps)
     - +14.9 / +19.8
     - +14.9 / +19.8
     - +25.4 / +8.3
     - +25.4 / +8.3
   * - hold (ps)
     - +7.9 / +9.5
     - +5.4 / +4.5
     - +9.1 / +8.1
     - +6.1 / +5.0
   * - worst slew (ps)
     - 85.0 / 84.4
     - 85.0 / 84.4
     - 85.8 / 85.0
     - 85.8 / 85.0
   * - clock insertion at SS, level alone (ps)
     - 235.5 / 250.8
     - 235.5 / 250.8
     - 468.5 / 481.6
     - 468.5 / 481.6
   * - clock skew, level alone (ps)
     - 21.8 / 25.3
     - 21.8 / 25.3
     - 23.6 / 34.0
     - 23.6 / 34.0
   * - ECO cells added and moved
     -
     - 0 and 0 / 0 and 0
     -
     - 1 and 0 / 2 and 0

Setup is at SS and hold the worst of SS and FF, B0 under the B0
constraints. Slew is the worst pin of any net at any corner and mode (a
data pin at SS in the shift mode in every column), against 120 ps in A0
and 90 ps in B0. The sign-off verdicts were PARTIAL for both A0
configurations (19 passed) and for the top's B0 (20 passed, the frozen
check among them), and FAIL for the slice's B0 on the frozen check alone,
which a later run of ``placement,frozen,goals`` finds OPEN on the rows
listed below. Every target of the specification that these checks and the
own checks measure stays met at both levels, in both modes and at every
corner.

.. list-table:: Own checks (``make own-checks``), both levels together
   :header-rows: 1

   * - Figure
     - Release 1.2 A0
     - A0
     - B0
   * - insertion delay at SS (limit 595 ps)
     - 493.6 ps
     - 507.5 ps
     - 507.5 ps
   * - skew across the hierarchy (limit 100 ps)
     - 52.8 ps
     - 52.8 ps
     - 52.8 ps
   * - clock slew (limit 90 ps)
     - 85.1 ps
     - 81.7 ps
     - 81.7 ps
   * - flat setup and hold
     - +25.3 and +8.8 ps
     - +6.0 and +7.8 ps
     - +6.0 and +4.5 ps
   * - SLVT share, whole hierarchy, spares apart
     - 4.89%
     - 3.62%
     - 3.62%
   * - hold buffers, slice and top, spares apart
     - 1.30% and 3.78%
     - 1.05% and 3.99%
     - 1.05% and 4.00%

The A0 own checks pass but the top's starting utilization, 20.62%, which
is listed (its netlist is smaller than release 1.2's). All 15 B0 own
checks pass. The engine's A0 abstract equals release 1.1's by its
SHA-256, the B0 abstract equals the A0 one, and the slice's abstract
equals release 1.2's byte for byte. The timing views lie within 0.93 ps of
static timing. ``make own-check-cases`` sees every check fail on its
bad input, the new case of a spare moved by the ECO among them.

Spare cells by master
---------------------

Every stage's log counts the spares by master, and every stage after
placement compared them with the place stage's record and found all
unchanged: the clock tree, global route, detailed route, routed repair and
final stages of both levels, and both ECOs.

.. list-table::
   :header-rows: 1

   * - Master
     - Slice (each of four)
     - Top
   * - each of ``INVx6``, ``BUFx8``, ``NAND2x2``, ``NOR2x2``, ``AND2x4``,
       ``OR2x4``, ``XOR2x2``, ``XNOR2x2``, ``AO22x2``, ``AOI21x1`` and
       ``OAI21x1`` (LVT)
     - 26
     - 43
   * - each of ``HB1xp67`` to ``HB4xp67`` (RVT)
     - 26
     - 43
   * - ``TIELOx1`` (RVT)
     - 26
     - 43
   * - all
     - 416 (49.66 um2)
     - 688 (82.13 um2)

In the A0 layouts every register lies within 29 um of a group in a slice
(median 10.7 um) and within 32 um at the top (median 16.5 um), along x
plus y. The 1,151 registers of ``u_engine_registers`` lie within 24 um of
a group, and 7 groups stand within 60 um of the unit's middle.

Changes besides the spares
--------------------------

The slice's layout changed throughout, since the legalizer moved cells off
the spares. Its cells without spares fell by 123 and its area without
spares rose by 23.3 um2, and its standard-cell power fell by 0.13 mW with
the new placement; the spares leak 0.33 uW. The top's synthesis reads the
routed slice's slow view, so the top's netlist changed with the slice:
30,268 cells against 31,168 in release 1.2. Without its spares the top places 150 more
cells and 41.8 um2 more area than in release 1.2, and its setup slack fell
from +25.4 to +8.3 ps, still met, on paths that the new netlist and
placement give it.

The slice's ECO changed nothing. One endpoint,
``u_table.g_entry[6].u_entry.key[102]/SI``, stayed at +4.5 ps at FF under
the ECO's 5 ps margin, with no fill gap within 10 um (the nearest spare
stands 10.3 um away) and no Vt swap that reaches the margin. B0 is met
there with 10 ps of hold uncertainty, but the B0 database equals the A0
database byte for byte, so sign-off's frozen check stops::

   ERROR frozen       0 of 1 items passed, 7 s
           error run: frozen.start is the final layout itself

as the top's did in ``runs/release_1``. The check and the two ECO goals
that take their figures from it stand in ``signoff/pending`` with a
reason that starts with ``tool:``, and ``eco-changes-nat64_slice`` stands
in for them.

Not run
-------

The function checks (bench, gate-level simulation, coverage, mutants), the
decks (DRC, LVS), the project checks and the release runs, and
``make views``. No fix was built from the spares, so the reach given in
the plan rests on Liberty figures and the placed positions alone.
