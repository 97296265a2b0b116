Runs
====

Each row is one synthesis or layout run of a level. Synthesis slack is the
synthesis estimate of the layout at SS. Layout slack is at SS with scan
flops, clock gates, 5% OCV and the constraints' uncertainty, by ideal clocks
before the clock tree and propagated clocks behind it, where hold is the
worst of SS and FF. Placed and tree figures use placement parasitics,
global-route figures the routes' parasitics, and routed figures extracted
wires. Overflow is the global router's final overflow in tracks, and DRC the
router's count of markers. Area is the standard-cell area after placement and
repair, without taps up to placement and with them behind it, or the Liberty
area of the synthesized netlist's cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`slice_place_1`
     - nat64_slice
     - place
     - -8.8
     - -9.8
     - -32.9
     - not run
     - not run
     - about 3,730
   * - :doc:`slice_place_1`
     - nat64_slice
     - groute
     - -69.6
     - -470.8
     - -32.9
     - 0
     - not run
     - about 3,730
   * - :doc:`slice_place_2`
     - nat64_slice
     - place
     - 0.0
     - 0.0
     - -32.9
     - not run
     - not run
     - 3,807
   * - :doc:`slice_place_2`
     - nat64_slice
     - groute
     - -66.8
     - -737.7
     - -32.8
     - 0
     - not run
     - 3,807
   * - :doc:`slice_place_2`
     - nat64_slice
     - place, no sizing in placement
     - -236.1
     - -29,723
     - -33.0
     - not run
     - not run
     - 3,470
   * - :doc:`top_place_1`
     - nat64_engine
     - place, scan pins west
     - -420.7
     - -1,969.6
     - -6.4
     - not run
     - not run
     - about 7,650
   * - :doc:`top_place_1`
     - nat64_engine
     - place, scan pins by slice
     - -168.6
     - -928.8
     - -3.5
     - not run
     - not run
     - about 7,650
   * - :doc:`top_place_1`
     - nat64_engine
     - groute
     - -217.3
     - -1,511.4
     - -4.1
     - 0
     - not run
     - about 7,650
   * - :doc:`top_place_2`
     - nat64_engine
     - place
     - -64.1
     - -83.2
     - -2.9
     - not run
     - not run
     - 7,676
   * - :doc:`top_place_2`
     - nat64_engine
     - groute
     - -186.7
     - -406.3
     - -2.9
     - 0
     - not run
     - 7,676
   * - :doc:`scan_enable_free`
     - nat64_slice
     - place
     - -35.5
     - -35.5
     - -32.8
     - not run
     - not run
     - 3,811
   * - :doc:`scan_enable_free`
     - nat64_slice
     - groute
     - -143.0
     - -450.5
     - -32.8
     - 0
     - not run
     - 3,811
   * - :doc:`scan_enable_free`
     - nat64_engine
     - place
     - -82.1
     - -122.6
     - -2.9
     - not run
     - not run
     - 7,661
   * - :doc:`scan_enable_free`
     - nat64_engine
     - groute
     - -67.0
     - -271.3
     - -2.9
     - 0
     - not run
     - 7,661
   * - :doc:`synth_slice_1`
     - nat64_slice
     - synthesis, XOR chains in text order
     - -170
     - not given
     - not timed
     - not run
     - not run
     - 2,820
   * - :doc:`synth_slice_1`
     - nat64_slice
     - synthesis, XOR trees
     - +4
     - not given
     - not timed
     - not run
     - not run
     - 2,769
   * - :doc:`synth_levels_1`
     - nat64_slice
     - synthesis, depth 8
     - +4
     - not given
     - not timed
     - not run
     - not run
     - 2,796
   * - :doc:`synth_levels_1`
     - nat64_engine
     - synthesis, depth 8
     - +2
     - not given
     - not timed
     - not run
     - not run
     - 5,129
   * - :doc:`synth_levels_1`
     - nat64_slice
     - synthesis, depth 10
     - +2
     - not given
     - not timed
     - not run
     - not run
     - 3,282
   * - :doc:`synth_levels_1`
     - nat64_engine
     - synthesis, depth 10
     - +18
     - not given
     - not timed
     - not run
     - not run
     - 5,330
   * - :doc:`slice_route_1`
     - nat64_slice
     - clock_tree
     - 0.0
     - 0.0
     - 0.1
     - not run
     - not run
     - 4,249
   * - :doc:`slice_route_1`
     - nat64_slice
     - global_route
     - -15.6
     - -18.3
     - -2.0
     - 0
     - not run
     - 4,264
   * - :doc:`slice_route_1`
     - nat64_slice
     - detail_route, final
     - 0.0
     - 0.0
     - -23.5
     - 0
     - 202
     - 4,264
   * - :doc:`top_clock_1`
     - nat64_engine
     - clock_tree
     - 0.0
     - 0.0
     - 2.6
     - not run
     - not run
     - 8,369
   * - :doc:`top_route_1`
     - nat64_engine
     - global_route, split by a wall
     - -6.1
     - -31.1
     - -7.5
     - GRT-0116
     - not run
     - first netlist
   * - :doc:`top_route_1`
     - nat64_engine
     - global_route
     - -41.0
     - -2,372.0
     - -3.8
     - 0
     - not run
     - 8,504
   * - :doc:`top_route_1`
     - nat64_engine
     - detail_route, final
     - 0.0
     - 0.0
     - -57.1
     - 0
     - 63
     - 8,504
   * - :doc:`extraction_1`
     - nat64_slice
     - detail_route of slice_route_1, wires read
     - 0.0
     - 0.0
     - -5.7
     - 0
     - 202
     - 4,264
   * - :doc:`extraction_1`
     - nat64_engine
     - detail_route of top_route_1, wires read
     - -4.2
     - not given
     - 2.0
     - 0
     - 63
     - 8,504
   * - :doc:`slice_route_2`
     - nat64_slice
     - place
     - 0.0
     - 0.0
     - -17.2
     - not run
     - not run
     - 4,458
   * - :doc:`slice_route_2`
     - nat64_slice
     - clock_tree
     - 0.0
     - 0.0
     - 6.1
     - not run
     - not run
     - 4,854
   * - :doc:`slice_route_2`
     - nat64_slice
     - global_route
     - 0.0
     - 0.0
     - 2.7
     - 0
     - not run
     - 4,858
   * - :doc:`slice_route_2`
     - nat64_slice
     - detail_route
     - 0.0
     - 0.0
     - 4.1
     - 0
     - 0
     - 4,858
   * - :doc:`slice_route_2`
     - nat64_slice
     - route_repair, final
     - 0.0
     - 0.0
     - 5.6
     - 0
     - 0
     - 4,912
   * - :doc:`top_route_2`
     - nat64_engine
     - global_route, repeaters placed after global placement
     - -135.3
     - -466.8
     - 3.1
     - 0
     - not run
     - earlier netlist
   * - :doc:`top_route_2`
     - nat64_engine
     - place
     - 0.0
     - 0.0
     - 13.4
     - not run
     - not run
     - 7,193
   * - :doc:`top_route_2`
     - nat64_engine
     - clock_tree
     - 0.0
     - 0.0
     - 2.9
     - not run
     - not run
     - 7,974
   * - :doc:`top_route_2`
     - nat64_engine
     - global_route
     - -6.1
     - -6.1
     - 2.8
     - 0
     - not run
     - 8,031
   * - :doc:`top_route_2`
     - nat64_engine
     - detail_route
     - 0.0
     - 0.0
     - 5.0
     - 0
     - 0
     - 8,031
   * - :doc:`top_route_2`
     - nat64_engine
     - route_repair
     - 0.0
     - 0.0
     - 0.8
     - 0
     - 0
     - 8,033
   * - :doc:`top_route_2`
     - nat64_engine
     - final
     - 0.0
     - 0.0
     - 5.1
     - 0
     - 0
     - 8,033
   * - :doc:`top_signoff_fixes_1`
     - nat64_engine
     - final
     - 0.0
     - 0.0
     - 8.0
     - 0
     - 0
     - not recorded
   * - :doc:`ir_1`
     - nat64_slice
     - final, new grid
     - 0.0
     - 0.0
     - 3.8
     - 0
     - 0
     - 4,896
   * - :doc:`ir_1`
     - nat64_engine
     - final, new grid
     - 0.0
     - 0.0
     - 10.3
     - 0
     - 0
     - 7,893
   * - :doc:`drc_1`
     - nat64_slice
     - final, supply via1 pads widened
     - 0.0
     - 0.0
     - 4.0
     - 0
     - 0
     - 4,943
   * - :doc:`slice_signoff_3`
     - nat64_slice
     - final, sign-off timing (setup +20.7)
     - 0.0
     - 0.0
     - 2.9
     - 0
     - 0
     - 4,894.5
   * - :doc:`top_signoff_2`
     - nat64_engine
     - final, sign-off timing (setup +38.7)
     - 0.0
     - 0.0
     - 1.8
     - 0
     - 0
     - 7,872.6
   * - :doc:`top_signoff_3`
     - nat64_engine
     - final, south-east cut, sign-off timing (setup +45.8)
     - 0.0
     - 0.0
     - 0.4
     - 0
     - 0
     - 8,036.2
   * - :doc:`release_1`
     - nat64_slice
     - final, sign-off timing (setup +20.7)
     - 0.0
     - 0.0
     - 2.9
     - 0
     - 0
     - 4,894.5
   * - :doc:`release_1`
     - nat64_slice
     - B0 ECO, sign-off timing with B0 constraints (setup +20.5)
     - 0.0
     - 0.0
     - 0.2
     - 0
     - 0
     - 4,895.5
   * - :doc:`release_1`
     - nat64_engine
     - final, sign-off timing (setup +75.3)
     - 0.0
     - 0.0
     - 8.3
     - 0
     - 0
     - 8,204.7
   * - :doc:`release_1`
     - nat64_engine
     - B0 ECO, no change, B0 constraints (setup +75.4)
     - 0.0
     - 0.0
     - 3.3
     - 0
     - 0
     - 8,204.7
   * - :doc:`release_2`
     - nat64_slice
     - B0 ECO at a 5 ps margin, B0 constraints (setup +20.6)
     - 0.0
     - 0.0
     - 0.2
     - 0
     - 0
     - 4,896.9
   * - :doc:`release_2`
     - nat64_engine
     - B0 ECO at a 5 ps margin, B0 constraints (setup +75.3)
     - 0.0
     - 0.0
     - 5.2
     - 0
     - 0
     - 8,205.0
   * - :doc:`release_3`
     - nat64_slice
     - final, sign-off timing (setup +20.7)
     - 0.0
     - 0.0
     - 2.9
     - 0
     - 0
     - 4,894.5
   * - :doc:`release_3`
     - nat64_slice
     - B0 ECO, sign-off timing with B0 constraints (setup +20.6)
     - 0.0
     - 0.0
     - 0.2
     - 0
     - 0
     - 4,896.9
   * - :doc:`release_3`
     - nat64_engine
     - final with the drain fix, sign-off timing (setup +34.5)
     - 0.0
     - 0.0
     - 3.6
     - 0
     - 0
     - 8,004.0
   * - :doc:`release_3`
     - nat64_engine
     - B0 ECO, B0 constraints (setup +34.5)
     - 0.0
     - 0.0
     - 4.9
     - 0
     - 0
     - 8,026.7
   * - :doc:`release_4`
     - nat64_slice
     - final, sign-off timing (setup +20.7), as release 3
     - 0.0
     - 0.0
     - 2.9
     - 0
     - 0
     - 4,894.5
   * - :doc:`release_4`
     - nat64_slice
     - B0 ECO, sign-off timing with B0 constraints (setup +20.6), as
       release 3
     - 0.0
     - 0.0
     - 0.2
     - 0
     - 0
     - 4,896.9
   * - :doc:`release_4`
     - nat64_engine
     - final, sign-off timing (setup +34.5), as release 3
     - 0.0
     - 0.0
     - 3.6
     - 0
     - 0
     - 8,004.0
   * - :doc:`release_4`
     - nat64_engine
     - B0 ECO, B0 constraints (setup +34.5), as release 3
     - 0.0
     - 0.0
     - 4.9
     - 0
     - 0
     - 8,026.7
   * - :doc:`recovery_1`
     - nat64_slice
     - route repair, placement repeaters over 100 ps of slack removed,
       setup sized first, scan order by clock leaf
     - 0.0
     - 0.0
     - 7.3
     - 0
     - 0
     - 4,624.1
   * - :doc:`recovery_1`
     - nat64_engine
     - route repair, the same, inputs repaired to 30 ps of hold uncertainty,
       pins as placed by the placer
     - 0.0
     - 0.0
     - 3.5
     - 0
     - 0
     - 7,940.7
   * - :doc:`release_5`
     - nat64_slice
     - final, sign-off timing (setup +14.9)
     - 0.0
     - 0.0
     - 7.9
     - 0
     - 0
     - 4,624.1
   * - :doc:`release_5`
     - nat64_slice
     - B0 ECO, sign-off timing with B0 constraints (setup +14.9)
     - 0.0
     - 0.0
     - 5.4
     - 0
     - 0
     - 4,624.1
   * - :doc:`release_5`
     - nat64_engine
     - final, pins of release 1.1, sign-off timing (setup +25.6)
     - 0.0
     - 0.0
     - 7.1
     - 0
     - 0
     - 7,873.9
   * - :doc:`release_5`
     - nat64_engine
     - B0 ECO, B0 constraints (setup +25.6)
     - 0.0
     - 0.0
     - 6.0
     - 0
     - 0
     - 7,873.9
   * - :doc:`release_6`
     - nat64_slice
     - final, sign-off timing (setup +14.9)
     - 0.0
     - 0.0
     - 7.9
     - 0
     - 0
     - 4,624.1
   * - :doc:`release_6`
     - nat64_slice
     - B0 ECO, sign-off timing with B0 constraints (setup +14.9)
     - 0.0
     - 0.0
     - 5.4
     - 0
     - 0
     - 4,624.1
   * - :doc:`release_6`
     - nat64_engine
     - final, BUFx16f band tap, sign-off timing (setup +25.4)
     - 0.0
     - 0.0
     - 9.1
     - 0
     - 0
     - 7,853.7
   * - :doc:`release_6`
     - nat64_engine
     - B0 ECO, B0 constraints (setup +25.4)
     - 0.0
     - 0.0
     - 6.1
     - 0
     - 0
     - 7,853.8
   * - :doc:`spares_1`
     - nat64_slice
     - final, with spares, sign-off timing (setup +19.8)
     - 0.0
     - 0.0
     - 9.5
     - 0
     - 0
     - 4,697.1
   * - :doc:`spares_1`
     - nat64_slice
     - B0 ECO (no change), B0 constraints (setup +19.8)
     - 0.0
     - 0.0
     - 4.5
     - 0
     - 0
     - 4,697.1
   * - :doc:`spares_1`
     - nat64_engine
     - final, with spares, sign-off timing (setup +8.3)
     - 0.0
     - 0.0
     - 8.1
     - 0
     - 0
     - 7,977.6
   * - :doc:`spares_1`
     - nat64_engine
     - B0 ECO, B0 constraints (setup +8.3)
     - 0.0
     - 0.0
     - 5.0
     - 0
     - 0
     - 7,977.7
   * - :doc:`eco_b1_1`
     - nat64_engine
     - B1 ECO on test spares, sign-off timing with B0 constraints
     - -677.4
     - about -2,100
     - 5.9
     - not run
     - 3
     - not recorded
   * - :doc:`eco_b1_2`
     - nat64_engine
     - B1 ECO on the real spares, sign-off timing with B0 constraints
     - -90.5
     - -329.6
     - met
     - not run
     - 1
     - not recorded
   * - :doc:`eco_b1_3`
     - nat64_engine
     - B1 ECO on the real spares with proved patches, sign-off timing with B0 constraints
     - -73.0
     - -192.8
     - 5.0
     - not run
     - 0
     - not recorded
   * - :doc:`eco_b1_4`
     - nat64_engine
     - B1 ECO with a spare buffer at the weak carry tap, sign-off timing with B0 constraints
     - -25.1
     - -52.6
     - 5.0
     - not run
     - 0
     - not recorded

