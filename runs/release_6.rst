Release 1.2, second clean run
=============================

Commit ``53ce337`` was cloned into a new folder with an empty build folder
and built by ``make -k -j 4 signoff SIGNOFF_RECORD=--record``, from
15:47 to 17:53 on the machine's clock (2 h 6 min on 15 cores). The clone
stayed on ``53ce337``: the commit was read at the start and at the end, and
the work tree differed at the end only in ``runs/signoff.csv``, which the
run records. CI (``.ci/run``) passed on a second clone of the same commit
with an empty home folder in 600 s.

``make`` ended with exit 2, on the listed misses alone: the release runs of
both A0 configurations and the A0 own checks. Every target behind them ran,
the B0 top's release run, ``make views`` (62 files) and the own checks'
bad inputs among them.

Two earlier runs of this release's layouts, both of ``ca65ede``, did not
count:

- The first ended within its first half hour, when the machine's disk filled: the
  slice's sign-off runs and the top's extraction ended with ``No space left
  on device``, and CI on a clone beside it failed its mutants on the same
  error. Old build folders were deleted and both were started again.
- The second ended its sign-off runs with the verdicts below, but
  ``make own-check-cases`` failed: the timing view check's bad input, the A0
  views judged against the B0 database, passed (22 figures, largest gap
  0.71 ps), since the top's ECO now adds one cell away from the ports.
  ``53ce337`` gives the check a bad input that stays bad, the slow view given
  as the fast one, which failed every judged FF figure by up to 408 ps on
  that run's build. CI passed on ``ca65ede`` in 661 s.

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
     - SIGNOFF PARTIAL, 26 passed, mutants, drc and lvs left to the
       release run
     - SIGNOFF PASS, 30 passed

The goals that fail are the standard-cell area goals of A0, listed in
``signoff/pending``; ``levels`` fails at the top because the slice's
release verdict is FAIL on that goal. The top's clock slew, which failed
B0's electrical check in ``runs/release_5`` at the root of the band's tree,
passes at every corner after the BUFx16f tap of ``e93fd14``
(``runs/recovery_2``).

Layouts
-------

.. list-table:: Final A0 layouts and the B0 ECO
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - placed cells (without taps and fill)
     - 29,998
     - 51,287
   * - standard-cell area
     - 4,624.1 um2
     - 7,853.7 um2
   * - setup WNS at SS, A0 and B0
     - +14.9 and +14.9 ps
     - +25.4 and +25.4 ps
   * - hold at SS and FF, A0 and B0
     - +7.9 and +5.4 ps
     - +9.1 and +6.1 ps
   * - flat timing of both levels, A0 and B0
     - setup +25.3 ps, hold +8.8 and +6.2 ps
     -
   * - ECO (B0), against at most 2% added and 3% moved
     - none added, none moved (of 599 and 899)
     - one cell added, none moved (of 1,025 and 1,538)
   * - clock insertion and skew, both levels together
     - 493.6 ps at SS; skew 50.7 (SS) to 52.8 ps (FF)
     -
   * - worst clock slew, both levels together
     - 85.1 ps at SS, at a slice's own buffer
     -
   * - standard-cell power at TT (release 1.1)
     - 5.74 mW (5.72)
     - 17.97 mW (18.06)
   * - total power at TT (release 1.1)
     - 39.1 mW (39.1)
     - 221.0 mW (221.0)
   * - static IR drop
     - 0.32%
     - 1.52%

The slice's layouts equal those of ``runs/release_5``, whose flow they
share. The top's differ by the band tap: 174 cells and 20.2 um2 fewer, a
tree of 518 cells in place of 1,081, and 229 more hold cells.

The engine's A0 abstract equals release 1.1's byte for byte (the build's
SHA-256 comparison), and the B0 abstract equals the A0 one. The timing view
check passes at every corner and mode, with a largest gap of 0.84 ps in A0
and in B0.

Own checks
----------

Of the A0 own checks, the top's starting utilization (20.76%) and the
placed cells of both levels (slice 29,998 against 29,373, top 51,287
against 42,500) fail, all three listed. Every other A0 own check passes,
the clock trees and flat timing among them. Every B0 own check passes (15
checks). ``make own-check-cases`` sees each check fail on its bad input.

Excerpts
--------

The verdict lines of the run's sign-off logs (first runs, then
``--release``), and the own checks' summaries:

.. code-block:: text

   SIGNOFF OPEN nat64_slice (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nat64_slice_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL nat64_slice (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nat64_slice_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL nat64_engine (not signed off): 23 passed; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record; not run: mutants, drc, lvs
   SIGNOFF FAIL nat64_engine (not signed off): 27 passed; failed: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PARTIAL nat64_engine_b0 (not signed off): 26 passed; not applicable: lock, antenna, rebuilt, faults, record; not run: mutants, drc, lvs
   SIGNOFF PASS nat64_engine_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

   own checks a0: FAIL, utilization-nat64_engine placed-cells-nat64_slice placed-cells-nat64_engine
   own check cases: PASS, every check failed on its bad input
   own checks b0: PASS, 15 checks
   clock tree nat64_engine: PASS, insertion delay 493.6 ps (limit 595), skew 52.8 ps (limit 100), clock slew 85.1 ps (limit 90)
   flat timing nat64_engine: PASS, setup 25.3 ps, hold 8.8 ps
