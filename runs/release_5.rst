Release 1.2, first clean run
============================

Commit ``1ce7d21`` was cloned into a new folder with an empty build folder
and built by ``make -k -j 4 signoff SIGNOFF_RECORD=--record``, from 11:09 on
the machine's clock to 12:46, 1 h 36 min on 15 cores. The clone stayed on
``1ce7d21``: the commit was read at the start and at the end, and the work
tree differed at the end only in ``runs/signoff.csv``, which the run
records. CI (``.ci/run``) passed on a second clone of the same commit with
an empty home folder in 873 s, beside the run's first quarter of an hour.

``make`` ended with exit 2 before the B0 top's release run, its views, the
B0 own checks and ``make views``, because the B0 top's first run failed (see
below) and those targets follow it. The B0 views and own checks were then
made in the same clone, at the same commit, from the run's databases and
sign-off outputs (``make`` of the view files and ``make own-checks
REVISION=b0``); the B0 top's release run and ``make views`` were not run.

Two earlier runs were stopped. The first, of ``bcc2793``, was stopped after
15 minutes, when CI failed the floorplan check's scan enable tree: repair
had sized an inverter of that tree to ``CKINVDCx20``, which the check did
not follow (fixed in ``8dded12``). The second, of ``8dded12``, ended its A0
runs, and then the engine's abstract differed from release 1.1's: the
placer orders the top's pins by the netlist, which follows the slice's new
views. ``1ce7d21`` freezes the pins where release 1.1 placed them and
compares the abstract's SHA-256 with release 1.1's in the build; it also
lets the runs ordered behind a failing release run go on, since that run
had stopped the top's runs behind the slice's listed area goal.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - First run (recorded)
     - ``--release``
   * - ``nat64_slice``
     - SIGNOFF OPEN, 26 passed, open: goals
     - SIGNOFF FAIL, 27 passed, failed: goals
   * - ``nat64_slice_b0``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``nat64_engine``
     - SIGNOFF PARTIAL, 23 passed, open: levels and goals, mutants, drc
       and lvs left to the release run
     - SIGNOFF FAIL, 27 passed, failed: levels and goals
   * - ``nat64_engine_b0``
     - SIGNOFF FAIL, 25 passed, failed: electrical
     - not run

The goals that fail are the new standard-cell area goals of A0, listed in
``signoff/pending``; ``levels`` fails at the top because the slice's
release verdict is FAIL on that goal. The B0 top's electrical check fails on
one clock pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst clkbuf_leaf_0_clock_tap_band/A 0.09001 ns (at most 0.09)

The same pin reads 90.02 ps in the own clock tree check of A0, which judges
every clock pin against 90 ps, and 87.1 ps in the layout's final report.
The B0 ECO mends data nets and leaves the clock tree alone, so the pin
stays. Both misses are listed now, after the run.

Layouts
-------

.. list-table:: Final A0 layouts and the B0 ECO
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - placed cells (without taps and fill)
     - 29,998
     - 51,461
   * - standard-cell area
     - 4,624.1 um2
     - 7,873.9 um2
   * - setup WNS at SS, A0 and B0
     - +14.9 and +14.9 ps
     - +25.6 and +25.6 ps
   * - hold at SS and FF, A0 and B0
     - +7.9 and +5.4 ps
     - +7.1 and +6.0 ps
   * - flat timing of both levels, A0
     - setup +25.5 ps, hold +6.8 ps
     -
   * - ECO (B0)
     - none added, one cell resized, none moved
     - one cell added, none moved
   * - standard-cell power at TT (release 1.1)
     - 5.74 mW (5.72)
     - 17.95 mW (18.06)
   * - total power at TT (release 1.1)
     - 39.1 mW (39.1)
     - 221.0 mW (221.0)
   * - static IR drop
     - 0.32%
     - 1.65%

The engine's A0 abstract equals release 1.1's byte for byte (the build's
SHA-256 comparison), and the B0 abstract equals the A0 one. The timing view
check passes at every corner and mode, with a largest gap of 1.27 ps (A0)
and 1.27 ps (B0).

Own checks
----------

Of the A0 own checks, the top's starting utilization (20.76%), the placed
cells of both levels (slice 29,998 against 29,373, top 51,461 against
42,500) and the top's clock tree (the clock pin above) fail; all four are
listed. Every other A0 own check passes, flat timing among them. Of the B0
own checks only the top's clock tree fails, on the same pin; the ECO's
changes (slice none added, top one; none moved), flat timing (setup
+25.5 ps, hold +6.0 ps) and the rest pass.
