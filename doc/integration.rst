Integration notes
=================

``nat64_engine`` is placed on the chip as one hard block. It contains its
own logic and macros in a band at the west and four copies of the hardened
slice ``nat64_slice`` in a 2 x 2 cluster at the east. Its behaviour at the
ports is given in :doc:`interface`, and its structure in :doc:`plan`,
:doc:`engine` and :doc:`slice`. These notes tell you how to place and
connect it.

Hand-off views
--------------

``make views`` gathers the views of both revisions under
``build/handoff/<revision>/<level>/``, where the revision is ``a0`` or ``b0``
and the level is ``nat64_engine`` or ``nat64_slice``. The A0 views come from
each level's final routed database, and the B0 views from its ECO database.
``make signoff`` ends with it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.odb``, ``<level>.def``
     - routed database and DEF
   * - ``<level>.gds``
     - layout with the standard cells and, at the top, the slices merged in
       (the kit's memory macros have no layout and stay empty cells)
   * - ``<level>.v``
     - netlist
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics by corner, from the sign-off extraction
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints by mode (B0 adds ``.func.b0.sdc`` and ``.shift.b0.sdc``,
       which read the A0 files)
   * - ``<level>.lef``
     - the level's abstract
   * - ``nat64_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``, and
       ``nat64_engine_slow_shift.lib``, ``_typical_shift.lib``,
       ``_fast_shift.lib``
     - the engine's timing views by corner, functional and scan shift
   * - ``nat64_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the slice's timing views by corner, for the engine's own timing

To floorplan, route and time the chip around the engine, read the kit's
technology LEF and ``nat64_engine.lef``, and for each corner the kit's
libraries with ``nat64_engine_<corner>.lib`` in functional mode or
``nat64_engine_<corner>_shift.lib`` in scan shift, one corner a timing
session or ``read_liberty -corner`` for each. Take the views of the
revision that you build: they differ in the cells that the ECO added.

The abstract
~~~~~~~~~~~~

``nat64_engine.lef`` is written from the routed database (A0) or the ECO
database (B0); both revisions give the same file. It holds:

- the outline: ``SIZE 392.688 BY 245.43``, the die, with the origin at its
  south-west corner (``CLASS BLOCK``);
- every signal pin on its layer and at its place in the routed DEF (the
  pins by edge under *Outline and pins*), ``core_clk`` and ``fabric_clk``
  included;
- ``VDD`` and ``VSS`` as power and ground pins on their 70 M9 straps each
  (*Supplies*), where the chip's grid and bumps join them;
- obstructions over the whole die on M1 to M9 and on the threshold-voltage
  implant layers, so that the chip routes nothing through the engine and
  places nothing over it. The writer draws them 0.001 um past the outline
  on the west and east edges, which a neighbour placed flush against the
  engine meets.

The own check ``abstract-nat64_engine`` reads each revision's abstract back
into an empty database with the kit's technology LEF, places one copy and
compares the outline, every pin shape and the obstructions with the routed
DEF; ``abstract-nat64_slice`` does the same for the slice
(``runs/views_1``).

The timing views
~~~~~~~~~~~~~~~~

Each view is written from the routed database with the sign-off extraction
of its corner, in a timing session of that corner and mode alone, from the
mode's constraints without their driving cells and with their case analysis
(``scan_en`` and ``test_mode`` low in functional mode, high in scan shift).
The ports are measured from the clock's edge at the clock pin, so:

- an input's setup and hold constraints and an output's clock-to-output
  delays include the engine's clock tree, from ``core_clk`` or
  ``fabric_clk`` to its registers and into the slices;
- the setup and hold constraints hold the on-chip variation derate of the
  constraints (5% on cells, 10% on the memory macros), and the
  clock-to-output delays do not: your timing applies its own derate to
  them, as to any cell;
- no arc holds clock uncertainty or the port budgets of *Port budgets*:
  your constraints give them.

Each view also gives the input pins' capacitance, the output pins' drive
(transition tables and a limit of 92.16 fF, 368.64 fF on
``ahb_hreadyout``), each clock's minimum period and pulse width from the
paths inside the engine, the clock-tree path from each clock pin to the
registers (below), and as area the cells' area, 64,830.8 um2 in A0 and
B0, where the abstract gives the die. Some pins have no arc:
the 99 inputs that the logic does not read, which have no load either
(``in_tdata[511:421]``, ``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]``), the 90 outputs that it drives with a constant
(``out_tdata[511:428]`` and ``out_tdata[423:418]``), and ``scan_en`` and
``test_mode``, which each mode holds.

What the views leave out:

- the paths inside the engine, register to register, which its own sign-off
  judges; they show only as each clock's minimum period (``core_clk``
  1085.7 ps at SS, against the 1111 ps clock);
