Bayou-NAT plan
==============

Bayou-NAT is the stateful NAT64 engine of the carrier gateway ASIC. The chip
carries 16 engines, each serving one subscriber group at up to 500 Gb/s of
minimum-size packets (744 Mpps), so an engine takes one parsed header per
900 MHz cycle. It binds outbound IPv6 flows to IPv4 pool addresses and ports
with endpoint-independent mapping, maps inbound IPv4 packets back, and
rebuilds each header for the packet editor. What is seen at the ports and
registers is specified in :doc:`interface`. This document describes how the
engine is built and why its sizes are what they are.

The engine is built in ASAP7 as one top level, ``nat64_engine``, and four
copies of one hardened partition, the session slice ``nat64_slice``
(instances ``u_slice0`` to ``u_slice3``), which holds the binding table.

Data flow
---------

A header beat enters a two-entry skid buffer and is classified. A packet that
must take the slow path without a key (ICMP, later fragments, parse errors,
destinations outside the prefix or the pools, or any packet while the engine
is disabled) goes to the slow-path FIFO with its tag and sideband. Every other
packet gets one of 64 tags, its first 48 bytes are written into the header
park at that tag, and a request is built for its slice.

The slice of an outbound flow is chosen by bits 1 to 0 of a CRC-16 of the
146-bit key. The slice hashes the same key again and uses bits 9 to 2 for the
bucket, so the slice and bucket choices are independent. An inbound packet
matches its IPv4 destination against the 16 pool entries, which gives a
12-bit pool index, and the reverse map word at that index gives the slice,
bucket and way of its binding. Outbound packets pass through the same two map
stages without a read, so requests reach the slices in arrival order.

Dispatch drives one request bus shared by the four slices, with a valid for
each. A packet that has a key but must take the slow path (first fragment,
hop limit of 1, IP options, IPv4 UDP with a zero checksum) goes to its slice
as a pass operation, which does no lookup but returns in order with the
slice's other responses. Every flow maps to one slice and every slice
answers in request order, so the packets of a flow leave in arrival order
whichever path they take.

Each slice holds its finished responses and offers them on its own response
bus with a ready. A round-robin arbiter takes the four slices and the
slow-path FIFO to the header rebuild, which reads the park by tag, translates
the header by RFC 7915, computes the IPv4 header checksum, updates the
transport checksum incrementally by RFC 1624 and frees the tag as the beat
enters the egress skid buffer.

Top pipeline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ingress
     - Skid buffer of two beats, registered at the pins.
   * - classify
     - Version, protocol, hop limit, prefix and flag checks, reason by the
       lowest code, tag allocation, park write.
   * - key
     - Key build, CRC-16, slice choice, pool match for inbound packets.
   * - map read
     - Reverse-map read at ``index[11:4]`` for inbound packets, or a commit's
       read or write in a cycle with no inbound read.
   * - map data
     - Entry select and forwarding from the commit queue.
   * - dispatch
     - Credit check, idle-slot rule, inbound order hold, request register.
   * - slice
     - Six cycles from the slice's pins to its response register.
   * - merge
     - Response skid buffer of two entries per slice, round-robin arbiter.
   * - rebuild
     - Park read, translation, checksums (several stages), egress skid
       buffer.

The top's own latency is about 16 cycles, well inside what 64 tags cover at
one header a cycle with the slice's six.

Session slice
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - Request register at the pins, bucket hash, in-flight entry, key and
       bucket compare with every valid entry, match vectors registered.
   * - B
     - Read of the six bucket macros, or a queued bucket write in a cycle
       with no request. An evict operation also reads its age word.
   * - C
     - Macro outputs registered.
   * - D
     - Four 146-bit way compares, overlay of older in-flight entries of the
       same bucket, way choice, outcome recorded in the entry.
   * - E
     - Hit: age stamp refreshed. Miss: a port taken from the port buffer, the
       stamp written, the other-fields word built and the bucket write
       queued. Evict: the way and its live bit cleared, its port freed.
   * - F
     - Response held in the in-flight table and offered at the pins.

