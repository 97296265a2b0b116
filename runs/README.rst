Runs
====

Each row is one layout run of a level. Slack is at SS with scan flops, clock
gates, 5% OCV and the constraints' uncertainty, by ideal clocks before the
clock tree. Placed figures use placement parasitics, and global-route figures
the routes' parasitics. Overflow is the global router's final overflow in
tracks. Area is the standard-cell area without taps, after placement and
repair. Detailed routing has not run yet, so no run has a DRC count.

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

Hold is listed for the record only, because the clocks stay ideal until the
tree is built.

The floorplan check (``checks/floorplan_targets.py``) passes every target
of the slice. On the top it fails the starting utilization (23.7% against
52%, fixed by the outline) and chains 16 to 22 (1,506 to 1,507 flops against
1,500). Its bad input ``tests/cases/floorplan_targets/slice_bad.def`` fails
22 targets, as it should.
