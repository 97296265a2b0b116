Slice sign-off, first run
=========================

The first full run of the sign-off command on ``nat64_slice`` read the routed
layout of :doc:`slice_route_1` (the third synthesized netlist, TRACK_DEPTH
10 in the RTL but not yet in that layout's netlist) against the RTL of
commit ``4eeb9cf``. The verdict was SIGNOFF FAIL with 17 checks passed.

.. code-block:: text

   FAIL  equiv        4 of 6 items passed
   FAIL  rtl          3 of 6 items passed
   FAIL  gatesim      11 of 20 items passed
   FAIL  slack        hold/func/FF: -0.002917 ns, 16 of 9958 endpoints miss
   FAIL  electrical   slew/func/SS: 4 pins over; worst u_response._1557_/A3 0.1744 ns
                      port_buffers: 11 ports meet logic with no buffer or pad between
   FAIL  routing      202 router markers, 14 shorts (M4, at the turned age macro)
   FAIL  drc          rule/V1.S.3: 33
   FAIL  lvs          11 shorts
   FAIL  ir           drop/VDD: 2.5667 % (at most 0.9), 18 mV at clkbuf_0_core_clk
                      drop/VSS: 1.8999 % (at most 0.9)
   FAIL  mutants      all 66.7 %, control 55 %
   PASS  bench, coverage (lines 97.4 %, branches 97.2 %), clocks, sdc,
         constrained, exceptions, crossings, macros, grid, placement, power

Diagnosis
---------

``equiv``, ``rtl`` and ``gatesim`` compared a layout that predates the
latest RTL changes, so they say nothing yet about the design. They are rerun
on a layout built from the current netlist.

The routing, DRC and LVS shorts sit at the age macro, which the floorplan
turned to fit the 24 um strip. Turned, its pins stand 0.024 um apart and no
via reaches one without touching the next. The macro is to stand upright.

The slice's grid drops 2.6% on VDD against its share of 0.9%. The supply
pins on M6 feed the straps from 27 shapes, and the worst point is at the
southwest corner, under the clock root. The M5 and M6 straps need a finer
pitch or more width, and the pins must cover the whole slice.

Eleven input ports drive logic with no buffer between the pin and the
logic, which the electrical check refuses. The flow is to buffer every
input port. Hold misses by 3 ps at FF on a scan path into the table, and
the slew misses are four pins of one gate in the response stage.

The mutant score and what the bench does about its survivors is in
:doc:`../doc/verification`.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS
     - +16.3 ps
   * - hold slack at FF
     - -2.9 ps
   * - clock latency and skew (the slice's own registers)
     - 273 ps and 43 ps at SS
   * - clock slew
     - 37.8 ps
   * - power at TT, workload
     - 38.4 mW, of which macros 33.4 mW
   * - IR drop
     - 2.57% (VDD), 1.90% (VSS)
   * - placed cells, logic cells
     - 30,236 and 21,363
   * - core, die
     - 138.4 x 105.6 um, 138.4 x 106.1 um