Stage D is the slice's critical stage. It starts from registers only, the
bucket data of stage C and the match vectors of stage A, so that its cone is
an XOR and a five-level AND tree per way, a four-way priority choice masked by
the ways that older entries claim, and the entry write, about twelve gate
levels. The micro-architecture as built is described in :doc:`slice`, and
the top's in :doc:`engine`.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Count
     - Macro
     - Size (um)
     - Use
   * - top
     - 6
     - fakeregfile_64x64
     - 8.36 x 28.0
     - Header park, one 8-byte lane each, addressed by tag.
   * - top
     - 1
     - fakeregfile_64x64
     - 8.36 x 28.0
     - Free bitmap, one bit per pool index, 1 = free.
   * - top
     - 1
     - fakeram7_256x256
     - 33.25 x 84.0
     - Reverse map, 16 entries of 16 bits a word.
   * - slice
     - 4
     - fakeram_256x128
     - 16.72 x 84.0
     - IPv6 source address of way 0, 1, 2 and 3.
   * - slice
     - 2
     - fakeram_256x128
     - 16.72 x 84.0
     - Other fields of ways 0 and 1, and of ways 2 and 3.
   * - slice
     - 1
     - fakeregfile_128x64
     - 8.36 x 33.6
     - Age stamps, eight a word.

That is 8 + 4 x 7 = 36 macros. The 256-row macros are single-port with no
write mask, so a write of one way's other fields is a read-modify-write of
the word that it shares with its neighbour. Every macro sits behind a wrapper
in ``rtl/common`` and has the project's own simulation model in ``macros``,
because the kit's register-file models do not match their LEF. The kit gives
these macros typical timing only (218 ps clock to output, 50 ps setup and
hold), so they carry a 10% derate and every figure that depends on them is an
estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - Streams, slices, registers and counters.
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - AHB-Lite slave only, asynchronous to ``core_clk``.

In the shift mode both clock ports run at 100 MHz. Timing is signed off at SS
(0.63 V, 100 C) for setup and at SS and FF for hold, with 5% OCV, 30 ps of
setup uncertainty and 5 ps of hold uncertainty. TT gives power and IR drop.

Register accesses cross from the fabric clock to the core clock by a
four-phase request and acknowledge through two-flop synchronizers. The
address and data hold registers are loaded only while the request is low and
are stable while it is high, so they cross as qualified data. The core acts
only on a rising request that it has seen low since its own reset ended.

Each reset pin is synchronized in its own domain for assertion and release,
and the core reset is also synchronized into the fabric domain so that the
slave can answer ERROR while the core is in reset. Synchronous assertion
keeps ``in_tready`` and ``out_tvalid`` moving only on core clock edges, which
the parser and editor beside the engine need, at the cost of two core cycles
of reset latency. Every flop other than the synchronizers has a synchronous
reset or none, because the kit's scan flops have no asynchronous reset.

Full scan uses SDFH flops in chains of one clock domain each, at most 1,500
flops long, with no chain ending on a synchronizer's first stage. Clock gates
are ICGx1 cells behind the ``clock_gate`` wrapper, with their test enable on
``scan_en``. In ``test_mode`` the reset synchronizers are bypassed.

Floorplan
---------

Utilization here is standard-cell area over the core area outside the macro
and partition footprints. Aspect ratios are width to height. The sizes below
were derived from 0.12 to 0.17 um2 a cell and are re-derived from each
synthesis in the run records.

Session slice
~~~~~~~~~~~~~

The six 256-row macros stand in a row along the north edge as three facing
pairs, each pair sharing one pin channel of about 10 um: src0 and src1,
oth01 and oth23, src2 and src3. One macro of each pair is mirrored so that
both face their channel, and the stage C registers sit in the channel at the
macro pins. The row is 6 x 16.72 + 3 x 10 = 130 um wide, which with a column
for the west pins sets the width at about 140 um. The macros are 84 um tall,
and a strip of about 24 um along the south holds the rest of the logic,
which gives about 108 um and a ratio of 1.30. The age macro stands upright
in the south-west corner, mirrored so that its pins face east into the
strip, where stage B addresses it, stage E writes its stamps and the scanner
reads it. It rises about 8 um above the strip beside ``src0``. Turned on its
side to fit the strip, its pins would stand 0.024 um apart, which no via can
reach, and a strip tall enough for it upright would leave the cells at about
36% of the free core. The routed outline is 143.6 x 110.4 um
(runs/slice_route_2).

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - outline 140 x 108
     - 15,120
   * - six fakeram_256x128
     - 8,427
   * - fakeregfile_128x64
     - 281
   * - area for cells
     - 6,412
   * - cells at 53%
     - 3,398, about 24,000 cells at 0.14 um2

