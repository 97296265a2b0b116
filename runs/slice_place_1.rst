Slice placement, first netlist
==============================

The first synthesized slice (17,643 cells, 4,522 flops, 2,769 um2 of cells)
ran through floorplan, grid, placement with scan stitched and a global-route
estimate.

Outline
-------

The floorplan derives the outline from the cell area that placement starts
from, which is the synthesized area plus the growth of the scan swap
(0.073 um2 a flop). The six bucket macros stand at a height that is a step of
both the rows and the M4 tracks (2.16 um), so the strip below them is a whole
number of steps, and the width then sets 53%.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - cells after the scan swap
     - 3,099 um2
   * - macros
     - 8,708 um2
   * - die
     - 137.916 x 106.110 um (1.300:1)
   * - core (one row of margin south and north)
     - 137.916 x 105.570 um
   * - strip below the bucket macros
     - 21.60 um
   * - starting utilization
     - 53.0%

Findings
--------

Part-density blockages in the pin channels steer global placement as
intended, but the legalizer treats any placement blockage as closed and moved
every cell out of the channels (average displacement 14.7 um, wire length
+151%). A soft blockage writes an invalid DEF once it also has a density. The
placement stage now drops the channel blockages before legalizing; the
floorplan's DEF keeps them.

The slice's pins were first on M4 and M6. A slice mirrored about the x axis
at the top puts M4 pins back on the top's tracks only for some heights, and
no height does that for M4 and M6 together (the pitches are 48 and 64 nm).
The pins are now on M4 alone, 1,084 slots for 431 pins.

The grid's M1 rails that reach the die's edge came out as extra supply pins
on M1. The grid stage now keeps the M6 shapes alone as the supply pins.

Timing
------

.. code-block:: text

   place   wns -8.8   tns -9.8
   groute  wns -69.6  tns -470.8
   u_table -> u_response  -69.6 ps, 10 endpoints
     u_table.g_entry[4].u_entry.valid -> u_response.resp_address[71]

At the route estimate the response's address mux from the in-flight table
is the worst unit pair. Global route ended with no overflow. The tightest
gcells, with a demand of 120% of their usable tracks, are at the north end of the
src0/src1 channel, where the macros' control pins sit.
