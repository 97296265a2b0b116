Slice placement, second netlist
===============================

The second synthesized slice (4,531 flops, 3,123 um2 of cells after the scan
swap) gave a die of 138.294 x 106.110 um (1.303:1) at 53.3%. The floorplan
check passes every target on this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Place
     - Global route
   * - WNS (ps)
     - 0.0
     - -66.8
   * - TNS (ps)
     - 0.0
     - -737.7
   * - overflow
     - not run
     - 0
   * - nets through the src0/src1, oth and src2/src3 channel mouths
     - not run
     - 220, 266, 275
   * - utilization
     - 64.7%
     - 64.7%

At the route estimate the worst unit pairs are:

.. code-block:: text

   u_request -> u_pipeline   -66.8 ps   5 endpoints
     u_request.request_key[107] -> u_pipeline.b_key_match[6]
   u_table   -> u_writer     -57.9 ps  14 endpoints
     u_table.g_entry[1].u_entry.valid -> u_writer.stage_address[92]

Sizing in placement
-------------------

Timing-driven placement sized and buffered 598 um2 (+19%) of cells. To see
whether that growth is needed, one run placed without sizing
(``-keep_resize_below_overflow 0``) and left the slack to the later repair:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Area (um2)
   * - sizing in placement
     - 0.0
     - 0.0
     - 3,807
   * - no sizing in placement
     - -236.1
     - -29,723
     - 3,470

The sizing stays in placement. The global router puts 11.7% of the die over
its usable tracks, so the later stages should watch the slice's routing
before the density rises further.
