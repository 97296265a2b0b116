Top slew on the south-east request wires
========================================

The top's sign-off failed max transition on three request pins of the
south-east slice (:doc:`top_signoff_fixes_1`):

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst load_slew16348/A 0.1331 ns (at most 0.12),
        rebuffer13374/A 0.1319 ns (at most 0.12)

Cause
-----

The request bus and the shared settings reach every slice from one net. The
south-west and south-east slices are both mirrored, so a bus bit has its pin
at the same height on both, for example ``req_key[145]`` at y = 18.1 um. The
shortest tree for such a net runs straight from the south-west pin to the
south-east pin, through the south-west slice. The repairs place their
buffers along that tree, and legalization puts them at its two legal ends:
one at the band's edge near x = 90 um and one at the foot of the vertical
channel near x = 240 um. The router then joins the pair along the 0.8 um
strip below the south-west slice, about 150 um of M4 with no row under it,
so no further repeater can stand there. The flow reads that wire in short
pieces and finds it under its 90 ps aim, while sign-off keeps it as one
resistor and reads 121 to 136 ps. A routing blockage over the strip alone
would not help, because the repairs place buffers by pin geometry and not by
the routes: they would still land at the same two places, and the wire
between them would only get longer, as keeping the nets on M6 and M7 did.

Fix
---

Each input of the south-east slice is now cut once at placement, with a
BUFx6f in the vertical channel 6 um below the cross
(``flow/nat64_engine/repeaters.tcl``), as the north-east slice's nets
already are at the north channel's corner. The shared net then ends at the
cross side of the south-west slice, its tree runs along the horizontal
channel, and any repeater that the repairs add stands in the channel's rows.
The south-east outputs reach the band at the channel's height and need no
cut. 215 inputs are cut, and no wire uses the strip on the routed top. The
horizontal channel carries 407 nets at global route, all of them to the
south-east slice.

The new layout exposed a hold miss of 2.1 ps at FF in the shift mode, from
``core_rst_n`` to ``u_engine_control.clear_pending``. In test mode the
reset synchronizers pass the pin straight to the registers' reset logic.
The flow repairs hold under the functional constraints, which hold test
mode low, so it never saw that path. The shift-mode hold checks that the
repairs add (``add_shift_hold_checks`` in
``flow/nat64_engine/clock_tree.tcl``) now also free test mode.

Two placements of the cut failed before this one:

- Both directions cut, at the cross and at the band's edge on the
  horizontal channel, as for the north-east slice. The 422 repeaters filled
  the channel's mouth, which the clock taps and the response skid registers
  already crowd. The band's clock tap was placed 54 um from its spot, and
  detailed routing stopped at its 15-minute limit with 255 markers, 224 of
  them at x = 85 to 100 um and y = 110 to 130 um. Setup missed by 126 ps on
  the extracted wires of that stage. The run was stopped in the routed repair.
- Both directions cut, 6 um below the cross and 20 um inside the horizontal
  channel. The south-east response skid registers followed the repeaters
  into the channel's west end, and 562 nets crossed the mouth against 509
  on an earlier layout. Detailed routing ended at its limit with 19 markers
  at the west slices' corners beside the mouth. The routed repair left 9,
  among them shorts, and the extraction refused the database.

Results
-------

Each column is a ``make layout`` of the top on the earlier synthesis netlist
(30,187 cells, synthesized with the slice's slow view), judged by
``signoff run signoff/nat64_engine.toml --only parasitics,electrical,timing``.
The first column is the delivered layout of :doc:`top_signoff_fixes_1`.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Inputs cut
     - Inputs cut, test mode free
   * - slew over 120 ps, SS
     - 3 pins, 133.1 ps
     - none, 85.4 ps worst
     - none, 84.3 ps worst
   * - slew over 120 ps, TT and FF
     - 3 pins each, 128.1 and 125.5 ps
     - none
     - none, 75.3 and 72.4 ps worst
   * - worst setup (ps)
     - 33.7
     - 22.2
     - 36.0
   * - worst hold, all modes (ps)
     - 5.3
     - -2.1
     - 1.0
   * - router markers
     - 0
     - 0
     - 0
   * - nets in the strip
     - 12
     - 0
     - 0

In the last column the worst setup path runs from ``u_dispatch.req_key[47]``
to ``u_slice1/req_key[47]``, and the worst hold path from ``scan_in[23]``
into ``u_fabric_reset_sync.first_stage`` at FF in both modes. The reset
path that missed is no longer among the worst. The parasitics, corners,
clocks, constrained, exceptions and sdc checks pass on both new layouts:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 311 s
   FAIL  electrical   13 of 14 items passed, 310 s
           fail pending/slew/*: nothing fails under the pending row
           nat64_engine:electrical:slew/*: remove the row
   figures: period_ns=1.111 setup_slack_ns=0.036033 hold_slack_ns=0.000964

The electrical check now fails only on the pending row of this miss, which
has to go.

Not checked
-----------

The layout of the first column was not rebuilt from the current scripts,
and its figures come from the run of :doc:`top_signoff_fixes_1`. Only the
checks above were run. The rtl, equiv, gatesim, structure, routing,
antenna, power, ir, drc and lvs checks were not run on the new layout. The
hold margin fell from 5.3 to 1.0 ps, on a scan input path that the repairs
check at the constraints' 5 ps of uncertainty alone. The floorplan check
follows only the north-east nets through their repeaters and has no test of
the south-east cut. In both new layouts the band's clock tap stands about
30 um from its spot at the mouth, where the band's cells stand dense.
The clocks check passes, but the band's registers spread 47.5 ps at SS
(16.1 ps on the earlier layout), and both levels 54.4 ps.

The full sign-off run of the rebuilt top, on the current synthesis netlist,
is recorded in :doc:`top_signoff_3`. It ran every check above that was left
out here, and passed all of them.
