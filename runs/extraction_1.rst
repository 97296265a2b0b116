Timing on extracted wires
=========================

The routed figures of the first routed runs (:doc:`slice_route_1`,
:doc:`top_clock_1`, :doc:`top_route_1`) were timed without any wire. The
extraction kept its results for the database but never handed them to the
timer, which takes them only as SPEF, and the stage logs warned that the
placed design had no parasitics. A path report of the old routed slice
showed it plainly: the root clock buffer drove 2.3 fF, its pin load alone,
where the global routes had given 21.9 fF and the extraction, once read,
gave 15.6 fF.

That is why the clock latency seemed to fall from the global routes to the
routed design, why hold missed only "on extracted wires", and why the clock
slew seemed to pass there. The slice's timing views had the same fault, so
the top was balanced to a slice insertion of 183 ps.

Fix
---

Each routed stage now extracts, writes the SPEF into its own folder and
reads it at every corner of the session (``read_extracted_parasitics`` in
``flow/scripts/open.tcl``). The clock report of a routed stage runs after
that, and the slice's views read the extraction of their own session.

The estimates were a second cause of the gaps. With the kit's layer values
alone, the global routes of the old routed slice gave a mean register latency
of 312 ps at SS, against 282 ps once its wires were really extracted. The
flow now has the estimates follow the kit's extraction rules (hook
``layout_estimate_rules``, called after every ``set_wire_rc``), and the
same database then gave 282 ps on its global routes.

.. list-table:: Old routed slice, mean register latency at SS
   :header-rows: 1

   * - Parasitics
     - Layer values (ps)
     - Extraction rules (ps)
   * - placement estimate
     - 283.2
     - 277.7
   * - global-route estimate
     - 312.5
     - 281.6
   * - extracted, without wires (as reported)
     - 194.4
     - 194.4
   * - extracted, read into the timer
     - 282.4
     - 282.4

Read into the timer, the old routed top had its band registers at 461 to
535 ps, the slices' clock pins at 264 to 275 ps and a clock-net slew of
194 ps at ``clkbuf_2_4_0_clock_tap_band/A``. Its hold was +2.0 ps and its
WNS -4.2 ps, so the hold misses of the first records (-57.1 ps on
``scan_in[6]``) did not exist, while the clock slew did.

Since the estimates and the extraction agree, the figures of the tree stage
hold through routing. The runs in :doc:`slice_route_2` and
:doc:`top_route_2` show the tree, global-route and routed latencies within
about 20 ps of each other at both levels.

Unchecked
---------

The project's own clock and flat-timing checks read sign-off's extraction
and were not run on these layouts.
