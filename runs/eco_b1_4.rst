Top B1 ECO, buffered carry tap, fourth run
==========================================

This run looks for the causes of the setup and slew misses that
``runs/eco_b1_3`` left on revision B1 of the top. It keeps one fix, a spare
buffer at a weak tap on a path of little slack, and records a placement of
the patch by function that was tried and not kept. You run it with
``make layout-b1 B1_PARASITICS=build/signoff/nat64_engine_b0/parasitics``
and judge it with ``signoff run signoff/nat64_engine_b1.toml --only
logic,timing,layout --out build/signoff_b1 -j 4``.

The trial figures come from the patch step's estimate at SS (new wires at
0.2 fF/um) and from the layout step's report on the router's own extraction
(``build/nat64_engine/b1_report/report.log``). On that extraction the flow
of ``runs/eco_b1_3``, run again here, gives -79.6 ps and 180 slew and
capacitance misses, where sign-off measured -73.0 ps and 169 slew misses.

Causes
------

Counter 9's bits 1 and 2 tap ``_0482_`` and ``_0485_``, the carry and sum
of the expiry adder, which B0 drives with an ``FAx1`` and an ``INVx1`` on
the carry chain into ``count[31]``. With the patch's wires on them, the two
cells drive 12.0 and 11.3 fF, and the slow slew passes down the chain.

.. code-block:: text

   3   11.9890    0.1769    0.0916    0.7300 v u_engine_registers._2264_/CON (FAx1_ASAP7_75t_SL)
   3   11.2851    0.0976    0.0580    0.8207 v u_engine_registers._2266_/Y (INVx1_ASAP7_75t_SL)

The only spare buffer within 20 um of that adder is in group g0014, and the
flow gave it to the reset copy, which feeds 13 gates and has slack to
spare.

Each spare group holds one cell of a kind. The patch joins every register's
old next state with its set term in a tied ``AO22x2`` (old OR x AND y), so
the twelve changed registers compete for five near ``AO22x2`` cells, in
groups g0009, g0012, g0013, g0014 and g0022 (the one in g0010 is left out,
since the router left markers at it). Counter 9's three bits take four of
them, and counters 0 to 7 get theirs from 54 to 96 um away. The worst slew
misses lie on those long nets.

The patch step also reads the cells' places under the layout's names, in
which brackets are escaped (``g_counter\[9\]``), and looks them up under the
netlist's names, which have none. No changed register is found, so each is
taken to stand at the die's origin, and the choice among copies of a net by
distance, like the weight of a candidate patch by the distance of its
spares, is measured from that corner. The layout step picks the spares
itself from each register's real place, so the distances in the spares
lists are right.

Buffered carry tap
------------------

``flow/scripts/eco_b1.tcl`` now gives a tapped net a spare buffer beside its
driver when the driver is x1 or weaker, the net lies on a path of under
100 ps of setup slack, and a spare buffer stands within 20 um. Such nets
take the buffers first. The adder's sum gets g0014's ``BUFx8``, which adds
0.8 fF on the chain in place of two gate inputs and their wires, and the
reset copy moves to g0012's. The carry stays tapped.

.. code-block:: text

   eco b1: spare_g0014_buf (BUFx8_ASAP7_75t_L) drives u_engine_registers._0485_ again as eco_b1_tap_1 for 2 gates
   eco b1: the nearest spare buffer stands 36.9 um from the weak driver of u_engine_registers._0482_, which stays tapped
   eco b1: after the patch 176 slew and 1 load misses, setup -65.2 ps at the slow corner (estimate)
   eco b1: 35 spares taken, 94 nets to route

The patch itself is the one of ``runs/eco_b1_3``. ``runs/eco_b1_4_spares.csv``
lists the 35 spares taken (30 gates and 5 buffers), written from
``build/nat64_engine/b1/work/spares_used.tsv`` with a header. They come from
13 groups, and the gates stand 42 um from their target on average and 96 um
at most.

The router routes 167 nets: the 30 nets that the spare gates drive, 5 tap
nets, 13 tie nets, 46 existing nets that gain a spare input or lose a
register's data pin, and 73 held nets that cross a taken spare.
``signoff/nat64_engine_b1.toml`` sets the ``nets_rerouted`` goal to 167.

Placement by function, not kept
-------------------------------

