Top placement, first netlist
============================

The first synthesized top (34,947 cells, 10,744 flops, 5,526 um2 of cells)
ran through floorplan, grid, placement with scan stitched and a global-route
estimate, on the slice's views from its placement.

Outline
-------

The slice's outline, the 12 um channels and the 1.6:1 ratio fix the top. A
slice at R0 stands on a step of the rows and the M4 tracks (2.16 um); a
slice mirrored about the x axis stands where its M4 pins fall on the top's
tracks again, which puts the south slices 0.81 um above the die's edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 378.864 x 236.790 um (1.600:1)
   * - band
     - 91.0 um
   * - vertical, horizontal and north channels
     - 11.988, 11.880 and 11.880 um
   * - cells after the scan swap
     - 6,310 um2
   * - area for the top's cells
     - 26,538 um2
   * - starting utilization
     - 23.8%, against 52%

Grid
----

With M6 straps in the band at a 10.8 um pitch under the M8 and M9 mesh at
10 um, 432 of the M6 to M9 via stacks failed as obstructed by the M8 straps
of the other net. Dropping the M8 straps cleared them, so the M8 straps were
the cause. The band's grid now goes from M5 straps straight to the M8 and
M9 mesh, which also leaves M6 to the channels' buses. Every stack through V6
and V8 takes a cut pitch of 0.34 by 0.114 um. Both nets then connect.

Scan
----

The 10,654 core-clock flops do not fit the seven core chains (16 to 22) of
1,500 flops each. The stitch goes on with chains of 1,522 flops and the
floorplan check fails on each of them.

The first pin plan put every scan port on the west edge. The chains that
pass through the east slices then ran about 300 um to their ports, and the
functional budget on scan outputs failed by up to 420 ps:

.. code-block:: text

   u_slice3 -> ports  -420.7 ps  u_slice3/scan_out[2] -> scan_out[14]
   u_slice1 -> ports  -146.4 ps  u_slice1/scan_out[3] -> scan_out[7]

Each slice's chain ends now sit on the edge nearest its scan pins, which
stand at the slice's north end: above the north slices, on the west edge
below the reverse map for the south-west slice, and in the vertical
channel's mouth on the south edge for the south-east slice.

.. list-table::
   :header-rows: 1

   * - Pin plan
     - WNS (ps)
     - TNS (ps)
   * - every scan port on the west edge
     - -420.7
     - -1,969.6
   * - chain ends beside each slice
     - -168.6
     - -928.8

Timing after the move
---------------------

.. code-block:: text

   u_response_merge -> u_response_merge  -168.6 ps  7 endpoints
     u_response_merge.g_skid[1].u_skid.count[1] -> ...g_skid[1].u_skid.head_data[37]
   u_port_allocator -> u_slice3           -46.9 ps
     u_port_allocator.port_index[11] -> u_slice3/port_index[11]

The response skid of the north-east slice spans the distance from the
slice's pins to the band, and its count register selects 332 data flops
across that distance. Global route ended with no overflow and the timing
there fell to -217.3 ps on the same path.
