Top starting utilization by arrangement
=======================================

The top starts at 20.6% against the specification's 52%. This run works out
the figure for each arrangement of the same slices, macros and cells, and
takes the arrangements that the specification allows through global route
in trial build folders. The A0 outline and its flow are unchanged.

Measured parts
--------------

The figures come from the A0 floorplan (``checks/utilization.py``: cell area
over the core outside the slices and macros).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - top cells at the floorplan, scan flops swapped in
     - 5,840.2 um2 (8,036.2 um2 once routed)
   * - four slices of 143.586 x 110.430 um
     - 63,424.9 um2
   * - eight macros
     - 4,431.6 um2
   * - core outside slices and macros at 52%
     - 11,231 um2, a core of 79,088 um2
   * - tallest die that gives 52% at 1.6:1
     - 222.48 um, against 220.86 um for two slices

A south slice, mirrored about the x axis, stands 0.81 um above the die's edge
so that its M4 pins fall on the top's tracks, and a north slice stands on a
2.16 um step of the rows and M4 tracks. Slices abutted as closely as those
steps allow leave 1.08 um between them and need a die 223.02 um tall.

Channel capacity
----------------

A horizontal channel offers M2, M4 and M6 within the top's M1 to M7. M2 has
seven tracks to a 0.27 um row, one of them under the supply rail, and M4 and
M6 have pitches of 0.048 and 0.064 um, which gives 22.2, 20.8 and 15.6
tracks per um, 58.7 in all. Over a slice only M7 is free, and it runs north
and south. The net counts are those of :doc:`top_route_2` (451 nets in the
north channel, 407 in the horizontal one). In the A0 layout the routed wires
that cross the middle of the north channel are 140 on M2, 154 on M4 and 121
on M6, 60% of its 697 tracks.

.. list-table::
   :header-rows: 1

   * - Channel width (um)
     - Tracks
     - 451 nets
     - 407 nets
     - 693 nets (both east slices)
   * - 11.88
     - 697
     - 65%
     - 58%
     - 99%
   * - 9.72
     - 570
     - 79%
     - 71%
     - 122%
   * - 7.83
     - 459
     - 98%
     - 89%
     - 151%
   * - 7.56
     - 444
     - 102%
     - 92%
     - 156%

Arrangements
------------

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Die (um)
     - Die area (um2)
     - Utilization
     - What rules it out
   * - A0 outline, channels of 11.88 to 11.99 um
     - 392.688 x 245.430
     - 96,377
     - 20.6%
     - Nothing. It routes (:doc:`top_route_2`).
   * - north and horizontal channels at 9.72 um
     - 385.776 x 241.110
     - 93,015
     - 23.4%
     - Nothing. It routes at global route (trial ``mid``), but changes the
       frozen outline.
   * - north channel at 7.83 um and horizontal at 7.56 um, the least that
       holds each channel's nets on its tracks
     - 379.296 x 237.060
     - 89,916
     - 26.7%
     - Capacity. Global route overflows on 1,136 gcell edges (trial
       ``narrow``).
   * - north channel at 2.16 um for the clock trunk alone, both east slices
       through the horizontal channel
     - 377.136 x 235.710
     - 88,895
     - 28.0%
     - Capacity. 693 nets on 697 tracks, and global route overflows on
       4,641 gcell edges (trial ``thin``).
   * - no horizontal channel, both east slices through a 12 um north
       channel
     - 375.408 x 234.630
     - 88,082
     - 29.2%
     - Capacity, as for the trial ``thin``, since the same nets take a
       channel of the same width.
   * - slices abutted, band to the west
     - 356.832 x 223.020
     - 79,581
     - 50.6%
     - The east slices' M4 pins on their west edges face the west slices,
       and only M7, north to south, crosses a slice, so no wire reaches
       those pins or carries their buses to the band. The clock, which
       enters at the north-east corner, has no path west to the band or to
       the slices' clock pins.
   * - band between the two slice columns, slices of a column abutted, 12 um
       north channel for the clock
     - 375.408 x 234.630
     - 88,082
     - 29.2%
     - The band is an 88 um channel between partitions against the 12 um
       limit. The west column covers the west edge, so the AHB pins reach
       the band only through the north channel.
   * - the same without the north channel
     - 356.832 x 223.020
     - 79,581
     - 50.6%
     - A 70 um band between partitions, and the clock's entry at the
       north-east corner has no path west over the north-east slice.

