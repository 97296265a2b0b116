Release 1.1, fourth clean run: the engine's views
=================================================

Commit ``0f74287`` was cloned into a new folder with an empty build folder
and built by ``make -k -j 4 signoff SIGNOFF_RECORD=--record``, from 05:10
on the machine's clock to 07:15, 2 h 4 min on 15 cores. ``make`` ended with
exit 2 on the listed utilization miss alone. The clone stayed on
``0f74287`` throughout: the commit was read at the start and at the end of
the run, and the work tree was clean at both: the run's recording of
``runs/signoff.csv`` wrote the committed file again, unchanged. CI (``.ci/run``) passed on a second clone of the
same commit with an empty home folder in 866 s, beside the run's first
quarter of an hour.

Against ``runs/release_3`` the run adds the engine's abstract and timing
views of both revisions, written after each revision's first top-level
run, the checks ``abstract-nat64_slice``, ``abstract-nat64_engine`` and
``timing-views-nat64_engine`` in the own checks of both revisions, their
cases, and ``make views`` at the end (``runs/views_1``). RTL, constraints,
layout scripts and sign-off configurations are those of ``77a0796``.

Same layouts
------------

Every layout is that of ``runs/release_3``: each configuration's sign-off
report gives the same hashes of its inputs as the third run's (netlists,
DEFs, the slice's abstracts and timing views, constraints and RTL), but for
the GDS files and, at the B0 top, the slice's sign-off report, and the same
figures but the simulator's run time. The final GDS files of both levels,
compared record by record, differ only in the dates of their library and
cell headers. The engine's views, written from the third run's databases
while the checks were written, equal this run's byte for byte.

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
     - SIGNOFF PARTIAL, 25 passed, mutants, drc and lvs left to the release
       run
     - SIGNOFF PASS, 29 passed (drc 2,135 s, mutants 2,219 s, lvs 402 s)
   * - ``nat64_engine_b0``
     - SIGNOFF PARTIAL, 26 passed, frozen and goals among them
     - SIGNOFF PASS, 30 passed (drc 2,081 s, mutants 2,187 s, lvs 440 s)

The count of passed checks depends on where the checkout lies. The lock
check compares the project with the locked limits where those lie beside
the checkout. The run's clone has none beside it, so the check is not
applicable here, as in ``runs/release_3``, and the B0 top's release run
gives 30 passed; beside the locked limits it passes as well, and the same
run gives 31. The record check passes in both runs.

Figures
-------

Setup at SS and hold at FF on sign-off's extraction, and the own checks,
are those of ``runs/release_3``:

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Setup (ps)
     - Hold (ps)
   * - ``nat64_slice``
     - A0
     - +20.7
     - +2.9
   * - ``nat64_slice``
     - B0
     - +20.6
     - +0.2
   * - ``nat64_engine``
     - A0
     - +34.5
     - +3.6
   * - ``nat64_engine``
     - B0
     - +34.5
     - +4.9

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
   * - scan shift, both levels
     - PASS, 24 chains at the top, longest 1,492 flops
     - PASS
   * - four-state reset
     - PASS, 0 unknown of 815
     - PASS
   * - clock tree, across the hierarchy
     - PASS, insertion 499.5 ps, skew 51.5 ps, clock slew 77.4 ps
     - PASS, 499.5 ps, 51.4 ps, 77.7 ps
   * - flat timing
     - PASS, setup +37.0 ps, hold +2.9 ps
     - PASS, setup +37.0 ps, hold +0.3 ps
   * - SLVT share
     - PASS, slice 3.34%, engine 4.14%
     - PASS, slice 3.34%, engine 4.12%
   * - hold buffers
     - PASS, slice 2.24%, top 3.06%
     - PASS, slice 2.29%, top 3.33%
   * - abstracts
     - PASS, engine 1,177 pins and 1,315 shapes, slice 434 and 1,621
     - PASS, the same
   * - engine timing views
     - PASS, 132 figures, largest gap 0.84 ps
     - PASS, 132 figures, largest gap 0.83 ps
   * - starting utilization
     - slice PASS 52.36%, top FAIL 20.66% (listed)
     - not run at B0
   * - cells added and moved
     - not run at A0
     - PASS, slice 0.12% and 0%, top 0.72% and 0%
   * - bad inputs
     - PASS, every check failed on its case; the view written with the
       driving cells equals the signed-off one and passed
     - not run again

``make views`` at the end of the run wrote 62 files under
``build/handoff``: release 1.0's 48 and, for each revision, the engine's
abstract and six timing views.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - both levels' synthesis and layout to GDS, A0
     - about 25 minutes
   * - the top's release run, A0
     - about 45 minutes (drc, mutants and lvs run side by side)
   * - the engine's views, six sessions a revision
     - under a minute a revision
   * - whole run
     - 2 h 4 min on 15 cores, ``make -j 4``