Hold before the tree is listed for the record only, because the clocks stay
ideal until the tree is built. The routed rows of :doc:`slice_route_1` and
:doc:`top_route_1` were timed without wires, because the extraction never
reached the timer. :doc:`extraction_1` gives those layouts again with the
wires read. From :doc:`slice_route_2` on, hold is the worst of SS and FF
(and TT at the final stage) on extracted wires. The tree, global-route and
routed-repair stages report it with the B0 margins of the repairs still in
force (10 ps of hold uncertainty at the interface registers and macros).

The floorplan check (``checks/floorplan_targets.py``) passes every target
of the slice. The age macro stands upright off the rows, where its pins lie
on the M4 tracks and an M5 track runs just outside them (see
:doc:`slice_route_2`). On the top it fails only the starting utilization
(20.6% against 52%, fixed by the outline). Its bad input
``tests/cases/floorplan_targets/slice_bad.def`` fails 21 targets against the
current floorplan, as it should, and the top's channel split failed on the
earlier layout without it (see :doc:`top_route_2`).

Sign-off runs
-------------

Each full run of the sign-off command and of the project's own checks has
its record.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Verdict
   * - :doc:`slice_signoff_1`, :doc:`slice_signoff_2`
     - nat64_slice
     - FAIL
   * - :doc:`slice_signoff_3`
     - nat64_slice
     - FAIL on a pending row left with nothing to cover
   * - :doc:`slice_signoff_4`
     - nat64_slice
     - OPEN on mutants, figures recorded
   * - :doc:`slice_signoff_5`
     - nat64_slice
     - PASS
   * - :doc:`top_signoff_1`, :doc:`top_signoff_fixes_1`
     - nat64_engine
     - FAIL
   * - :doc:`top_signoff_2`
     - nat64_engine
     - FAIL on structure and two pending rows left with nothing to cover
   * - :doc:`top_slew_1`
     - nat64_engine
     - parasitics, electrical and timing only
   * - :doc:`top_signoff_3`
     - nat64_engine
     - OPEN on levels and record
   * - :doc:`top_signoff_4`
     - nat64_engine
     - PASS, figures recorded
   * - :doc:`own_checks_1`
     - both
     - every own check but the top's starting utilization and the ECO's
       changes, which cannot run before the ECO
   * - :doc:`release_1`
     - nat64_slice, A0 and B0
     - PASS, also with ``--release``
   * - :doc:`release_1`
     - nat64_engine, A0
     - PASS with ``--release`` (the recorded run left out the decks); own
       flat timing FAIL (-24.0 ps)
   * - :doc:`release_1`
     - nat64_engine, B0
     - FAIL on frozen and goals (unchanged database), then listed
   * - :doc:`release_2`
     - both levels, A0 and B0
     - PASS on all four with ``--release``, own checks but the top's
       utilization; RTL before the drain fix
   * - :doc:`release_3`
     - both levels, A0 and B0
     - PASS on all four with ``--release``, own checks but the top's
       utilization; release 1.0
   * - :doc:`release_4`
     - both levels, A0 and B0
     - PASS on all four with ``--release``, own checks but the top's
       utilization, the engine's views and their checks; release 1.1
   * - :doc:`release_5`
     - both levels, A0 and B0
     - A0 OPEN on the new area goals (FAIL with ``--release``), slice B0
       PASS, top B0 FAIL on one clock pin's slew; own checks but the listed
       ones and the top's clock tree; release 1.2, not signed off
   * - :doc:`release_6`
     - both levels, A0 and B0
     - A0 OPEN on the listed area goals (FAIL with ``--release``), B0
       PASS on both levels with ``--release``; own checks but the listed
       ones; release 1.2, not signed off
   * - :doc:`release_7`
     - both levels, A0 and B0
     - PASS on all four with ``--release`` once the recovery's aims left
       the bars; own checks but the listed top utilization; release 1.2,
       signed off
   * - :doc:`spares_1`
     - both levels, A0 and B0
     - timing, layout and logic only: 19 and 20 passed, the slice's B0
       FAIL on the frozen check of an unchanged database (then listed);
       own checks but the listed one; spare cells in both levels

