Top clock trunk and taps
========================

The top's core clock enters at the northeast corner. The trunk runs west
along the north channel, down the vertical channel to the cross and west
along the horizontal channel to the band's edge, on SLVT BUFx16f buffers at
each corner and about every 60 um (3, 2 and 3 buffers on segments of 142,
118 and 147 um), with a rule of double width and spacing on M6 and M7. The
east tap at the cross drives the NE and SE slices' clock pins, and the west
tap at the band's edge drives the NW and SW pins. The band's root tap sits
beside it, and the band's tree is built below it. Each tap can take small
pad buffers ahead of it, and the flow adds them until every register of both
levels sees the latest tap's insertion within 10 ps. A slice's registers
count at its pin's latency plus its own insertion, the mean of the shortest
and longest tree paths in its Liberty view (183 ps at SS, 107 ps at FF from
the routed slice).

Results
-------

Latencies are at SS without the derates, from the run in
``build/nat64_engine`` on the routed slice's views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree, placed
     - Global route
   * - east tap, at the registers (ps)
     - 443.8, 4 pads
     - 451.5
   * - west tap, at the registers (ps)
     - 436.4, 1 pad
     - 455.1
   * - band root, mean register (ps)
     - 446.2, no pad
     - 476.1
   * - slices' clock pins (ps)
     - 253.0 to 260.6
     - 268.2 to 271.9
   * - both levels, insertion (ps)
     - 436.3 to 455.3
     - 451.5 to 555.5
   * - both levels, spread (ps)
     - 18.9
     - 103.9
   * - at FF, insertion and spread (ps)
     - 258.7 to 283.7, 25.1
     - 263.1 to 365.5, 102.4
   * - fabric clock (ps)
     - 110, spread 0.7
     - 107, spread 1.0
   * - largest clock-net slew (ps)
     - 71.6
     - 246.7

Without pads the east slices' registers came at 342 ps and the west
slices' at 406 ps, against 448 ps in the band. Each pad (a BUFx2 ahead of a
tap buffer) gave 26 to 30 ps. The slices' clock pins at the tree:

.. list-table::
   :header-rows: 1

   * - Pin
     - SS (ps)
     - FF (ps)
   * - ``u_slice0/core_clk`` (NW, west tap)
     - 253.0
     - 160.2
   * - ``u_slice1/core_clk`` (NE, east tap)
     - 260.5
     - 152.1
   * - ``u_slice2/core_clk`` (SW, west tap)
     - 253.3
     - 160.4
   * - ``u_slice3/core_clk`` (SE, east tap)
     - 260.6
     - 152.1

At the tree the insertion meets the aim of 450 ps and the skew aim of 60 ps.
On the global routes the band's tree stretches: its latest register arrives
at 555 ps and one band net reaches 247 ps of slew, while the trunk and the
slices' pins stay within 4 ps. Both are estimates that the extraction of the
routed top must confirm.

Findings
--------

*Views before the tree.* The first run read the slice's views from its
placement, where the clock pin carries every register's load (1.6 ns of
slew at the pin) and the tree path is zero. The top now reads the views of
the slice's latest routed stage, and the floorplan depends on them.

*Gated branches.* Building the band's trees on the tap's net together with
every clock gate's net left each gated branch unbalanced against the rest:
the band's registers spread over 220 ps at SS. Leaving the trunk untouched
while the tree builder worked from the clock pin made it time the slices'
pins as sinks of one tree (skew 305 ps). A stand-in clock on the band tap's
output, removed once the tree stands, gives the tree builder a root at the
tap: 10,563 sinks at 203 to 225 ps behind it, 22 ps of skew, with the gated
branches balanced.

*Pads.* A first pad loop aimed at the latest figure of each round and added
delay without end (east, west and band chased each other to 624 ps). The loop
now fixes the aim at the first round's latest tap, pads each early tap by the
delay that its last pads gave, and stops within the tolerance.

*Buffer distance.* Bounding the tree's wires to 30 um raised the band's
latency from 426 to 632 ps, and buffering long clock nets after the tree
spread the registers from 27 to 188 ps. Neither stays in the flow.

Unchecked
---------

The figures on extracted wires come from the detailed-route stage, and
sign-off was not run on this layout.
