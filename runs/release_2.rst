Release 1.0, second clean run: flat timing and the top's ECO
============================================================

Commit ``3c9caf3`` was cloned into a new folder with an empty build folder
and built by ``make -k -j 4 signoff SIGNOFF_RECORD=--record``. Against
``runs/release_1`` it carries three changes: the flat checks time gate
inputs one by one, as the sign-off timer does (``runs/flat_timing_1``), the
ECO of both levels mends hold to 5 ps past the B0 constraints
(``runs/eco_2``), and the top's first sign-off run of each revision leaves
out the mutants and the decks, which its release run gives in full. The
run took from 19:03 to 21:56 on the machine's clock, with one
top-level run at a time.

The run's RTL holds the drain hang of ``runs/drain_hang_1``, which was found
by the slice's port bench while it ran and fixed after it, so its databases
are not the release's. ``runs/release_3`` repeats the run on the fixed RTL.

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
     - SIGNOFF PASS, 29 passed (drc 2,582 s, mutants 2,681 s)
   * - ``nat64_engine_b0``
     - SIGNOFF PARTIAL, 26 passed, frozen and goals among them
     - SIGNOFF PASS, 30 passed

The top's ECO now adds 5 delay cells and resizes one buffer, so the frozen
check compares its database with A0's and passes on logic, clock tree,
pins, pin order, outline and ports. ``cells_added`` is 5 against 1,152 and
``cells_moved`` 0 against 1,728. The ``tool:`` rows of ``runs/release_1`` are
gone.

Worst paths
-----------

Setup is at SS and hold at FF, on sign-off's extraction, in ps. The B0 rows
are timed with the B0 constraints (10 ps of hold uncertainty).

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Setup
     - Hold
     - Worst hold path
   * - ``nat64_slice``
     - A0
     - +20.7
     - +2.9
     - ``u_response.resp_address[61]`` to ``u_table.g_entry[1].u_entry.key[100]/SI``
   * - ``nat64_slice``
     - B0
     - +20.6
     - +0.2
     - ``u_table.g_entry[10].u_entry.key[112]`` to ``u_table.g_entry[0].u_entry.key[109]/SI``
   * - ``nat64_engine``
     - A0
     - +75.3
     - +8.3
     - ``core_rst_n`` to ``u_core_reset_fabric_sync.first_stage/D`` (shift)
   * - ``nat64_engine``
     - B0
     - +75.3
     - +5.2
     - ``u_header_rebuild.spare_entry[133]`` to ``head_entry[162]/SI``

The top's setup path in the functional mode is
``u_port_allocator.port_index[9]`` to the slice pin ``u_slice3/port_index[9]``,
held to its port budget, and the slice's is ``core_rst_n`` to
``u_aging.tick[5]``. The slice's B0 hold stays at +0.2 ps on the scan link
that the ECO cannot reach (``runs/eco_2``).

Own checks
----------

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
     - PASS, insertion 513.5 ps, skew 62.2 ps, clock slew 77.4 ps
     - PASS, 513.5 ps, 62.2 ps, 77.7 ps
   * - flat timing
     - PASS, setup +60.0 ps, hold +2.9 ps
     - PASS, setup +60.0 ps, hold +0.2 ps
   * - SLVT share
     - PASS, slice 3.34%, engine 3.84%
     - PASS, slice 3.34%, engine 3.83%
   * - hold buffers
     - PASS, slice 2.24%, top 3.99%
     - PASS as reported, slice 2.24%, top 3.99%, but see below
   * - starting utilization
     - slice PASS 52.36%, top FAIL 20.68% (listed)
     - not run at B0
   * - cells added and moved
     - not run at A0
     - PASS, slice 0.12% and 0%, top 0.01% and 0%
   * - bad inputs
     - PASS, every check failed on its case
     - not run again

The B0 hold-buffer share counted only the instances that the layout flow's
hold repair names (``hold*``) and missed the ECO's ``eco_hold*`` cells. With
them the slice's B0 share is 2.29%. The check now counts both
(``checks/hold_buffers.py``), from ``77a0796`` on.

What follows
------------

The drain fix changes the top's RTL by one line, so both revisions of the
top, and with them the release, are built and signed off again in
``runs/release_3``.