The streams stay on the south edge in every arrangement, since the band
always reaches it. The vertical channel's width moves only the band's edge,
not the die. Only abutted slices come near 52%, and even they miss it,
because the 0.81 um offset of the mirrored slices and the 1.08 um step
between them make the die 0.54 um taller than 52% allows.

Trial layouts
-------------

Each trial runs the floorplan, grid, placement, clock tree and global route
of the A0 netlist and slice views from ``flow/nat64_engine/narrow_channels``
(floorplan, grid and placement) and the A0 stage scripts (clock tree and
global route). The A0 flow reads none of the trial's scripts. The trial's
grid stops only at the sign-off configuration's bump list, which belongs to
the A0 outline. The trial ``base`` repeats the A0 outline as the reference.

.. code-block:: text

   export LAYOUT_LEVEL=nat64_engine LAYOUT_BUILD=build/trial_mid LAYOUT_THREADS=4
   export LAYOUT_HOOKS=tools/layout_hooks.tcl TRIAL_CHANNELS="9.72 9.72 12.0"
   laypnr -no_init -no_splash -threads 4 -exit flow/nat64_engine/narrow_channels/floorplan.tcl
   laypnr -no_init -no_splash -threads 4 -exit flow/nat64_engine/narrow_channels/grid.tcl
   laypnr -no_init -no_splash -threads 4 -exit flow/nat64_engine/narrow_channels/place.tcl
   laypnr -no_init -no_splash -threads 4 -exit flow/scripts/clock_tree.tcl
   laypnr -no_init -no_splash -threads 4 -exit flow/scripts/global_route.tcl

``TRIAL_CHANNELS`` gives the north, horizontal and vertical channels in um.
The horizontal channel falls to the 2.16 um step below the figure given.
``TRIAL_SPLIT=0`` leaves out the repeaters of the channel split.

.. list-table:: Global route
   :header-rows: 1

   * - Trial
     - Channels N, H (um)
     - Utilization
     - Overflow (gcell edges)
     - Wire length (um)
     - WNS, TNS (ps)
     - Hold SS, FF (ps)
   * - ``base``
     - 11.88, 11.88
     - 20.6%
     - 0
     - 718,710
     - -19.9, -19.9
     - 15.6, 2.8
   * - ``mid``
     - 9.72, 9.72
     - 23.4%
     - 0
     - 741,742
     - -23.8, -23.8
     - 19.8, 3.9
   * - ``narrow``
     - 7.83, 7.56
     - 26.7%
     - 1,136 (M2 130, M4 373, M6 633)
     - 775,417
     - -51.6, -465.8
     - 18.7, 5.1
   * - ``thin``, no split
     - 2.16, 11.88
     - 28.0%
     - 4,641 (M2 1,080, M4 1,488, M6 2,073)
     - 764,103
     - -381.3, -7,372.4
     - 21.9, 3.0

In ``base`` and ``mid`` the one failing path is a request-bus bit to the
north-east slice at global route (``u_dispatch.req_key[112]`` and
``[32]`` to ``u_slice1``), as in :doc:`top_route_2`, where it met setup
once routed. In ``narrow`` the north channel holds 438 nets with 415 gcells
over capacity and the horizontal channel 404 with 47, and 20 endpoints
fail, up to -51.6 ps on ``u_slice3/resp_address[2]`` into the response
merge. In ``thin`` the horizontal channel holds 693 nets with 698 gcells
over capacity.

The congestion picture of ``mid`` is drawn as ``make layout-images`` draws
it, by the open router's own global route of the trial's DEF, into
``build/trial_mid/nat64_engine/images/congestion.png``. The same drawing of
``narrow`` ran past its 10-minute limit and that of ``thin`` was stopped, so their
figures above come from the router's report alone. In ``mid``
the north and horizontal channels show red along their length and the band
stays green, so 9.72 um is close to the least that these buses take.

Result
------

The best allowed arrangement that routes is ``mid`` at 23.4%, 2.8 points
above the A0 outline. It changes the outline, which is frozen for A0, so
the A0 layout keeps 20.6%. Narrower channels or fewer of them overflow, and
every arrangement above 29.2% needs abutted slices or a wide band between
partitions, which the slices' pin edge, the M7-only routes over a slice, the
clock's corner and the 12 um limit rule out. The trial ``mid`` went no
further than global route, and no detailed route, extraction or sign-off
ran on it.
