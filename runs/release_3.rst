Release 1.0, third clean run: the drain fix
===========================================

Commit ``782e6e6`` was cloned into a new folder with an empty build folder
and built by ``make -k -j 4 signoff SIGNOFF_RECORD=--record``, from 21:12 on
the machine's clock to 23:37. ``make`` ended with exit 2 on the listed
utilization miss alone. During the slice's layout the clone was moved on to
``77a0796``, which changes only ``checks/hold_buffers.py`` (it counts the
ECO's delay cells), before any check ran, so every result below is of
``77a0796``. Against ``runs/release_2`` the run carries the port allocator's
drain fix (``runs/drain_hang_1``), the engine's drain sweep and freed-index
tests (``runs/engine_mutants_2``) and the slice's new port bench tests
(``runs/slice_mutants_3``).

The drain fix changes the top's RTL by one line. The top synthesized to
30,357 cells (30,597 before), and its layout and ECO were built again. The
slice's RTL, netlist and layout are unchanged.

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
     - SIGNOFF PASS, 29 passed (drc 2,535 s, mutants 2,639 s)
   * - ``nat64_engine_b0``
     - SIGNOFF PARTIAL, 26 passed, frozen and goals among them
     - SIGNOFF PASS, 30 passed (drc 2,317 s, mutants 2,409 s)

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
     - +34.5
     - +3.6
     - ``in_tdata[153]`` to ``u_ingress_skid.g_head_register.spare[153]/D``
   * - ``nat64_engine``
     - B0
     - +34.5
     - +4.9
     - ``u_dispatch.run_length[0]`` to ``u_dispatch.run_length[3]/SI``

The top's setup path is ``u_dispatch.req_key[32]`` to the slice pin
``u_slice1/req_key[32]``, held to the slice's port budget. It had 75.3 ps
on the earlier netlist, and the new synthesis and placement give 34.5 ps.
Under the B0 constraints the A0 top missed hold by 1.5 ps at FF on the same
input path, and 385 endpoints lay under the ECO's 5 ps margin. The ECO took
two rounds:

.. code-block:: text

   eco round 1: 385 hold endpoints under 5.0 ps (worst -1.5 ps at FF), 0 slew misses; 384 added, 1 resized, 901 fill cleared, 768 nets rerouted, antenna 0; after it 5 endpoints under the margin (worst 4.2 ps at FF)
   eco round 2: 5 hold endpoints under 5.0 ps (worst 4.2 ps at FF), 0 slew misses; 5 added, 0 resized, 13 fill cleared, 10 nets rerouted, antenna 0; after it 0 endpoints under the margin
   eco: 389 added, 1 resized, 0 moved, 778 nets rerouted in 2 rounds; delay cells 417.5 um2, 5.20% of cell area

The slice's ECO is that of ``runs/eco_2``: 42 added, 22 resized, 0 moved.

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
     - PASS, slice 2.29%, top 3.33%, the ECO's cells counted
   * - starting utilization
     - slice PASS 52.36%, top FAIL 20.66% (listed)
     - not run at B0
   * - cells added and moved
     - not run at A0
     - PASS, slice 0.12% and 0%, top 0.72% and 0%
   * - bad inputs
     - PASS, every check failed on its case
     - not run again

Bench, coverage and mutants
---------------------------

The slice's runs and the top's release run gave these figures, and CI on
``9c3bfb1`` (the same RTL and benches) gave the same.

.. list-table::
   :header-rows: 1

   * - Level
     - Coverage, lines and branches
     - Mutants, all and control
   * - ``nat64_slice``
     - 100% and 100%
     - 29 of 30 and 17 of 20
   * - ``nat64_engine``
     - 99.4% and 99.1%
     - 27 of 30 and 14 of 20

The engine's power on its workload is 221.0 mW at TT and the slice's
39.1 mW. The top's IR drop is 1.47% on VDD and 1.56% on VSS, the slice's
0.36%.

``make views`` on the same build then wrote the hand-off views of both
revisions, 48 files under ``build/handoff``.
