Top placement, second netlist
=============================

The second synthesized top (34,542 cells, 10,638 flops, 6,249 um2 of cells
after the scan swap) ran on the views of the second slice placement. The
band came out at 90.3 um and the starting utilization at 23.7%.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Place
     - Global route
   * - WNS (ps)
     - -64.1
     - -186.7
   * - TNS (ps)
     - -83.2
     - -406.3
   * - overflow
     - not run
     - 0

.. code-block:: text

   place   u_response_merge -> u_response_merge  -64.1 ps   2 endpoints
           ...g_skid[1].u_skid.count[0] -> ...g_skid[1].u_skid.head_data[142]
   groute  u_response_merge -> u_response_merge  -186.7 ps  7 endpoints
           ...g_skid[3].u_skid.count[1] -> ...g_skid[3].u_skid.head_data[134]

Only the response skids of the east slices miss, and they miss the target of
-55 ps at placement by 9 ps.

Channels
--------

Nets were counted where their global routes cross a cut across each channel:
across the north and horizontal channels above the middle of the west
slices, and across the vertical channel at the middle of the north-east
slice.

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets
     - Horizontal or vertical tracks
     - Overflow
   * - north
     - 54
     - about 740
     - 0
   * - horizontal
     - 625
     - about 740
     - 0
   * - vertical
     - 126
     - about 770
     - 0

The router does not split the east slices' buses as planned: both go along
the horizontal channel, and the north-east slice's turn up the vertical
channel at the cross. The horizontal channel then carries 85% of its tracks.
Its west mouth, beside the band, is the tightest place of the die (124% of
its usable tracks), and 2.7% of the die is over its usable tracks.

Scan
----

Chains 16 to 22 hold 1,506 or 1,507 flops each, 48 flops over the limit in
all. Chains 0 to 15 pass through the slices and chain 23 holds the 90
fabric-clock flops.
