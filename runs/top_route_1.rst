Top routing and the channel split
=================================

The plan routes the east slices' buses apart: the north-east slice's up the
vertical channel and west along the north channel, the south-east slice's up
to the cross and west along the horizontal channel. Three ways of making the
router follow it were tried on the first top netlist, each from the same
clock-tree database in a scratch build. None held, and the routed top in
``build/nat64_engine`` keeps the router's own choice.

Channel nets are counted where their global routes cross a cut across each
channel, and each is followed through repeaters to the slices that it
reaches. The request bus reaches every slice, so the counts by slice add up
to more than the nets.

.. list-table::
   :header-rows: 1

   * - Run
     - North
     - Horizontal
     - Vertical
     - Overflow
     - WNS (ps)
   * - no split, first netlist
     - 42
     - 614
     - 118
     - 0
     - -67.0
   * - horizontal channel at 60% of its tracks
     - 45
     - 628
     - 124
     - 49,097 over the cut capacity
     - -87.4
   * - wall below the NE pins across the vertical channel
     - 44
     - 630
     - 154
     - GRT-0116
     - -103.8
   * - wall from the band to the east edge
     - 44
     - 631
     - 122
     - GRT-0116
     - -15.7
   * - same, 0.4 um gap and 150 rounds
     - 44
     - 630
     - 127
     - GRT-0116
     - -6.1
   * - no split, third netlist (kept)
     - 11
     - 639
     - 162
     - 0
     - -41.0

*Cut capacity.* A region adjustment of 40% on M2, M4 and M6 over the
horizontal channel west of the cross only counts as overflow against the cut
capacity ("15624 gcell edges exceed the adjusted capacity by 49097 tracks;
all have free tracks"). The router ends without an error and moves no bus.

*Wall.* Obstructions on M3, M5 and M7 along the north-east slice's south edge,
1.2 um deep, close the way from the north-east slice's pins to the cross,
with a gap on M7 where the trunk and the east tap cross. The first wall
spanned the vertical channel alone, and the buses went over the north-east
slice on M7, which the slice's abstract leaves free. The second wall runs
from the band to the east edge. The buses then go through the trunk's gap:
the north-east slice's ``resp_address[100]`` comes down the vertical channel
(y 119 to 166 um) and turns west in the horizontal channel at x = 234 um,
inside the 1.2 um gap. With the gap narrowed to 0.4 um and 150 rounds, the
router still ends with overflow at the gap (40 gcells) rather than take the
north channel, whose way into the band is about 200 um longer for these
nets.

The trunk has to cross any such wall, since the south-east slice, the west
slices and the band are fed from below it. Holding the buses to the north
channel needs per-net guides, or the north-east slice's repeaters placed in
the north channel at placement; neither is in the flow yet.

*Timing.* At the third netlist's global route the allocator's own paths
miss most (77 endpoints, WNS -41 ps, TNS -2,372 ps), then the rebuild and
the top-to-east-slice paths by 14 to 20 ps. Hold is -3.8 ps at FF on
``u_slice3/free_index[8]``.

.. code-block:: text

   u_port_allocator  u_port_allocator  -41.0  77  ...free_pending_index[44] -> ...summary[23]
   u_header_rebuild  u_header_rebuild  -23.8   9  ...stage1_inbound[1] -> ...stage2_transport[0][5]
   u_engine_registers u_slice3         -19.9   1  ...udp_timeout[3] -> u_slice3/udp_timeout[3]
   u_port_allocator  u_slice1          -18.1   2  ...port_index[10] -> u_slice1/port_index[10]

Routed top
----------

The kept run, on the third netlists and the routed slice's views, routed in
515 s on six threads and left 63 markers (24 EOL keep-out, 21 shorts, 11 EOL
spacing, 6 spacing, 1 cut spacing). No antenna rule fails. On extracted
wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Routed
   * - WNS (ps)
     - -41.0
     - 0.0
   * - TNS (ps)
     - -2,372.0
     - 0.0
   * - hold at SS and FF (ps)
     - 13.4, -3.8
     - -57.1, -37.0
   * - band registers at SS (ps)
     - 464 to 556
     - 292 to 337
   * - slices' clock pins at SS (ps)
     - 268 to 272
     - 195 to 217
   * - both levels at SS, insertion and spread (ps)
     - 452 to 556, 104
     - 292 to 400, 109
   * - largest clock-net slew (ps)
     - 246.7
     - 57.9

The top holds 56,039 cells (8,338 um2), of which 3,284 are hold cells
(237 um2, 2.8%) and 5.6% are SLVT. The worst hold path runs from
``scan_in[6]`` into ``u_slice1/scan_in[2]``.

The taps were balanced on placement estimates. On extracted wires the band's
tree is faster than its estimate by about 140 ps while the slices' pins are
faster by about 55 ps, so the padded slices now come 60 to 90 ps after the
band's registers and the spread across the hierarchy is 109 ps, over the
limit of 100 ps. Balancing the taps again on the routed database, with fewer
pads at the east and west taps, is the next step, followed by hold repair on
extracted wires.