- the modes other than these two, such as scan capture;
- in functional mode, the reset pins' bound: the constraints bound
  ``core_rst_n`` and ``fabric_rst_n`` to one core period from the clock's
  edge without clock latency and drop their hold check, which a setup arc
  can't express. The views give them ordinary setup arcs against each clock
  instead. Time the resets on the chip as *Resets* says;
- the engine's exceptions between the two clocks, which lie inside it
  (the writer drops exceptions with ``-to``).

In scan shift, where ``test_mode`` bypasses the reset synchronizers, the
views give ``core_rst_n`` to ``in_tready`` and ``out_tvalid`` and
``fabric_rst_n`` to ``ahb_hreadyout`` as combinational arcs.

The own check ``timing-views-nat64_engine`` compares every view, by corner
and mode, with static timing of the routed netlist and the same extraction:
for each port group of *Port budgets*, the worst setup and hold constraints
and the latest and earliest clock-to-output. Every figure of both
revisions agrees within 0.84 ps (``runs/release_6``).

Release 1.2 keeps the abstract of release 1.1 byte for byte: the engine's
pins are frozen where release 1.1 placed them, and the build compares the
A0 abstract with release 1.1's. Its timing views come from the new layouts,
so every arc moved. The figures that a chip's timing meets first, in
functional mode, are:

.. list-table::
   :header-rows: 1

   * - Port group and figure
     - Release 1.1, SS and FF
     - Release 1.2, SS and FF
   * - stream inputs, setup
     - 25.2 and -29.9 ps
     - 48.8 and -35.0 ps
   * - stream inputs, hold
     - 399.9 and 276.1 ps
     - 331.8 and 241.2 ps
   * - stream outputs, clock to output, latest
     - 887.8 and 536.5 ps
     - 896.2 and 532.9 ps
   * - stream outputs, clock to output, earliest
     - 553.8 and 339.4 ps
     - 557.4 and 341.8 ps
   * - AHB-Lite inputs, hold
     - 4.1 and 12.5 ps
     - -31.5 and -5.7 ps
   * - AHB-Lite outputs, clock to output, latest
     - 453.5 and 225.1 ps
     - 373.8 and 193.2 ps

The stream outputs now leave 8 ps later at SS, and the stream inputs need
24 ps more setup. The insertion delay below came 2.5 to 5.9 ps earlier at
the latest register than in release 1.1, and 4.1 to 6.6 ps at the
earliest.

Outline and pins
----------------

The outline is fixed by the slices, three 12 um channels and an aspect ratio
of 1.6:1. It is frozen for both revisions.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (width x height)
     - Core (width x height)
   * - ``nat64_engine``
     - 392.688 x 245.430 um, 96,377 um2
     - 392.688 x 244.890 um, 96,165 um2
   * - ``nat64_slice``
     - 143.586 x 110.430 um, 15,856 um2
     - 143.586 x 109.890 um, 15,779 um2

The engine has 1,175 signal pins and one supply pin for each net. Pins on
the north and south edges are on M3 and M5, those on the west and east edges
on M4 and M6. Positions below are measured along the edge from the die's
south-west corner, in the routed A0 layout, and are the same in B0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Ports
     - Position (um)
   * - south
     - 1,028
     - ``in_tdata[511:0]``, ``in_tvalid``, ``in_tready``,
       ``out_tdata[511:0]``, ``out_tvalid``, ``out_tready``
     - x 1.0 to 92.5
   * - south
     - 8
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - x 247.8 to 248.1
   * - west
     - 114
     - 93 AHB-Lite pins (``ahb_*``), ``fabric_clk``, ``fabric_rst_n``,
       ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[23:16]``, ``scan_out[23:16]``
     - y 189.9 to 242.5
   * - west
     - 8
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - y 2.0 to 18.8
   * - north
     - 8
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - x 94.5 to 94.8
   * - north
     - 8
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - x 249.0 to 249.3
   * - east
     - 1
     - ``core_clk``
     - y 239.484, on M4
   * - top surface
     - 2
     - ``VDD``, ``VSS``
     - M9 straps (see Supplies)

The streams face the parser and the packet editor at the south-west. Each
slice's chain ends stand on the edge nearest the slice's own scan pins.
Signals inside the engine are routed on M1 to M7, and M8 and M9 carry the
supply mesh.

Clocks
------

``core_clk`` enters at the north-east corner, at the east edge in the middle
of the 12 um north channel. Connect it to the chip's clock spine there. Its
trunk runs west along the north channel, down the vertical channel to the
cross between the slices, and along the horizontal channel to the band, with
its own buffers and double width and spacing on M6 and M7. The plan aims at
450 ps of insertion delay and 60 ps of skew across the engine and its
slices. The limits are 595 ps and 100 ps at SS.

