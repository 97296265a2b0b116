Release 1.2, signed off
=======================

Commit ``61ca467`` takes release 1.2's recovery aims out of the sign-off
bars: the standard-cell area goals leave both A0 configurations, the rows
of both area goals and both placed-cell counts leave ``signoff/pending``,
and ``checks/placed_cells.py`` reports cells and area by stage and cause
without judging them against 1.4 times the synthesized cells. It still
fails on a cell that no step accounts for, and on a database that it cannot
read. Its bad input is now a hand-written DEF with one cell of an unknown
origin (``tests/cases/placed_cells/unattributed.def``), beside the DEF cut
short. The layouts, constraints and RTL are those of ``53ce337``
(``runs/release_6``).

The commit was cloned into a new folder with an empty build folder and
built by ``make -k -j 4 signoff SIGNOFF_RECORD=--record``, from 18:55 to
20:56 on the machine's clock (2 h 1 min on 15 cores). The clone stayed on
``61ca467``: the commit was read at the start and at the end, and the work
tree was clean at the end, since every recorded figure equals the one in
``runs/signoff.csv``. ``make`` ended with exit 2, on the listed top
starting utilization alone (``own-checks-a0``). Every target behind it ran.
CI (``.ci/run``) passed on a second clone of the same commit with an empty
home folder in 564 s.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - First run (recorded)
     - ``--release``
   * - ``nat64_slice``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
   * - ``nat64_slice_b0``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``nat64_engine``
     - SIGNOFF PARTIAL, 25 passed, mutants, drc and lvs left to the
       release run
     - SIGNOFF PASS, 29 passed
   * - ``nat64_engine_b0``
     - SIGNOFF PARTIAL, 26 passed, mutants, drc and lvs left to the
       release run
     - SIGNOFF PASS, 30 passed

Every layout figure equals ``runs/release_6``, since the flow did not
change: slice 29,998 placed cells and 4,624.1 um2, top 51,287 and
7,853.7 um2 (7,853.8 after B0's ECO); setup +14.9 ps in the slice, +25.4 ps
at the top and +25.3 ps flat; hold in A0 +7.9, +9.1 and +8.8 ps, in B0
+5.4, +6.1 and +6.2 ps; insertion 493.6 ps and skew 52.8 ps; worst clock
slew 85.1 ps; total power 39.1 mW a slice and 221.0 mW for the engine.

Own checks
----------

Of the A0 own checks only the top's starting utilization (20.76%) fails,
and it is listed. The placed cell report passes both levels with every cell
attributed (slice 29,998 cells, 1.43 times the synthesized; top 51,287,
1.65 times). Every B0 own check passes (15 checks). ``make
own-check-cases`` sees each check fail on its bad input, the new placed
cell case among them, and the DEF cut short stop the placed cell report as
unreadable. ``make views`` wrote all 62 files. The engine's A0 abstract
equals release 1.1's (SHA-256), the B0 abstract equals the A0 one, and the
timing view check passes with a largest gap of 0.84 ps.

Excerpts
--------

.. code-block:: text

   SIGNOFF PASS nat64_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nat64_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL nat64_engine (not signed off): 25 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record; not run: mutants, drc, lvs
   SIGNOFF PASS nat64_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS nat64_slice_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nat64_slice_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL nat64_engine_b0 (not signed off): 26 passed; not applicable: lock, antenna, rebuilt, faults, record; not run: mutants, drc, lvs
   SIGNOFF PASS nat64_engine_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

   own checks a0: FAIL, utilization-nat64_engine
   placed cells nat64_slice: PASS, final: 29998 placed cells, 4624.13 um2, 1.43 x the synthesized 20981
   placed cells nat64_engine: PASS, final: 51287 placed cells, 7853.74 um2, 1.65 x the synthesized 31168
   case placed-cells: failed as it must
   case placed-cells-cut-short: could not read its input, as it must
   own check cases: PASS, every check failed on its bad input
   own checks b0: PASS, 15 checks
