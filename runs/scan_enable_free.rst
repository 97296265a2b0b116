Scan enable left free in the flow
=================================

The functional constraints hold ``scan_en`` low by case analysis. The repair
then leaves the port with all its loads, and a buffer tree for it needed an
option of the router's own. The flow now removes the case analysis on
``scan_en`` after reading the constraints, so that the scan enable gets its
tree from the plain repair and the shift paths are timed and repaired with
the rest. Sign-off still times each mode with its own constraints.

Both levels were rerun from the floorplan on the same netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - placed WNS (ps)
     - 0.0
     - -35.5
     - -64.1
     - -82.1
   * - placed TNS (ps)
     - 0.0
     - -35.5
     - -83.2
     - -122.6
   * - route estimate WNS (ps)
     - -66.8
     - -143.0
     - -186.7
     - -67.0
   * - widest net of the scan enable tree
     - 23
     - 19
     - 44
     - 20

No scan enable path is among the worst. The changes come from the placement
itself, which the new timing graph steers differently, and they show how far
one placement of these netlists varies. The worst paths after the change:

.. code-block:: text

   slice, route estimate
     u_request -> u_pipeline   -143.0 ps  4 endpoints
       u_request.request_key[103] -> u_pipeline.b_key_match[2]
     u_table -> u_response      -44.0 ps  11 endpoints
   top, placed
     u_slice1 -> u_response_merge  -82.1 ps  2 endpoints
       u_slice1/resp_address[92] -> u_response_merge.g_skid[1].u_skid.head_data[108]
   top, route estimate
     u_response_merge -> u_response_merge  -67.0 ps  4 endpoints
       ...g_skid[1].u_skid.count[0] -> ...g_skid[1].u_skid.head_data[157]

Channel nets at the route estimate: 253, 260 and 271 through the slice's
channel mouths, and 42 (north), 614 (horizontal) and 118 (vertical) at the
top, all without overflow.
