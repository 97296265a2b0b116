Top routing with the channel split
==================================

This run takes the top to a clean route on the routed slice of
:doc:`slice_route_2`, with the extraction read into the timer and estimates
that follow the extraction rules (:doc:`extraction_1`). It closes the
channel split that :doc:`top_route_1` left open, and the skew, clock-slew
and hold misses of that record.

Channel split
-------------

The router takes the shorter way through the cross for both east slices,
whatever the channels' capacity (:doc:`top_route_1`). The split now comes
from the netlist: at placement, every signal net of the north-east slice
except the clock and the scan ports is cut twice, with a repeater where the
vertical channel meets the north channel and another where the north channel
enters the band (``flow/nat64_engine/repeaters.tcl``). The request bus
reaches the north-east slice through its own pair of repeaters, so it runs
in both channels as the plan has it. Each way between two repeaters is then
the short one, and the router keeps to the plan.

The repeaters have to stand before global placement. Placed after it, they
left the band's logic where the router's own choice had put it, and the
request bus to the north-east slice missed setup by 135 ps at global route
(``u_dispatch.req_key[57]`` to ``u_slice1/req_key[57]``, 15 cells, one of
them at 322 ps of slew). With the repeaters fixed through global placement
and legalized with the rest, the same netlist met setup at every stage.

.. list-table:: Channel nets at global route
   :header-rows: 1

   * - Run
     - North
     - Horizontal
     - Vertical
     - Overflow
     - WNS at global route (ps)
     - DRC
   * - no split, earlier netlist
     - 45
     - 593
     - 204
     - 0
     - 0.0
     - 6
   * - repeaters placed after global placement
     - 429
     - 393
     - 218
     - 0
     - -135.3
     - not run
   * - repeaters placed before global placement
     - 429
     - 401
     - 215
     - 0
     - 0.0
     - 0
   * - latest netlist, ports buffered (kept)
     - 451
     - 409
     - 214
     - 0
     - -6.1
     - 0

In the kept run the north channel carries the 451 nets that reach the
north-east slice, all 422 of its cut nets among them, and the horizontal
channel the 407 of the south-east slice, 182 of which reach every slice (the
request bus and the shared settings). The vertical channel carries the
north-east buses from the corner down to their pins and the south-east buses
up to the cross. The kept run misses setup by 6.1 ps on one path at global
route and meets it once routed. The floorplan check follows each
north-east net through its repeaters and fails when none stands at the
channels' corner. On the earlier layout without the split it failed 374 of
422 nets.

The six markers of the first run on the corrected flow lay between the
park's macro pairs, which stood back to back 0.010 um apart while their
obstructions cover M1 to M3 whole. The pairs now stand 0.072 um or more
apart.

Clock tree
----------

The trunk, taps and pads are built as in :doc:`top_clock_1`. On estimates
that follow the extraction rules, the pad loop gave the east tap two pads,
the band one and the west tap none:

.. code-block:: text

   tap round 1: east 405.0, west 467.9, band 435.5 ps at the registers, aim 467.9 ps
   tap round 2: east 460.0, west 466.0, band 465.8 ps at the registers, aim 467.9 ps

A slice's registers count from its clock pin's latency plus its earliest
register to that plus its latest (214.7 and 247.4 ps at SS in its view).

.. list-table:: Clock at SS
   :header-rows: 1

   * - Figure
     - Tree, placed
     - Global route
     - Routed, extracted
   * - band registers (ps)
     - 458.4 to 473.8
     - 466.6 to 481.2
     - 482.3 to 498.3
   * - slices' clock pins (ps)
     - 229.0 to 235.1
     - 233.6 to 242.1
     - 239.6 to 256.4
   * - both levels, insertion (ps)
     - 443.6 to 482.5
     - 448.2 to 489.5
     - 454.3 to 503.8
   * - both levels, spread (ps)
     - 38.9
     - 41.3
     - 49.5
   * - largest clock-net slew (ps)
     - 78.6
     - 76.3
     - 75.6

At FF the routed top spreads 47.9 ps (274.9 to 322.8 ps). The largest
clock-net slew of the final stage is 75.6 ps at SS, 60.3 ps at TT and
54.2 ps at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold SS, FF (ps)
     - Overflow
     - DRC
   * - place
     - 0.0
     - 0.0
     - ideal clock
     - not run
     - not run
   * - clock_tree
     - 0.0
     - 0.0
     - 14.1, 2.9
     - not run
     - not run
   * - global_route
     - -6.1
     - -6.1
     - 14.1, 2.8
     - 0
     - not run
   * - detail_route
     - 0.0
     - 0.0
     - 19.8, 5.0
     - 0
     - 0
   * - route_repair
     - 0.0
     - 0.0
     - 14.8, 0.8
     - 0
     - 0
   * - final
     - 0.0
     - 0.0
     - 19.8, 5.1
     - 0
     - 0

Hold is 13.6 ps at TT at the final stage. The tree, global-route and
routed-repair stages report with the B0 margins still in force, 10 ps of
hold uncertainty at the interface registers, so ``in_tdata[379]`` reads
0.8 ps at the routed repair and at least 5.1 ps in the final stage, which
opens the design afresh. The top
holds 57,790 cells with taps (8,033 um2), of which 5,155 are hold cells
(339 um2, 4.2%) and 4.0% are SLVT. Its starting utilization stays at 20.6%,
fixed by the outline.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - :doc:`top_route_1`
     - This run
   * - router markers
     - 63
     - 0
   * - hold at SS and FF (ps)
     - -57.1, -37.0 as reported, +2.0 with the wires read
     - 19.8, 5.1
   * - spread across both levels at SS (ps)
     - 109 as reported
     - 49.5
   * - insertion at SS (ps)
     - up to 400 as reported
     - up to 503.8
   * - largest clock-net slew (ps)
     - 57.9 as reported, 194 with the wires read
     - 75.6

The stages took 1 s (floorplan), 1 s (grid), 17 s (place), 29 s (clock
tree), 15 s (global route), 53 s (detailed route), 17 s (routed repair) and
14 s (final) on four threads, 160 s in all with the stream.

Rebuild from a clean folder
---------------------------

``make layout`` rebuilt both levels from an empty build folder, synthesis
included, on four threads, with the files of this run. The top's synthesis
then has no slice view yet and takes the slice as a black box, so its top
differs a little from the kept one.

.. list-table::
   :header-rows: 1

   * - Hooks
     - Time (s)
     - DRC, slice and top
     - Top WNS (ps)
     - Worst hold, slice and top (ps)
     - Spread across both levels at SS (ps)
   * - with the estimate rules, routed repair and mending
     - 216
     - 0, 0
     - 0.0
     - 5.6, 0.8
     - 48.7
   * - without them (fallbacks)
     - 232
     - 0, 0
     - -5.0
     - 0.3, -2.0
     - 51.7

Without the hooks the estimates use the kit's layer values, which read the
clock about 30 ps late, and nothing repairs the routed design, so the top
misses hold by 2.0 ps at FF and setup by 5.0 ps, and its clock-net slew
reaches 82.5 ps at SS.

Unchecked
---------

Sign-off and the project's flat timing across the hierarchy were not run on
this layout, so the spread across both levels rests on the slice's view.
