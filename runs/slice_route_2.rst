Slice floorplan with the age macro upright
==========================================

The first routed slice (:doc:`slice_route_1`) left 202 router markers, 178
of them at the age macro. Turned on its side to fit the 24 um strip below
the bucket macros, the macro's M4 pins stand in one row 0.024 um apart, and
the M4 pad of every via that reaches such a pin from above comes within
0.002 um of the next one. No shift of the macro cures that, so the macro must
stand upright, and upright it is 33.6 um tall.

Floorplan decision
------------------

The age macro now stands upright in the south-west corner, mirrored so that
its pins face east into the strip. Stage B addresses it beside the bucket
macros' address, stage E writes its stamps and the scanner reads it, and
all of these sit in the strip, so its pins face their logic. It rises 8 um
above the strip into the west column beside ``u_src0``, and its upper pins
reach the strip through a gap of at least 4 um between the two macros. The
other places were weighed as follows:

- At the west end of the macro row its pins would face a column of about
  3 um between the macro and the pin edge, which also carries the
  request and response wiring.
- In a pin channel it would stand in front of a bucket macro's pins.
- A strip of 36 um at 1.3:1 needs a die of about 157 x 121 um, where the
  cells fill 36% of the free core, against 53%.

The outline is still derived from the cell area, the aspect ratio and the
strip, but its width is at least what the macro row, the age macro and the
gap between them need (143.58 um). The latest netlist needs that much, so the
starting utilization is 52.4% (limit 53% +-1%).

Two details were found on the way:

- A via centred on an upright age pin puts its M4 pad 0.069 um from the
  macro's M4 obstruction, against 0.072 um for wide metal, and the router
  left 467 markers at the pins. The macro now stands where an M5 track runs
  0.012 um outside the pins' centres, and the via pads clear it.
- Bucket pairs standing back to back were 0.020 um apart, which breaks the
  same spacing between their obstructions. They now stand 0.072 um or more
  apart.

The signal pins start 1 um above the age macro on the west edge. The clock
pin stays at the south end, and its wire climbs the 0.58 um gap west of the
macro on M5 and crosses the macro on M6.

Results
-------

The run is the latest netlist (20,988 cells, 5,285 flops) in
``build/nat64_slice``, with the extraction read into the timer
(:doc:`extraction_1`). Placement now puts a buffer at every port, because a
sign-off run on the first clean layout found two inputs (``port_valid`` and
``resp_ready``) that met logic directly.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold SS, FF (ps)
     - Overflow
     - DRC
     - Register latency at SS (ps)
     - Clock slew at SS (ps)
   * - place
     - 0.0
     - 0.0
     - ideal clock
     - not run
     - not run
     - ideal
     - ideal
   * - clock_tree
     - 0.0
     - 0.0
     - 18.2, 6.1
     - not run
     - not run
     - 255.1 to 271.4
     - 74.9
   * - global_route
     - 0.0
     - 0.0
     - 16.3, 2.7
     - 0
     - not run
     - 257.0 to 275.4
     - 77.0
   * - detail_route
     - 0.0
     - 0.0
     - 19.0, 4.1
     - 0
     - 0
     - 254.2 to 274.8
     - 76.7
   * - route_repair, final
     - 0.0
     - 0.0
     - 19.0, 5.6
     - 0
     - 0
     - 254.2 to 274.8
     - 76.7

At the final stage hold is 12.5 ps at TT, and the largest clock-net slew is
76.7 ps at SS, 62.7 ps at TT and 58.4 ps at FF. The die is 143.586 x
110.430 um. The final slice holds 37,769 cells with taps (4,912 um2), of
which 2,451 are hold cells (155 um2, 3.2%) and 3.8% are SLVT. The routed
repair, held to the B0 margins of the tree stage, raised hold at FF from 4.1
to 5.6 ps.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - :doc:`slice_route_1`
     - This run
   * - router markers
     - 202
     - 0
   * - hold at FF on extracted wires (ps)
     - -23.5 as reported, -5.7 with the wires read
     - 5.6
   * - largest clock-net slew (ps)
     - 57.7 as reported, 93.1 with the wires read
     - 76.7
   * - register latency at SS (ps)
     - 174 to 217 as reported, 266 to 308 with the wires read
     - 254 to 275

The stages took 1 s (floorplan), 1 s (grid), 18 s (place), 29 s (clock
tree), 12 s (global route), 16 s (detailed route), 13 s (routed repair) and
8 s (final) on four threads, 116 s in all with the stream and the views.

Sign-off
--------

Sign-off's slack, electrical and clock checks pass on the final layout with
its own extraction (``signoff run signoff/nat64_slice.toml --only
slack,electrical,clocks``, 10 minutes on three threads):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 172 s
   PASS  slack        36 of 36 items passed, 172 s
   PASS  clocks       10 of 10 items passed, 627 s
   figures: period_ns=1.111 setup_slack_ns=0.012254 hold_slack_ns=0.00425

Its routing, placement, grid and macro checks pass too (``--only
routing,antenna,placement,macros,grid``, 72 s), and antenna is not
applicable on the kit:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 9 s
   PASS  grid         7 of 7 items passed, 12 s
   PASS  routing      6 of 6 items passed, 69 s
   PASS  macros       11 of 11 items passed, 70 s

Unchecked
---------

DRC, LVS, power, drop and the function and logic checks of sign-off were not
run on this layout, nor the project's own clock-tree script.