The pins face west, with the clock pin at the south end of the west edge
and the signal pins from about 35 um up, above the age macro.
The request and response registers stand at the west edge.

Top
~~~

The slices form a 2 x 2 cluster at the east with 12 um channels between
them. NW and NE are placed at R0 and SW and SE are mirrored about the x axis,
so that every slice's pins face west and every slice's clock pin sits on the
horizontal channel. A 12 um channel runs along the north edge. The cluster
is 2 x 140 + 12 = 292 um wide and 2 x 108 + 12 + 12 = 240 um tall. A band of
92 um to the west holds the top's logic and macros, which gives 384 x 240 um
and a ratio of 1.60.

The stream pins, the ingress and egress stages and the header park are at
the band's south end, the rebuild above them, and the reverse map and the
allocator face the slices at mid height. The AHB pins and the slave are on
the west edge. The west slices face the band directly. Each east slice has
its own route: NE's buses run up the vertical channel and west along the
north channel, and SE's run up to the cross and west along the horizontal
channel.

The top's own cells measure 5,840 um2 at the floorplan with the scan flops
swapped in, and the slices and macros cover 67,856 um2. At 52% the core
may hold only 11,231 um2 beyond them, so at 1.6:1 the die can be at most
222.5 um tall, against 220.9 um for two slices stacked. The table gives each
arrangement of the same parts, as measured in runs/top_utilization_1.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Die (um)
     - Die area (um2)
     - Utilization
     - What rules it out
   * - three 12 um channels (A0)
     - 392.7 x 245.4
     - 96,377
     - 20.6%
     - nothing, it routes
   * - north and horizontal channels at 9.72 um
     - 385.8 x 241.1
     - 93,015
     - 23.4%
     - nothing, it routes at global route, but the outline is frozen for A0
   * - channels at the width of their tracks (7.83 and 7.56 um)
     - 379.3 x 237.1
     - 89,916
     - 26.7%
     - global route overflows on 1,136 gcell edges
   * - north channel for the clock trunk alone (2.16 um)
     - 377.1 x 235.7
     - 88,895
     - 28.0%
     - 693 nets on 697 tracks of the horizontal channel, 4,641 gcell edges
       over
   * - slices abutted, band to the west
     - 356.8 x 223.0
     - 79,581
     - 50.6%
     - no wire reaches the east slices' west pins, only M7 (north and south)
       crosses a slice, and the clock has no path from its corner
   * - band between the slice columns, 12 um north channel
     - 375.4 x 234.6
     - 88,082
     - 29.2%
     - an 88 um channel between partitions, and AHB cut off from the band

A 12 um channel offers 697 tracks on M2, M4 and M6 (22.2, 20.8 and 15.6 per
um). The north channel carries 451 nets and the horizontal one 407. At
9.72 um the north channel's nets take 79% of its tracks and still route,
and at 7.83 um (98%) global route overflows. Even abutted slices miss
52%, because the mirrored slices' track offset (0.81 um) and the step
between the slices (1.08 um) make the die 0.5 um too tall. The A0 layout
keeps its outline, and the top's utilization stands as a listed miss with
its measured figure.

Channels
~~~~~~~~

A slice has about 430 signal pins: 177 for the shared request bus, 168 for
its response bus and about 85 for credits, port hand-outs, commits, frees,
the tick, timeouts, flush, scan and reset. Along a 12 um channel the top has
three horizontal layers within M7 (M2, M4 and M6). Counted on the kit's
track grid, an 11.88 um channel offers 697 horizontal tracks: 22.2 per um on
M2 (one track of each row lies under the rail), 20.8 on M4 and 15.6 on M6.
In the routed A0 layout 415 wires cross the middle of the north channel
(140 on M2, 154 on M4 and 121 on M6), which is 60% of its tracks. The
vertical channel offers M3, M5 and M7 likewise. Narrowed to 9.72 um, the
channels still routed globally at 79% of their tracks, and at 7.8 um they
overflowed (``runs/top_utilization_1``).

Clock structure
---------------