The chip's spine must balance to the insertion delay below: the rising
edge's arrival at the engine's registers, the slices' included, from the
``core_clk`` pin, on the routed layout with the sign-off extraction
(``runs/release_6``, A0; B0 gives the same figures). The clock tree check gives the
registers' earliest and latest arrival; the timing views give the same tree
as their clock-tree path arcs (``min_clock_tree_path`` and
``max_clock_tree_path``, rising), and every arc of a view counts from the
pin, so the views include this delay and your timing must not add it again.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers, earliest to latest (clock tree check)
     - Skew
     - View's clock-tree path, min and max
   * - SS
     - 442.9 to 493.6 ps
     - 50.7 ps
     - 424.7 and 496.5 ps
   * - TT
     - 332.8 to 384.5 ps
     - 51.7 ps
     - 321.6 and 387.7 ps
   * - FF
     - 273.3 to 326.1 ps
     - 52.8 ps
     - 264.8 and 328.5 ps

The two measures agree within 3 ps at the latest register. At the early end the views'
minimum path lies 18 ps (SS) below the check's earliest register; the views
do not say which clock pin gives it. ``fabric_clk``
reaches the slave's registers in 45.5 to 50.4 ps at SS, 35.2 to 39.2 ps at TT
and 29.5 to 32.8 ps at FF (the views' clock-tree paths).

``fabric_clk`` enters on the west edge beside the AHB-Lite pins and reaches
only the slave. It is asynchronous to ``core_clk``.

Supplies
--------

The engine's grid uses M1 and M2 rails and M5 straps, with an M8 and M9 mesh
on top. M7 carries only vias from the mesh down to the slices' M6 supply
pins. The supply pins are the M9 straps, which run north to south over the
whole core height.

.. list-table::
   :header-rows: 1

   * - Net
     - Pin layer
     - Straps
     - Width
     - First strap (x)
     - Pitch
   * - ``VDD``
     - M9
     - 70, y 0.261 to 245.169 um
     - 1.75 um
     - 5.000 um
     - 5.556 um
   * - ``VSS``
     - M9
     - 70, y 0.261 to 245.169 um
     - 1.75 um
     - 7.778 um
     - 5.556 um

The M8 straps have the same width, pitch and offset and run east to west.
The mesh expects the chip's bumps on a 50 um pitch for each net, with the
``VDD`` bumps at (5 + 50 i, 5 + 50 j) um and the ``VSS`` bumps 25 um further
in both directions, which gives 40 bumps of each net over the engine. Nine
straps of a net to a bump pitch put every bump on a crossing of its own
net's straps. A bump pad of about 16 um joins every crossing under it, so
each such crossing is a feed point. ``signoff/nat64_engine.bumps.toml``
lists them (322 for ``VDD`` and 360 for ``VSS``), as written by
``flow/nat64_engine/grid.tcl``. If the chip feeds the engine anywhere else,
its drop analysis no longer holds.

The specification's 3% static drop at the bump is shared as 2.0% at the top
and 0.9% in each slice, which at the TT supply of 0.7 V is 14 mV and
6.3 mV.

Port budgets
------------

Budgets count from the mean clock arrival at the engine's registers. Every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with
8 fF. The chip must meet the part of each cycle outside the engine.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Outside the engine, max
     - Min
   * - ``in_tvalid``, ``in_tdata``, ``out_tready`` (inputs)
     - ``core_clk``, 1111 ps
     - func
     - 450 ps
     - 0 ps
   * - ``out_tvalid``, ``out_tdata``, ``in_tready`` (outputs)
     - ``core_clk``, 1111 ps
     - func
     - 500 ps
     - 0 ps
   * - AHB-Lite inputs and outputs
     - ``fabric_clk``, 2500 ps
     - func
     - 1250 ps
     - 0 ps
   * - ``scan_in``, ``scan_out`` (23 on ``fabric_clk``, the rest on
       ``core_clk``)
     - as given
     - func
     - 100 ps, nominal
     - 0 ps
   * - every port
     - both clocks, 10 ns
     - shift
     - 3000 ps
     - 0 ps

Each ready takes the other direction's figure of its stream. The reset pins
have no budget of their own in functional mode. Each is bounded to one core
period up to its synchronizers' first stages, with no hold check. In the
shift mode ``core_rst_n`` is timed on both clocks, because the test-mode
bypass takes it to fabric flops as well.

Resets
------

Both resets are active low and asynchronous at the pin. Each is synchronized
by two stages of its own clock for assertion and release, and
``core_rst_n`` also by two stages of ``fabric_clk``, so you can drive them
from any clock and in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Synchronized on
   * - ``core_rst_n``
     - 12 ns
     - ``core_clk`` (core logic), ``fabric_clk`` (the slave's view of the
       core)
   * - ``fabric_rst_n``
     - 12 ns
     - ``fabric_clk``

``in_tready`` and ``out_tvalid`` are low while the synchronized core reset
is asserted. The slices' reset pins are driven by one more register behind
the core synchronizer, so no raw reset pin reaches a slice.

Scan chains and test mode
-------------------------

Every chain holds the flops of one clock and at most 1,500 flops, and shifts
at up to 100 MHz. The lengths below are those of the routed layout in
``runs/own_checks_1``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Through
     - Flops each
   * - 0 to 15
     - ``core_clk``
     - ``u_slice<k>`` takes chains 4k to 4k+3
     - 1,321 or 1,322
   * - 16 to 22
     - ``core_clk``
     - the top's core-clock flops
     - 1,491 or 1,492
   * - 23
     - ``fabric_clk``
     - the top's fabric-clock flops
     - 90

For a scan test, hold ``scan_en`` and ``test_mode`` high while the chains
shift. ``scan_en`` is also the test enable of every clock gate.
``test_mode`` bypasses all three reset synchronizers, so the reset pins
drive the resets directly. The scan flops have only an inverted output
(``QN``), so each stage inverts the bit it passes on, and your patterns must
allow for it. In functional use tie ``scan_en`` and ``test_mode`` low.

A0 and B0
---------

B0 is an ECO on the routed A0 databases of both levels. It adds hold delay
cells and resizes cells, and leaves the rest as it is, so you place and
connect both revisions the same way.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - RTL, netlist logic
     - frozen at commit ``c643fed``, with the allocator's drain fix of ``782e6e6``
     - same
   * - Outline, pins and pin order, clock tree, macro and slice placement
     - as above
     - same
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Data max transition
     - 120 ps
     - 90 ps
   * - Setup uncertainty, clock max transition, derates
     - 30 ps, 90 ps, 5% (10% on macros)
     - same
   * - Constraints
     - ``constraints/<level>.<mode>.sdc``
     - ``constraints/<level>.<mode>.b0.sdc``
   * - Database
     - ``build/<level>/final``
     - ``build/<level>/eco``
   * - Cells added, at most
     - none
     - 605 in a slice, 1,042 at the top (2% of the A0 cells with their
       spares, ``runs/spares_1``)
   * - Cells moved, at most
     - none
     - 908 in a slice, 1,563 at the top (3%)

Timed under the B0 constraints, the A0 layouts miss hold at FF on 5
endpoints in the slice and 42 at the top, nearly all scan links
(``runs/b0_measure_1``). The ECO mends every hold endpoint to 5 ps past the
B0 constraints where a fill gap lies within 10 um or a Vt swap reaches
that. It adds 42 delay cells and resizes 22 cells in the slice, and adds 5
and resizes one at the top, and moves no cell (``runs/eco_2``).

Revision B1
-----------

B1 is a metal-only ECO of the top's routed B0 database. It changes one
rule of the event counters: a clearing write that meets an event in the
same cycle leaves the counter at that cycle's step instead of 0
(*Registers* in :doc:`interface`). Software that reads and clears
``BINDINGS_MADE`` and ``BINDINGS_EXPIRED`` then loses no event. Nothing else
changes for the chip.

.. list-table::
   :header-rows: 1

   * - Item
     - B1 against B0
   * - Cells, their masters and places, fill, the slices and macros
     - the same: the new logic is built from spare cells that B0 already
       carries
   * - Base layers (wells, diffusion, poly, contacts)
     - the same
   * - Metal and via layers
     - changed only on the nets that the fix connects, on the tie nets of
       the spares that it takes, and on the nets whose M1 or M2 wiring
       crosses those spares, which are routed again to free their pins
   * - Outline, pins and pin order, abstract
     - the same (the build compares the B1 abstract with the B0 one)
   * - Clock tree and its wiring
     - the same
   * - Constraints
     - B0's, ``constraints/nat64_engine.<mode>.b0.sdc``
   * - Timing views
     - written from the B1 database as B0's are
       (``build/nat64_engine/views_b1``)
   * - Slices
     - B0
   * - Database
     - ``build/nat64_engine/b1``

Sign-off state, A0
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Sign-off configuration
     - State
   * - ``nat64_slice``
     - A0
     - ``signoff/nat64_slice.toml``
     - see README
   * - ``nat64_engine``
     - A0
     - ``signoff/nat64_engine.toml``
     - see README

Sign-off state, B0
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Sign-off configuration
     - State
   * - ``nat64_slice``
     - B0
     - ``signoff/nat64_slice_b0.toml``
     - see README
   * - ``nat64_engine``
     - B0
     - ``signoff/nat64_engine_b0.toml``
     - see README

The README gives the measured state of each revision with the commit it was
measured at.

Sign-off state, B1
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Sign-off configuration
     - State
   * - ``nat64_engine``
     - B1
     - ``signoff/nat64_engine_b1.toml``
     - see README
