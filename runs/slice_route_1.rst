Slice clock tree and routing, first runs
========================================

These runs took the slice from global placement through the clock tree,
global and detailed routing, fillers, the layout stream and the views that
the top reads. The last run is the third synthesized slice (4,545 flops)
in ``build/nat64_slice``. The earlier trials ran on the second netlist in a
scratch build.

The tree is built from the clock pin at the south end of the west edge,
priced and routed on M5 and M6. Each macro gets a clock buffer of its own
beside its clock pins, which the tree builder takes as a leaf of the register
tree. After the tree the constraints are read again, so that the port
budgets follow the mean register arrival. Repair then works at SS and FF with
the B0 figures as margins: data slew to 90 ps, and 10 ps of hold uncertainty
at the macros' clock pins, at the 1,014 registers behind the data pins and
the macros' outputs, and at the data outputs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - place
     - -6.5
     - -7.1
     - -33.0, ideal clock
     - not run
     - not run
     - 3,894
   * - clock_tree
     - 0.0
     - 0.0
     - 0.1
     - not run
     - not run
     - 4,249
   * - global_route
     - -15.6
     - -18.3
     - -2.0
     - 0
     - not run
     - 4,264
   * - detail_route, final
     - 0.0
     - 0.0
     - -23.5 at FF
     - 0
     - 202
     - 4,179 without taps

Areas are the design area less the macros (8,708 um2), taps included,
except in the last row. Placement and tree figures use placement
parasitics, the global-route row the routes' parasitics, and the last row
extracted wires. The final slice holds 30,236 cells, of which 1,059 are hold
cells (76 um2, 1.8% of the cell area) and 4.4% are SLVT.

.. list-table::
   :header-rows: 1

   * - Clock figure at SS
     - Tree, placed
     - Global route
     - Extracted
   * - register latency (ps)
     - 272 to 303
     - 299 to 338
     - 174 to 217
   * - register spread (ps)
     - 31
     - 40
     - 43
   * - memories' latency (ps)
     - 280 to 301
     - 309 to 317
     - 198 to 223
   * - largest clock-net slew (ps)
     - 90.8
     - 119.3
     - 57.7

The stages take 1 s (floorplan), 1 s (grid), 13 s (place), 40 to 60 s
(clock tree), 12 s (global route), 63 s (detailed route) and 5 s (final) on
four threads, then about 10 s for the stream and 10 s for each view.

Findings
--------

*Macro clocks.* The first tree hung each macro's clock pin on the nearest
leaf net after the tree was built. The leaves near the bucket macros all
belong to gated branches, so the ungated macros went to leaves 50 to 100 um
away and four of them shared one leaf. Their clock arrived up to 150 ps apart
from the registers', and the age macro's net reached 165 ps of slew. With a
buffer for each macro taken as a leaf gate, the macros arrive within the
registers' own range (266 to 280 ps against 260 to 292 ps at SS).

*Hold cells.* With buffers alone, hold repair at the tree inserted 2,134
cells, most of them at the macros' inputs, which need about 60 ps at FF. With
the kit's delay cells freed for hold repair, it inserted 733.

*Repair at global route.* A full setup and hold repair on the routes'
parasitics packed the rows at the pin channels and left the incremental route
with overflow. Routing everything again after it gave 103 tracks of overflow
and 31.7% of the die over its usable tracks, with WNS -168 ps. The global
route stage now mends only the misses that the routes bring (a few cells at
a time, hold only where it is missed), and then routes every net once more to
judge the result: no overflow, WNS -15.6 ps.

*Age macro pins.* The age macro is turned on its side to fit the strip below
the bucket macros. Its M4 pins then stand in one row at 0.048 um steps, which
the M4 tracks cross only every third pin, and the router stopped with
DRT-0073 (118 pins without access). Moving the macro so that each pin lies on
an M5 track alone left 158 without access. Moving it by 0.024 and 0.034 um so
that the pins' row also lies on an M4 track gives every pin access, but the
M4 pad of each V4 via (0.046 um wide) comes within 0.002 um of the next pin,
which is 0.024 um away. 178 of the 202 markers lie there, at y = 8.64 um on
M4 and V4:

.. code-block:: text

   violation type: Short
     srcs: net:_4629_ net:_4630_
     bbox = (57.3950, 8.6400) - (57.3970, 8.6640) on Layer M4
   109 Metal Spacing M4, 36 EOL keep-out M4, 18 EOL spacing M4, 18 cut spacing V4, 17 short M4

The turned macro cannot be routed clean at its pin pitch. The macro fits
upright only in a strip of at least 36 um, which the outline's aspect ratio
and starting utilization do not leave, so this needs a floorplan decision.
The other 24 markers are spread over the die.

*Estimates against extraction.* The clock latency falls from 312 ps on the
global routes to 194 ps on the extracted wires, and the hold picture changes
with it: -23.5 ps at FF (``scan_in[0]`` to a table register's scan input) and
-16.0 ps at SS on a scan path. The flow has no repair on extracted wires yet.
The extraction runs with connection faults allowed, because the shorts at the
age macro would stop it.

Unchecked
---------

Sign-off was not run on this layout. The clock-net slew on the global routes
(119 ps) is over the 90 ps limit, and only the extracted figure (57.7 ps) is
under it. Buffering the long clock nets after the tree cured that estimate,
but spread the registers' latency from 31 to 143 ps, so it was taken out.
