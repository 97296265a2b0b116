Placed size of release 1.1
==========================

The release 1.1 layouts (``runs/release_4``, commit ``0f74287``) hold far
more cells than their netlists. This record counts the growth by stage and
by cause and reads why the largest cause was there.

Method
------

``checks/placed_cells.py`` reads the synthesized netlist and the DEF of each
layout stage and counts the standard cells without taps, fill and macros,
with their LEF area. It finds the step that added each cell by its name and
master: a cell of the netlist is synthesized, and the router's steps name
their cells ``rebuffer`` (repeaters of timing-driven placement's repair),
``load_slew`` and ``max_length`` (slew, load and length repair), ``hold``
(hold repair), ``clkbuf`` (clock tree), ``input`` and ``output`` (port
buffers) and ``remap`` (logic rebuilt by setup repair); tie cells go by
their master, and the top's trunk and interface repeaters by the project's
own names. It reports any cell that matches no rule. On the release 1.1
build none was left unattributed, and the final counts equal sign-off's
``placed_cells`` and ``cell_area_um2`` to the last digit (slice 35,430 cells
and 4,894.49 um2, top 54,110 and 8,003.98). A DEF cut short in its
components stops the script as unreadable (``make own-check-cases``).
``make placed-cells-report`` writes the tables.

Growth by stage
---------------

.. list-table:: Cells and area (um2) after each stage
   :header-rows: 1

   * - Stage
     - Slice cells
     - Slice area
     - Top cells
     - Top area
   * - synthesis
     - 20,981
     - 3,317.0
     - 30,357
     - 5,080.3
   * - floorplan (scan flops)
     - 20,981
     - 3,702.3
     - 30,357
     - 5,847.8
   * - placement, its repair and port buffers
     - 32,203
     - 4,487.2
     - 46,161
     - 7,256.5
   * - clock tree, with its setup and hold repair
     - 34,486
     - 4,839.9
     - 53,104
     - 7,932.0
   * - global route repair
     - 34,573
     - 4,845.2
     - 54,102
     - 8,003.6
   * - route repair and final
     - 35,430
     - 4,894.5
     - 54,110
     - 8,004.0

The scan swap replaces every flop with its scan twin and adds area only
(385 um2 in the slice, 767 um2 at the top). Placement adds most cells: the
slice reaches 1.53 times its netlist before the clock tree is built.

Growth by cause
---------------

.. list-table:: Final A0 cells and area (um2) by cause
   :header-rows: 1

   * - Cause
     - Slice cells
     - Slice area
     - Top cells
     - Top area
   * - synthesized cells, scan flops and sizing
     - 20,395
     - 3,700.4
     - 30,256
     - 5,855.0
   * - placement repair's repeaters (``rebuffer``)
     - 10,414
     - 775.3
     - 11,268
     - 1,013.9
   * - slew, load and length repair
     - 1,997
     - 189.1
     - 5,389
     - 464.5
   * - hold repair
     - 1,684
     - 109.7
     - 3,632
     - 245.0
   * - clock tree, trunk and macro clock buffers
     - 405
     - 84.9
     - 1,063
     - 167.3
   * - port buffers
     - 403
     - 29.4
     - 928
     - 74.9
   * - interface repeaters
     - 0
     - 0
     - 1,059
     - 154.4
   * - tie cells
     - 132
     - 5.8
     - 385
     - 16.8
   * - logic rebuilt by setup repair
     - 0
     - 0
     - 130
     - 12.3

Timing-driven placement removed 585 of the slice's synthesized cells (582 of
them inverters) and put in its 10,414 repeaters at its first repair pass, at an overflow of
about 0.33, where its log gives ``Timing-driven: repair_design delta area:
619.985 um^2 (+16.75%)``. Hold repair at route repair added 852 slice cells
to endpoints that met hold narrowly (log: ``1392 endpoints meet hold too
narrowly for coupling and variation``), and 1,041 of the slice's 1,684 hold
cells end at a scan input.

Why the placement repeaters stand
---------------------------------

``make repeater-sample`` groups the placement's repeaters into trees by the
standard cell that drives each tree (its root), and times every root's path
three times: at placement with the repeaters, at placement with them taken
out (buffers removed, inverter pairs joined; ``checks/repeater_sample.tcl``)
and at the final stage. A tree was needed for setup where its root's slack
is negative without it, and for slew where the root's output slew without
it is over the 120 ps limit.

.. list-table:: Placement repeater trees of release 1.1
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - trees (roots)
     - 5,104
     - 5,759
   * - repeaters in them
     - 10,386
     - 10,173
   * - roots that need them for setup
     - 881
     - 924
   * - roots that need them for slew
     - 1,305
     - 2,320
   * - roots that need them for neither
     - 3,289 (64.4%)
     - 3,033 (52.7%)
   * - repeaters of those roots
     - 5,382 (51.8%)
     - 3,915 (38.5%)
   * - roots whose final slack exceeds what the repair gained, without a
       slew need
     - 3,105 of 4,675 (66.4%)
     - 2,687 of 4,947 (54.3%)
   * - median root slack at placement
     - 397.5 ps
     - 402.4 ps

So two thirds of the slice's rebuffered paths end with more slack than the
repair gave them. At the B0 slew limit of 90 ps, 2,088 slice roots would
need their trees for slew, against 1,305 at 120 ps. The trees of the other
roots are mostly one buffer, or two inverters in series, on a short net: in
the slice 2,195 roots with one to four sinks carry 3,591 repeaters, and
2,140 roots with up to eight sinks within 10 um carry 3,346. Examples:

- ``u_table.g_entry[4].u_entry._0679_`` (``INVx1``), two sinks 1.5 um
  apart, one repeater; without it 27.5 ps of slew and 845.8 ps of slack,
  843.0 ps at the final stage.
- ``u_table.g_entry[3].u_entry.neighbor_source[7]`` (a scan flop), three
  sinks 0.9 um apart, one repeater; without it 39.7 ps of slew and 339.3 ps
  of slack, 307.5 ps at the final stage.
- ``_8567_`` (``INVx1``), four sinks 3.5 um apart, one repeater; without it
  47.2 ps of slew and 870.0 ps of slack, 848.4 ps at the final stage.

The repair ran at an overflow of 0.33, before the cells were spread, and
nothing later takes out a repeater that timing no longer needs: power
recovery behind the tree removed 2,579 buffers and put in 2,611 others
(``runs/recovery_1``).

The other trees are needed. Taking only the slice's repeater buffers out of
a placed release 1.1 layout left 21,777 slew and capacitance violations, up
to 2,951 ps at the ``C1`` pins of ``u_response`` gates, whose select nets
fan out to every bit of a word. The slice's scan enable tree (577
repeaters behind its port buffer) serves 5,318 scan flops across 252 um. At
the top 2,356 trees span over 40 um, up to 417 um, between the slices and
the top's units, and carry 6,368 repeaters.

Figures
-------

The tables come from ``make placed-cells-report`` and ``make
repeater-sample`` on the release 1.1 build of ``runs/release_4``.
``runs/placed_size_1_roots.csv`` holds every 25th row of the joined table of
the slice's trees, which ``checks/repeater_sample.py`` writes.