The core clock enters at the northeast corner from the chip's spine, which
the neighbouring engines also tap. Its trunk runs west along the north
channel (about 146 um), down the vertical channel to the cross (about 120 um),
where the NE and SE clock pins sit, and on along the horizontal channel to the
band's edge (about 146 um), where the NW and SW clock pins and the band's
root sit. The trunk has its own buffers and a rule of double width and
spacing on M6 and M7. The farthest register is about 600 um of trunk and tree
away, so the plan aims at 450 ps of insertion delay (limit 595 ps) and 60 ps
of skew (limit 100 ps) across both levels.

OCV on the trunk eats hold on short paths between the top and the slices. At
5% of the uncommon clock path, the west slices, whose common point is the
band's root, see about 15 ps, and the east slices, whose common clock ends at
the cross, about 25 ps. The slice's port budgets give interface paths that
hold allowance.

Power grid and IR drop
----------------------

The slice's grid uses M1 rails and M5 and M6 straps, with its supply pins on
M6. The top adds M8 and M9 straps fed at points on a 50 um grid standing for
the chip's bumps, and M7 carries only vias down to the slices' pins. The
specification's 3% static drop is shared as 2.0% at the top and 0.9% in each
slice, because the drops of the two levels add. At the TT supply of 0.7 V
that is 14 mV and 6.3 mV. The macros' power for the analysis is 2.0 mW for
each 256-row macro and 1.0 mW for each register file (estimates).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - period
     - 1111 ps, 30 ps setup and 5 ps hold uncertainty, 5% OCV, about 900 ps
       of logic and wire in slice stage D
   * - top ports
     - ingress inputs 450 ps, egress outputs 500 ps, each ready with its
       stream's other figure, AHB 1.25 ns, minimum 0
   * - slice ports
     - derived from the top's floorplan, registered at both ends
       (constraints/nat64_slice.func.sdc)
   * - cells
     - slice 21,000 planned, top 16,000, about 100,000 placed in all
   * - throughput
     - one header a cycle offered, 0.95 sustained at a tracking depth of 7
       to 12, 0.90 at 6
   * - power
     - about 160 mW an engine at TT, about 1.8 W/mm2
   * - B0 room
     - 2% new cells and 3% moved cells per level

Throughput
~~~~~~~~~~

With uniform flows each slice receives a quarter of the requests. A request
holds one of its slice's ``TRACK_DEPTH`` credits from dispatch until its
entry has retired and its response has been taken, about 11 cycles (one to
reach the slice, six inside it, one in the response skid buffer, one or two
to retire and one for the credit to return). A slice therefore holds about
2.75 credits on average, and the queue stops only when a burst puts more than
``TRACK_DEPTH`` requests for one slice into one round trip, which at a depth
of 8 happens in well under 1% of cycles and at 6 in about 3%.

The reverse map has one port. It takes one read for each inbound header and
two cycles for each commit, so the sustained rate holds while the inbound
share plus twice the share of new flows stays below 0.95 accesses a cycle.
At 10% new flows that allows up to 75% inbound traffic. The workload runs 50%
inbound, and an inbound-heavy run reports its own figure.

A slice with a bucket write or an eviction waiting gets one idle cycle after
at most 15 requests in a row, which costs nothing with uniform flows because
every slice is idle three cycles in four.

Placed size
-----------

Layout adds cells to each netlist: port buffers, the clock tree, repeaters
for slew and load, delay cells for hold, and tie cells. The table gives the
final A0 layouts of release 1.2 (``runs/release_6``) by cause, counted by
``checks/placed_cells.py`` without taps and fill, beside release 1.1
(``runs/placed_size_1``).

.. list-table:: Final A0 cells by cause
   :header-rows: 1

   * - Cause
     - Slice 1.1
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - synthesized cells
     - 20,395
     - 20,299
     - 30,256
     - 31,166
   * - slew, load and length repair
     - 1,997
     - 6,358
     - 5,389
     - 12,753
   * - placement repeaters
     - 10,414
     - 1,539
     - 11,268
     - 372
   * - hold cells
     - 1,684
     - 840
     - 3,632
     - 4,035
   * - clock tree and trunk
     - 405
     - 403
     - 1,063
     - 542
   * - port buffers and interface repeaters
     - 403
     - 427
     - 1,987
     - 2,034
   * - tie cells and rebuilt logic
     - 132
     - 132
     - 515
     - 385
   * - placed cells
     - 35,430
     - 29,998
     - 54,110
     - 51,287
   * - standard-cell area (um2)
     - 4,894.5
     - 4,624.1
     - 8,004.0
     - 7,853.7