A trial, with the buffer rule above, placed each register's patch on the
nearest free spares that give its gates' functions, a NOR2 or INV spare as well as a tied AOI21. Where a
gate's own kind stood more than 30 um farther than a pair of other kinds,
it built the gate from that pair, found by an exact search over the gate's
own inputs, and proved the placed patch again. The longest patches were
placed first, and the layout step took the planned spares. Later steps of
the trial read the places under the netlist's names, weighed the candidate
patches without the distance of their spares, and took a copy of a net in
its own polarity first, since the nearest reset copy (``net20110``) is
inverted and the set terms of counters 2 and 7 grew to six and seven gates
on it.

.. list-table::
   :header-rows: 1

   * - Layout
     - Spares
     - Setup SS, estimate (ps)
     - Slew and load misses, estimate
     - WNS, router's extraction (ps)
     - Slew and load misses, router's extraction
   * - ``runs/eco_b1_3``
     - 34
     - -76.8
     - 181
     - -79.6
     - 180
   * - By function, places at the origin
     - 45
     - -70.0
     - 169
     - not recorded
     - not recorded
   * - By function, real places
     - 51
     - -171.2
     - 272
     - not recorded
     - not recorded
   * - By function, real places, own polarity first
     - 47
     - -214.3
     - 204
     - -126.3
     - 205
   * - This run
     - 35
     - -65.2
     - 177
     - -44.2
     - 169

With the origin as every register's place, the trial put gates up to 166 um
from their register. With real places, counter 9's patches, placed first,
take the near groups' ``AO22x2``, ``AND2x4``, ``AOI21x1`` and ``INVx6``
cells. Counters 1, 4, 5 and 7 then find their ``AO22x2`` 67 to 85 um away
and no nearer pair to build it from, and the layout step's own repair
attempts take spares planned for later registers. Counter 6 ended at
-214.3 ps on its data pin in the estimate. The trial stands in the history
as one commit, and the next commit returns the flow to the choices of
``runs/eco_b1_3``, so the place lookup is still wrong.

Results
-------

Sign-off gives SIGNOFF FAIL on slack and electrical, as for
``runs/eco_b1_3``. Setup at SS rises from -73.0 to -25.1 ps and three
endpoints miss in place of six. The adder's inverter now drives 3.9 fF
and takes 28 ps in place of 58 ps, while the full adder's carry, still
tapped, drives 10.8 fF. Counter 8's bit 0 no longer misses.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 338 s
           fail slew/func/SS: 154 pins over; worst spare_g0016_ao22/B1 0.3158 ns (at most 0.09), spare_g0022_aoi21/Y 0.3093 ns (at most 0.09)
   FAIL  slack        35 of 36 items passed, 338 s
           fail setup/func/SS: -0.025067 ns (at least 0), binding_expired[1]$_DFF_P_/QN to u_engine_registers.g_counter[9].count[31]$_DFF_P_/D; 3 of 23005 endpoints miss, by 0.0526 ns in all

The three endpoints are counter 9's bits 31 and 30 (-25.1 and -4.3 ps)
and counter 5's bit 31 (-23.2 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - eco_b1_3
     - This run
   * - Registers whose patch is proved
     - 12 of 12
     - 12 of 12
   * - Spares taken
     - 34
     - 35
   * - Nets routed again (router's count)
     - 164
     - 167
   * - Router markers
     - 0
     - 0
   * - Setup WNS at SS, sign-off (ps)
     - -73.0
     - -25.1
   * - Setup TNS at SS, sign-off (ps)
     - -192.8
     - -52.6
   * - Endpoints missing setup
     - 6
     - 3
   * - Slew misses at SS, TT, FF
     - 169, 87, 48
     - 154, 84, 51
   * - Worst hold at sign-off (ps)
     - 5.0
     - 5.0

Size, structure, crossings, frozen, placement, grid, equiv, rtl,
parasitics, corners, power, macros, routing, ir and the constraint checks
pass.

.. code-block:: text

   SIGNOFF FAIL nat64_engine_b1 (not signed off): 18 passed; failed: slack, electrical; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

Not checked
-----------

Revision B1 is not signed off. Setup misses by 25.1 ps at SS and 154 pins
miss slew at SS, most of them on the long nets of the output gates of
counters 1 to 7. The decks and the design and bench checks were not run,
since the timing and electrical checks fail, and mutants, coverage,
gate-level simulation, goals and record checks were not run on B1. The
flow's equivalence step was not run on this layout. The trials of the
placement by function were judged by the patch step and the router's
extraction only, without sign-off.

The carry output of the full adder stays tapped, because the nearest spare
buffer other than g0014's stands 36.9 um from it. A step for counter 9 built
from the four event registers, or a patch of counter 9 that leaves the near
``AO22x2`` cells to counters 0 to 8, was not tried.
