Top sign-off, third run
=======================

The third full run of the sign-off command on ``nat64_engine`` read the top
rebuilt with the south-east cut and the shift-mode hold repair of
:doc:`top_slew_1`, from the synthesis netlist of :doc:`top_signoff_2`
(30,482 cells) and the slice views of :doc:`slice_signoff_3`. The layout
stages from placement on took under 3 minutes at four threads, and the
sign-off command 40 minutes at six threads. The own checks then ran on the
same layout (``make own-checks``, 3 minutes).

The verdict was SIGNOFF OPEN with 28 checks passed. Only two checks stayed
open, both on the pending list: levels, since the slice's own run is not yet
a pass, and record, since no figures are recorded yet. The electrical
check's pending row was removed before the run, and the check passed
without it.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      all 90 % (27 of 30), control 70 % (14 of 20)
   OPEN  levels       nat64_slice: build/signoff/nat64_slice/report.json says FAIL
   OPEN  record       runs/signoff.csv has no row for nat64_engine
   SIGNOFF OPEN nat64_engine (not signed off): 28 passed; open: levels, record

.. list-table:: Main figures against the second run
   :header-rows: 1

   * - Figure
     - :doc:`top_signoff_2`
     - This run
   * - Setup, worst (ps)
     - +38.7
     - +45.8 (SS, ``u_dispatch.req_key[112]`` to ``u_slice1/req_key[112]``)
   * - Hold, worst of func and shift (ps)
     - +1.8
     - +0.4 (FF, ``u_header_rebuild.stage1_tag[3]`` to a scan input of
       ``u_response_merge.g_skid[0].u_skid.select[4]``)
   * - Data slew, worst at SS (ps)
     - 128.0, 2 pins over
     - 84.4, none over
   * - Static drop VDD / VSS (%)
     - 1.47 / 1.45
     - 1.47 / 1.40
   * - Cell area (um2)
     - 7,872.6
     - 8,036.2
   * - Power, workload at TT (mW)
     - 220.7
     - 221.1
   * - Flat setup and hold, own check (ps)
     - +38.8 and +1.9
     - +45.2 and +0.3
   * - Insertion delay and skew across the hierarchy, SS (ps)
     - 453.7 to 499.6, 45.0
     - 451.5 to 503.3, 51.7 (52.3 at FF)
   * - Hold-buffer area, top (%)
     - 2.75
     - 2.36
   * - SLVT share of the engine (%)
     - 3.38
     - 3.81

The own checks gave the same verdicts as in :doc:`own_checks_1`: every check
passed but the top's starting utilization (20.63%, a listed miss) and the
check of cells added and moved by the ECO, which cannot run before an ECO
database exists.

The hold margins of the top are now a fraction of a picosecond. The worst
paths are scan inputs inside the top at FF, which the flow repairs to the
constraints' 5 ps of uncertainty and no further. They pass at A0, and the
B0 hold ECO, which repairs to 5 ps more, takes them up.

.. figure:: ../doc/images/nat64_engine_congestion.png
   :width: 480
   :alt: Routing congestion of the top at global route

   Routing congestion at global route (``make layout-images``). The north
   and horizontal channels carry 429 and 411 nets, the vertical channel 220,
   with no overflow at the final global route.

.. figure:: ../doc/images/nat64_engine_routed.png
   :width: 480
   :alt: The routed top

   The routed top level.