The synthesized cells keep their count but take more area once placed: the
scan swap replaces every flop with its scan twin (385 um2 in a slice,
767 um2 at the top), and repair sizes some cells up. The top's netlist has
811 more cells in 1.2, since synthesis reads the slice's new timing views.

Each remaining cause is needed:

- Slew and load repair holds every data net to the 90 ps limit of B0, so
  that the B0 ECO has no slew to mend. In the slice these buffers drive the
  response selects, the scan enable tree and the nets to the macros and
  ports; at the top most of them repeat nets of one to eight sinks across
  the die, between the slices, the ports and the top's units. Aiming at
  90 ps from placement on, and giving nets over 100 um the upper layers,
  saved nothing beyond what a placement seed moves (``runs/recovery_2``).
- The placement repeaters that stay are those on paths within 100 ps of
  failing when placement ends; the others are taken out, and repair on the
  legal placement rebuilds what slew needs (``runs/recovery_1``).
- Hold cells stand mostly on input paths. The slice's inputs may change
  25 ps before the mean clock arrival. The top repairs the registers behind
  its inputs to 30 ps of hold uncertainty, since flat timing across both
  levels times them from a mean arrival 17 ps earlier at FF than the top's
  own, and B0 adds 10 ps. The chains are stitched again by clock leaf
  behind the tree, so that scan links seldom need one.
- The port buffers keep every port off logic, so that a port's load and
  drive are the same in every run, and the interface repeaters carry the
  top's buses along their channels.

Release 1.2 aimed at 1.4 times the synthesized cells (slice 29,373, top
42,500), a standard-cell area 10% below release 1.1 (slice 4,405 um2, top
7,204 um2) and no more standard-cell power than release 1.1. These were
aims of the recovery, not targets of the specification, and neither level
reaches the first two: the slice misses them by 2% and 5%, the top by 21%
and 9%, for the causes above. They are recorded as missed and do not bar
the sign-off. ``checks/placed_cells.py`` still gives the cells and area of
every stage by cause, and fails only on a cell that no step accounts for.

Spare cells
-----------

Both levels carry spare cells, so that a functional fix after B0 can be
made in the metal layers alone. Such a fix adds a few gates to a few tens
of gates beside a register group: a changed enable or select, a term
added to a decode, a counter bit gated, or a flag inverted. Its new paths
are short and may miss hold at FF, which a metal-only fix can mend only
with delay cells that already stand nearby. Revision B1 of the top, for
example, builds a fix of 12 to 40 gates beside the register unit
``u_engine_registers``. The spares are laid out for any register group,
not for that fix.

Mix
~~~

The spares stand in groups, each with one cell of every kind below and a
tie cell. The logic kinds are LVT, which is free under the specification
and leaks little while the spares are idle. The delay cells are RVT, for
the longest delay per cell. No kind is a flop. A spare flop would hang a
dont_touch clock pin on the tree, which stops the tree builder, and would
have to be kept out of the scan chains, so a fix that needs a register
takes one of the design's own behind a spare mux. ASAP7 has no 2-input mux cell, and the ``ao22`` cell
stands in for one, with the group's inverter driving the complement of
the select.

.. list-table:: One spare group (load within 90 ps of output slew at SS, 20 ps input slew)
   :header-rows: 1

   * - Kind
     - Master
     - Area (um2)
     - Load within 90 ps
   * - ``inv``
     - ``INVx6_ASAP7_75t_L``
     - 0.117
     - 44 fF
   * - ``buf``
     - ``BUFx8_ASAP7_75t_L``
     - 0.175
     - 55 fF
   * - ``nand2``, ``nor2``
     - ``NAND2x2``, ``NOR2x2`` (LVT)
     - 0.146 each
     - 14 and 15 fF
   * - ``and2``, ``or2``
     - ``AND2x4``, ``OR2x4`` (LVT)
     - 0.146, 0.117
     - 29 fF
   * - ``xor2``, ``xnor2``
     - ``XOR2x2``, ``XNOR2x2`` (LVT)
     - 0.160 each
     - 15 fF
   * - ``ao22`` (mux)
     - ``AO22x2_ASAP7_75t_L``
     - 0.146
     - 15 fF
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1`` (LVT)
     - 0.117 each
     - 7 fF
   * - ``hb1`` to ``hb4``
     - ``HB1xp67`` to ``HB4xp67`` (RVT)
     - 0.058 to 0.102
     - 41 to 91 ps of delay at SS, 20 to 45 ps at FF
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 0.044
     - holds every input of the group low

