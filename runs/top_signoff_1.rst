Top sign-off, first run
=======================

The first full run of the sign-off command on ``nat64_engine`` read the
routed top of :doc:`top_route_2` with the slice's views, against the RTL of
commit ``a08bc28``. The verdict was SIGNOFF FAIL with 16 checks passed:
lock, size, design, bench, coverage, placement, grid, lvs, corners, routing,
macros, constrained, exceptions, clocks, sdc and goals.

.. code-block:: text

   ERROR structure, crossings, equiv, rtl, power, ir, gatesim
         final.v:58750: ERROR: Cannot add cell `\clock_pad_band_1' because a
         signal with the same name was already created
   FAIL  parasitics  15 of 54335 loaded nets have no or partial parasitics:
         clock_pad_east_1, clock_pad_east_2, clock_tap_band, clock_tap_east,
         clock_tap_west and 10 more
   FAIL  slack       hold/shift/SS: -0.035876 ns, core_rst_n to
         u_core_reset_sync.first_stage/D
   FAIL  electrical  slew/func/SS: 1 pin over, rebuffer12536/A 0.1234 ns
   FAIL  drc         M6.W.2: 289, M7.W.2: 91, V1.S.3: 98
   FAIL  levels      the slice's run says FAIL
   OPEN  mutants

Diagnosis
---------

The trunk's buffers and the nets they drive carry the same names
(``clock_pad_band_1`` and so on). The netlist that sign-off writes then
declares a wire and a cell of one name, which its reader refuses, so every
check that reads the final netlist could not run, and the extraction did not
match those nets to their wires. The trunk script is to give its nets names
of their own.

The shift mode times ``core_rst_n`` as a tester input with a minimum of 0
ps, since the reset synchronizers are bypassed in test mode. The flow
repaired hold in the functional mode only, so the path from the pin to the
synchronizer's first stage kept a 36 ps miss. Hold repair is to read both
modes.

M6.W.2 and M7.W.2 limit the width of a wire on those layers to 640 nm. They
sit on the grid's straps and stacks in the band and over the slices' pins,
which the grid scripts draw wider. V1.S.3 is the same corner spacing of two
V1 vias that the slice shows (:doc:`slice_signoff_2`).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS
     - +40.8 ps
   * - hold slack
     - -35.9 ps (shift, SS), met in the functional mode
   * - clock latency and skew (the top's own registers)
     - 395 ps and 19 ps at SS
   * - clock slew
     - 49.0 ps
   * - die
     - 392.7 x 245.4 um
   * - placed cells
     - 51,896
   * - bench figures
     - 999.8 headers per 1,000 cycles, 990.5 at 75% inbound, TRACK_DEPTH 10
