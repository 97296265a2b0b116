Slice sign-off, third run
=========================

The third full run of the sign-off command on ``nat64_slice`` read a slice
rebuilt from an empty build folder at commit ``bdfdca3``: synthesis, the
layout stages of ``make layout`` at four threads, and the GDS. It is the
first full run on the strengthened grid of :doc:`ir_1` and the via end caps
of :doc:`drc_1`. The command was ``make signoff-nat64_slice THREADS=6``,
which took 18 minutes, of which the sign-off command took 16.

The verdict was SIGNOFF FAIL with 25 checks passed. The one failure was the
pending row of the IR drop, which no longer had anything to cover, so the
row was removed. Mutants and record stay open.

.. code-block:: text

   FAIL  ir        drop/VDD: 0.35757 % (at most 0.9), 2.5 mV at load_slew18191 (11.286, 30.78)
                   drop/VSS: 0.22543 % (at most 0.9), 1.58 mV at rebuffer7113 (118.449, 109.89)
                   pending/*: nothing fails under the pending row nat64_slice:ir: remove the row
   OPEN  mutants   all: 73.333 % (at least 85), 22 of 30 caught
   OPEN  record    runs/signoff.csv has no row for nat64_slice

.. list-table:: Main figures against the second run
   :header-rows: 1

   * - Figure
     - :doc:`slice_signoff_2`
     - This run
   * - Setup, worst of func and shift (ps)
     - +12
     - +20.7 (SS, core_rst_n to ``u_aging.tick[5]``)
   * - Hold, worst of func and shift (ps)
     - +4
     - +2.9 (FF, a scan path into ``u_table.g_entry[1].u_entry.key[100]``)
   * - Static drop VDD / VSS (%)
     - 2.23 / 1.59
     - 0.36 / 0.23
   * - DRC V1.S.3 markers
     - 30
     - 0 (36 of 180 windows)
   * - Coverage, lines and branches (%)
     - 97.4 / 97.2
     - 100 / 100 (737 lines, 240 branches)
   * - Power, workload at TT (mW)
     - not recorded
     - 39.07
   * - Cell area (um2)
     - not recorded
     - 4,894.5

Every other check passed as before: equivalence of the routed netlist with
scan held off (5,285 registers, 207 outputs, 980 macro inputs), gate-level
simulation of all twelve bench runs from four start states, LVS by tracing
(36,554 nets), routing with no opens, shorts or rule violations, clocks
(47.3 ps of clock slew at TT, 10 ps of port skew), electrical (worst slew
82.7 ps), crossings and the SDC checks.

The hold margin of 2.9 ps is thin, since the slice's own paths read a few
picoseconds worse in the flat timing of the whole engine than alone. The
flat timing check of the top settles whether it holds there.

.. figure:: ../doc/images/nat64_slice_congestion.png
   :width: 480
   :alt: Routing congestion of the slice at global route

   Routing congestion at global route (``make layout-images``). The
   channels between the bucket macros are busiest at their south ends,
   where the table's logic meets them. The final global route had no
   overflow.

.. figure:: ../doc/images/nat64_slice_routed.png
   :width: 480
   :alt: The routed slice

   The routed slice, with the age macro upright at the south-west corner.
