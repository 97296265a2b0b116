Slice DRC, rule V1.S.3
======================

The second sign-off run of the slice (:doc:`slice_signoff_2`) failed one
deck rule that stock blocks do not break:

.. code-block:: text

   FAIL  drc    rule/V1.S.3: 30 of 'Min. corner-to-corner spacing between two V1
                instances, both without a 5 nm M2 end-cap : 30nm' at (122.08, 13.21),
                (2.75, 46.15), (2.75, 52.13) and 27 more
                note: the deck ran on 36 of the die's 180 windows

Run on the whole GDS, the flow's deck (``$FLOW_HOME/platforms/asap7/drc``)
found 48 such markers.

Cause
-----

Every marker pairs the outer cut of a supply via array with a bare V1
nearby. The grid joins the M1 rails to the M5 straps by stacked vias, and
the M2 pad of the stack ends exactly 5 nm past its outer V1 cuts. The deck
counts an end cap only where M2 reaches more than 5 nm past a cut, because
it shrinks and regrows the cap by 2.5 nm, so those cuts count as bare. A
bare V1 less than 30 nm away, corner to corner, then breaks V1.S.3.

Of the 48 partners on the whole die, 30 are router vias (VIA12) on the next
M2 track and 18 are pin vias of the QN output of a scan flop (SDFHx1,
SDFHx2). That pin has a via near each end, 36 nm inside the cell's edge, and
one of them comes 9 nm beyond an outer cut when the flop stands on one of
two sites at each strap. Six such flops are
request registers in the column at x = 2.538 um under the first strap,
which is why markers cluster on the west edge. No marker pairs two cells or
two router vias, and the port buffers hold no V1.

Fix
---

The placement stage (``flow/scripts/place.tcl``) now widens the M2
enclosure of every supply via1 to 10 nm past its outer cuts, before
anything is placed or routed. The outer cuts then carry an end cap, so the
rule that applies is V1.S.4 (27 nm), which the pin vias (28.5 nm) and the
router's vias meet. The router sees the wider pads and keeps its wires
clear of them.

A first attempt added the caps as separate M2 wires of the supply nets.
The deck passed, but the sign-off routing check found 90 M2 end-of-line
keepout markers (``Lef58EolKeepOut``) between those wires and signal wires
ending 36 nm beyond them, which the router had not reported. That run also
missed hold at FF by 0.6 ps. Widening the via itself keeps the router and
the checks on one geometry, and it passed both.

Results
-------

Both layouts come from the same netlist and scripts, except for the fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - V1.S.3, whole die, flow's deck
     - 48
     - 0
   * - V1.S.3, sign-off sample (seed 1)
     - 30
     - 0
   * - V1.S.3, sign-off sample (seed 2)
     - 22
     - 0
   * - Other markers of the deck's V0 to V3 sections, whole die
     - 16
     - 16
   * - Router markers
     - 0
     - 0
   * - Setup slack at SS (ps)
     - 12.3
     - 15.0
   * - Hold slack, worst of SS, TT and FF (ps)
     - 4.3
     - 2.5
   * - Standard-cell area (um2)
     - 4,912
     - 4,943
   * - Signal wire length (um)
     - 280,775
     - 283,434

The 16 other markers (M1.S.2, V0.S.1 and V2.M3.AUX.2) lie in rules that
stock blocks break too. Both sign-off samples pass drc, with the same rules
among the unjudged markers as before. Placement, grid, routing, LVS,
parasitics, slack, corners and electrical pass on the new layout. The flow
reports 4.0 ps of hold at FF, against 5.6 ps before, so hold margin is thin.

What was not checked
--------------------

- The whole-die run used only the deck's sections from V0 to V3, which
  hold every rule that reads V1 or M2. The full deck had not passed its
  front-end latch-up rule after 40 minutes on the whole die and was
  stopped, so the other rules were judged on the sign-off samples only.
  The sections ran in KLayout in batch mode from a run-time copy of the
  deck with four threads (``klayout -b -r COPY -rd in_gds=GDS -rd
  report_file=REPORT``).
- The IR-drop, power, bench and equivalence checks were not run again.
  The fix adds no cells and leaves the grid's straps as they were.
- The top level uses the same placement script and the same stacked vias.
  Its own sign-off run reports 98 V1.S.3 markers, and it has not been
  rebuilt with the fix.

Commands:

.. code-block:: text

   make layout-nat64_slice-final build/nat64_slice/final/nat64_slice.gds
   signoff run signoff/nat64_slice.toml --only drc -j 3
   signoff run signoff/nat64_slice.toml --only drc -j 3 --seed 2
   signoff run signoff/nat64_slice.toml -j 3 \
     --only placement,grid,routing,lvs,parasitics,slack,corners,electrical
