Slice B0 ECO, first round
=========================

The ECO stage (``flow/scripts/eco.tcl`` with ``flow/nat64_slice/eco.tcl``)
was run on the slice's A0 routed database with the B0 constraints and
sign-off's SS and FF parasitics of that layout. It mends every hold endpoint
under 3 ps at SS or FF, with the shift enable free so that the scan links
and the functional paths are timed in one session.

Cause and fix
-------------

Under B0, five endpoints miss hold at FF (four scan links and the
``core_rst_n`` port path), and 26 more meet it by less than 3 ps. The stage
took them in order of slack:

- The port path's last cell, ``u_port_buffer._169_``, went from an SLVT to an
  RVT AND2x2 (hold -1.8 to +4.4 ps).
- A scan link whose load has a fill gap within 10 um got an
  ``HB1xp67_ASAP7_75t_L`` on the scan-in pin alone (17 links, each +9 to
  +11 ps). The cell goes into the nearest gap of fill, which is cleared for
  it, and every other cell stays locked.
- The west column beside the bucket macros has no fill gap within 20 to
  30 um of most of its registers, and a delay cell that far away broke the
  90 ps slew limit on both of its nets in an earlier trial (up to 185 ps).
  There the launching register goes from LVT to RVT where setup allows (six
  links, +8.5 to +9.7 ps each), or else the capturing register goes from RVT
  to LVT, which lowers its scan-in hold requirement by about 1 ps (five
  links). Both keep their footprints, so no cell moves and no wire changes.

Five endpoints stay under the 3 ps margin but above zero, because they have
neither a gap nor a swap that reaches it. The weakest is
``u_table.g_entry[10].u_entry.key[112]`` to
``u_table.g_entry[0].u_entry.key[109]/SI``, whose launching register is
already RVT.

.. code-block:: text

   eco round 1: 31 hold endpoints under 3.0 ps (worst -2.1 ps at FF), 0 slew misses; 17 added, 11 resized, 38 fill cleared, 34 nets rerouted, antenna 0; after it 2 endpoints under the margin (worst 1.9 ps at FF)
   eco round 2: 1.9 ps at FF left, no change reaches the margin, done
   eco: 17 added, 11 resized, 0 moved, 34 nets rerouted in 1 rounds; delay cells 149.3 um2, 3.05% of cell area

Results
-------

Before is sign-off's timing of the A0 layout under B0. After is sign-off's
timing of the ECO layout (``--only timing,frozen,routing,antenna,placement``
on a scratch B0 configuration with a ``[frozen]`` table against the A0 final
DEF). Slack in ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Hold before
     - Hold after
     - Setup before
     - Setup after
   * - func
     - SS
     - 12.5
     - 15.0
     - 20.7
     - 20.5
   * - func
     - FF
     - -2.1
     - 0.2
     - 181.6
     - 181.0
   * - shift
     - SS
     - 12.5
     - 15.0
     - 6109.7
     - 6109.5
   * - shift
     - FF
     - -2.1
     - 0.2
     - 6270.6
     - 6270.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Cells added (``checks/eco_changes.py``)
     - 17 (0.05%, limit 2%)
   * - Cells resized
     - 11
   * - Cells moved
     - 0 (limit 3%)
   * - Fill cells cleared and refilled
     - 38
   * - Nets rerouted
     - 34
   * - Delay cells, all HB cells of the level
     - 149.3 um2, 3.05% of cell area
   * - Slew over 90 ps
     - none (sign-off electrical passes)
   * - Antenna, router markers
     - 0, 0
   * - Sign-off checks
     - slack, electrical, parasitics, corners, routing, placement and
       frozen pass; antenna is N/A for the kit

The stage's own extraction read 1.9 ps at the weakest endpoint, and sign-off
reads 0.2 ps, so the slice meets B0 with almost no margin there.

Not checked
-----------

Equivalence, the bench on the ECO netlist, DRC and LVS were not run on this
layout. The scratch configuration's ``[frozen]`` start had to be the A0 DEF,
since sign-off's reader refuses the router's database.

Next round
----------

The weak endpoint needs either room in the west column or a slower launch.
The next round can let a few neighbours in that row give way for one delay
cell (counted as moved cells), or take the margin from the top's view of
the slice.