Studies and probes
------------------

These records decided a plan or measured a margin without a layout or
sign-off verdict of their own.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - What it measured
   * - :doc:`recovery_2`
     - both
     - the top's band tap at BUFx12f, BUFx16f and BUFx24 for the clock
       slew at the band's root (BUFx16f taken), and two recovery changes
       not taken: B0's slew aim from placement on, upper layers for long
       nets
   * - :doc:`placed_size_1`
     - both
     - release 1.1's growth from netlist to placed cells by stage and
       cause, and which placement repeaters the paths needed
   * - :doc:`top_utilization_1`
     - nat64_engine
     - starting utilization of five arrangements, four of them taken to
       global route; best allowed and routable 23.4% with 9.72 um channels
   * - :doc:`b0_measure_1`
     - both
     - the A0 layouts of ``bf97a82`` under the B0 constraints: hold misses
       at FF only, 5 endpoints in the slice and 42 at the top, slew met
   * - :doc:`slice_mutants_1`
     - nat64_slice
     - the slice's own bench: mutants of the default draw and of seeds 1
       and 2, and its workload power against the engine's
   * - :doc:`slice_eco_1`, :doc:`top_eco_1`
     - both
     - the first ECO rounds: slice 17 added, 11 resized, 0 moved, hold at
       FF from -2.1 to +0.2 ps; top no change needed
   * - :doc:`engine_mutants_1`
     - nat64_engine
     - the engine's new order, latency and tick tests: mutants of the
       default draw and of seeds 1 and 2
   * - :doc:`slice_mutants_2`
     - nat64_slice
     - the slice's expiry and stale-index tests: mutants of the default
       draw and of seeds 1 and 2
   * - :doc:`flat_timing_1`
     - nat64_engine
     - the flat check's setup miss traced to the timer's joint-input model;
       with the sign-off timer's model the path reads +60.0 ps
   * - :doc:`eco_2`
     - both
     - the ECO with a 5 ps hold margin: slice 42 added, 22 resized, 0
       moved, hold at FF +1.9 ps; top 5 added, 1 resized, 0 moved, +5.7 ps
   * - :doc:`engine_mutants_2`
     - nat64_engine
     - the engine's freed-index and credit tests: mutants of the default
       draw and of seeds 1 and 2, coverage and the idle-slot watch
   * - :doc:`drain_hang_1`
     - both
     - a drain after a disable held forever by an insert that waits for an
       index; the allocator now reports the pool empty outside RUN
   * - :doc:`slice_mutants_3`
     - nat64_slice
     - the slice's follower, word-writer and held-commit tests: mutants of
       the default draw and of seeds 1 and 2, all three over the bars
   * - :doc:`views_1`
     - nat64_engine
     - the engine's abstract and timing views of both revisions against
       the routed layouts: every pin shape as routed, every view within
       0.84 ps of static timing; the views' delays come without derate
   * - :doc:`b1_function_1`
     - nat64_engine
     - revision B1's counter clear tests, which fail on the B0 RTL as they
       should and pass on B1, and B1's bench, coverage and mutants in
       sign-off
   * - :doc:`eco_room_1`
     - nat64_slice
     - the B0 ECO with spares leaves one scan link at +4.5 ps: a gap
       within 20 or 25 um, shifted rows and a sized-down neighbour tried,
       none taken; B0 equals A0
