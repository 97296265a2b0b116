The engine's abstract and timing views
======================================

Release 1.0 handed over the engine's databases, DEF, GDS, netlist,
parasitics and constraints, but no abstract and no timing view of the engine
itself, so the chip could not floorplan, route or time around it without
deriving them. This record covers the views that release 1.1 adds and the
two checks that judge them. The figures are those of ``runs/release_4``
(``make -k -j 4 signoff`` of ``0f74287``); the same views, byte for byte,
came from the release 1.0 databases of ``runs/release_3`` while the checks
were written.

What is written
---------------

For each revision, ``flow/layout.mk`` runs ``flow/scripts/block_views.tcl``
six times on the engine's final (A0) or ECO (B0) database, once for each
corner (SS, TT, FF) and mode (functional, scan shift), each in a timing
session of its own:

- the constraints are the mode's file (for B0 the A0 file and the B0 margins)
  without its ``set_driving_cell`` lines, and their case analysis stands:
  ``scan_en`` and ``test_mode`` are held low in functional mode and high in
  scan shift. The layout stages free ``scan_en`` so that its tree and the
  shift paths are repaired; the views do not;
- the wires are sign-off's extraction of the corner
  (``build/signoff/nat64_engine[_b0]/parasitics/<corner>.spef``), the same
  that the hand-off SPEF is;
- the slices are timed by their own views of the same revision and corner;
- the timer takes the inputs of a gate one by one, as the sign-off timer
  does (``runs/flat_timing_1``).

The functional SS session also writes ``nat64_engine.lef``. The six
sessions of a revision took 58 s together. The B0 abstract equals the A0 one
byte for byte, which the build checks. The slice's views are written as in
release 1.0, so the top's layout and sign-off read the same inputs as
before.

The abstract
------------

``abstract-<level>`` (``checks/abstract_pins.py`` and ``.tcl``) reads the
kit's technology LEF and the abstract into an empty database, places one
copy at the origin through a one-component DEF, and compares it with the
routed DEF of the same revision.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (database units)
     - Pins
     - Pin shapes by layer
     - Obstructed layers
   * - ``nat64_engine``, A0 and B0
     - 392,688 x 245,430, the die
     - 1,177, all as routed
     - M3 624, M4 70, M5 428, M6 53, M9 140 (the 70 straps of each supply)
     - M1 to M9, each over the whole die
   * - ``nat64_slice``, A0 and B0
     - 143,586 x 110,430, the die
     - 434, all as routed
     - M4 432, M6 1,189
     - M1 to M6, each over the whole die

The obstructions reach 1 database unit (0.001 um) past the outline at the
west and east edges; the check reports it and does not fail on it.

The timing views
----------------

``timing-views-nat64_engine`` (``checks/timing_views.py`` and ``.tcl``)
times the routed netlist that sign-off read, with the slices' views and
sign-off's extraction, at each corner and mode, from the same constraints
without driving cells. For each port group of the budget table in
``doc/integration.rst`` it removes the group's budgets, gives its ports a
delay of 0 against their clock and constrains no other port, and takes:

- inputs: the worst setup constraint, data arrival less the capturing clock
  pin's latency plus the setup time, and the worst hold constraint, latency
  plus hold time less the data arrival;
- outputs: the latest late and the earliest early arrival at the port from
  the clock's edge (clock to output), with the constraints' 8 fF load.

From the view it reads the same figures from the tables of every pin in the
group, at the slews that the timing gave (0 ps at every port without a
driving cell) and the same load. A figure passes within 2 ps, or 2% of the
timing's figure where that is larger.

.. list-table::
   :header-rows: 1

   * - Revision
     - Figures compared
     - Largest gap
     - Verdict
   * - A0
     - 132 (2 modes, 3 corners, 11 groups, 2 figures each, the functional
       resets shown and not judged)
     - 0.84 ps
     - PASS
   * - B0
     - 132
     - 0.83 ps
     - PASS

Every figure of both revisions is in :download:`views_1_figures.csv`,
written by ``checks/timing_views_table.py`` from the two reports. At SS in
functional mode, A0:

.. code-block:: text

   mode   corner group                    clock      figure                     view ps  timing ps  gap ps
   func   SS     stream inputs            core_clk   setup                        25.21      25.20   +0.01
   func   SS     stream inputs            core_clk   hold                        399.90     399.90   -0.00
   func   SS     stream outputs           core_clk   clock to output, worst      887.80     888.33   -0.53
   func   SS     stream outputs           core_clk   clock to output, best       553.78     554.29   -0.50
   func   SS     AHB-Lite inputs          fabric_clk setup                       270.98     270.98   -0.00
   func   SS     AHB-Lite inputs          fabric_clk hold                          4.05       4.05   +0.00
   func   SS     AHB-Lite outputs         fabric_clk clock to output, worst      453.53     453.47   +0.06
   func   SS     AHB-Lite outputs         fabric_clk clock to output, best       203.20     203.46   -0.26
   func   SS     core scan inputs         core_clk   setup                       -92.89     -92.89   +0.00
   func   SS     core scan inputs         core_clk   hold                        370.62     370.62   +0.00
   func   SS     core scan outputs        core_clk   clock to output, worst     1005.86    1005.15   +0.70
   func   SS     core scan outputs        core_clk   clock to output, best       685.13     685.60   -0.46

Three findings shaped the check while it was written, on the release 1.0
databases:

- The first comparison missed on every output group by 5%, the view
  earlier for the latest paths and later for the earliest ones (at FF
  510.91 against 536.63 ps). The view's clock-to-output delays come without
  the on-chip variation derate (536.63 / 510.91 = 1.0503), while its setup
  and hold constraints hold it: the level above applies its derate to a
  block's delays as to any cell's, and not to its checks. The check applies
  the constraints' derate (0.95 early, 1.05 late) to the view's delays, and
  the gap fell to 0.65 ps at most there.
- In functional mode the constraints bound the reset pins to a core period
  without clock latency and drop their hold check. The view gives them
  ordinary setup arcs instead, 277 ps below the bound's figure for
  ``core_rst_n`` at FF. A setup arc can't express the bound, the budget
  table gives the resets no budget, and the check shows these rows and does
  not judge them. In scan shift the resets carry budgets and agree.
- In scan shift ``test_mode`` bypasses the reset synchronizers, and five
  paths run from ``core_rst_n`` and ``fabric_rst_n`` straight to
  ``in_tready``, ``out_tvalid`` and ``ahb_hreadyout``. The view gives them as
  combinational arcs; they are no clock-to-output delay, and the check
  measures each group alone so that they do not hide the registers' paths
  to the same ports, and counts them.

Bad inputs
----------

``make own-check-cases`` (A0) runs both checks on bad inputs.

- The abstract with ``in_tdata[0]`` moved 0.144 um east
  (``tests/cases/abstract_pins/move_pin.py``):

  .. code-block:: text

     FAIL pin shapes: 1315 shapes compared (M3 624, M4 70, M5 428, M6 53, M9 140); 1 pins differ, first in_tdata[0]: layout [('M3', (14472, 0, 14490, 37))], abstract [('M3', (14616, 0, 14634, 37))]
     abstract nat64_engine: FAIL, 1177 pins, 1315 shapes, outline 392688 x 245430 database units; missed: pin shapes

- The A0 views judged against the B0 database, as when a chip takes the
  views of the wrong revision: the ECO's delay cells on the ingress inputs
  move the stream inputs' hold constraint at FF by 7.5 ps.

  .. code-block:: text

     FAIL func FF stream inputs hold: view 276.05 ps at in_tdata[153], timing 268.56 ps at in_tdata[143], gap +7.49 ps

- A fast functional view written from the constraints with their
  ``set_driving_cell`` lines. Where a timing-model writer counts the clock
  port's driving cell into every arc, such a view comes out about 25 ps off.
  The layout tool's writer leaves the driving cells out: the view equals the
  one without them byte for byte, and the check passes it, as it must for a
  right view. It is run and reported, and it is not counted as the check's
  bad input.

Not run: the views of the scan capture mode, which the constraints do not
define; a chip-level timing run that reads the views.