A wire on M2 to M4 adds about 0.18 fF/um, so the buffer drives about
280 um within the B0 slew limit and the inverter about 220 um, while the
gates drive local nets of up to about 70 um. A fix that reaches a few
hundred microns drives its long net through the group's buffer or
inverter. A group takes 1.910 um2 and leaks 12.8 nW at TT (the Liberty
average over input states).

The B1 ECO of the top takes 35 spares from 15 groups (``runs/eco_b1_2``).
Where its patch taps a net for three or more gates, or taps a weak driver
far from the changed registers, it drives that net again through a group's
buffer. Each group holds one spare of a kind, and the twelve counter bits
take thirteen ``ao22`` cells, so the last ones stand up to 96 um from their
registers.

Pattern and count
~~~~~~~~~~~~~~~~~

The groups are spread over the free rows of each level, never over a
macro, a slice or a halo. A group stands wherever no other group lies
within one pitch, measured along x plus y as the wires run. In open rows
that gives a staggered lattice in which every site lies within about half
a pitch of a group, and each channel narrower than the pitch gets a group
every pitch along it. The pitch is set for about 1% of each level's
standard-cell area in release 1.2.

.. list-table:: Spare groups by level (place stage, runs/spares_1)
   :header-rows: 1

   * - Level
     - Free rows
     - Pitch
     - Groups
     - Area
     - Share of release 1.2 cell area
     - Leakage at TT
   * - ``nat64_slice``
     - 6,153 um2
     - 30 um
     - 26
     - 49.7 um2
     - 1.07% of 4,624.1 um2
     - 0.33 uW
   * - ``nat64_engine``
     - 25,778 um2
     - 46 um
     - 43
     - 82.1 um2
     - 1.05% of 7,853.7 um2
     - 0.55 uW

Each master therefore appears 26 times in a slice and 43 times at the
top. In the A0 layouts every register lies within 29 um of a group in a
slice and within 32 um at the top, measured along x plus y. Within 60 um
of the middle of ``u_engine_registers`` the top has 7 groups, which is 63
gates, 14 inverters and buffers and 28 delay cells, enough for a fix of 40
gates that needs up to seven of any one kind. A gate 60 um from its load
adds about 11 fF, within what the gates of the table drive.

Placement
~~~~~~~~~

``flow/scripts/spares.tcl`` puts the groups in after global placement,
before legalization, with the pitch of ``flow/<level>/place.tcl``. It finds
the free sites by query (rows less fixed cells, macros and hard
blockages), places each cell fixed on the free site nearest its group's
point, and the legalizer then moves the placed cells off them. Every spare
is named ``spare_<group>_<kind>`` with a four-digit group index (for
example ``spare_g0014_nand2``). The tie cell of a group is
``spare_<group>_tie``, and its net ``spare_<group>_tie_net`` ties every
input of the group. The net cannot take the cell's own name, since the
sign-off extraction then takes the net's nodes for the cell's pins and
leaves the net unannotated. Outputs have no net. Spares and tie nets are marked
dont_touch, so no repair of A0 or B0 uses, sizes, moves or removes them,
and every stage stops if a spare differs from the place stage's record
(``spares.tsv`` in each stage folder). A fix takes a spare by moving its
inputs from the tie net to the fix's nets and giving its output a net.

Verification
------------

Two Murphi models check the top-to-slice messages and the slice pipeline
(:doc:`models`). They made the plan settle thirteen rules, which that
document lists and which bind the RTL: among them, the enable sweep ends
only once every tag is free, a slice stays busy after a flush until its free
credit is back, a waiting insert re-reads the pool-empty flag every cycle
and counts as in flight for the retirement rule, the other-fields word is
built from the latest-built write of that word still in the table, and a
follower of a failed insert writes no stamp, bucket or commit. A Python reference model follows :doc:`interface` and writes
the project's own test cases (:doc:`model`). The self-checking testbench
drives the top from the specification (:doc:`verification`). Findings of the
plan's reviews and the test or run that covers each are listed in
:doc:`design_review`.
