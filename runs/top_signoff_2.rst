Top sign-off, second run
========================

The second full run of the sign-off command on ``nat64_engine`` read a top
rebuilt from an empty build folder at commit ``bdfdca3``, on the slice views
of :doc:`slice_signoff_3`. Synthesis of the top ran before the slice's views
existed, as it does from a clean checkout, and gave 30,482 cells (30,187 in
earlier runs, which read the slice's slow view). The layout stages took
3 minutes at four threads and the sign-off command 41 minutes at six, of
which the DRC deck took 22.

The verdict was SIGNOFF FAIL with 24 checks passed. Two failures were
pending rows that no longer had anything to cover, one was new, and three
checks stayed open.

.. code-block:: text

   FAIL  structure   constant_output: 90 constant outputs not listed under [[allow]]
                     unread_input: 99 unread inputs not listed under [[allow]]
   FAIL  drc         pending/rule/*: nothing fails under the pending row nat64_engine:drc:rule/*
   FAIL  mutants     pending/*: nothing fails under the pending row nat64_engine:mutants
   OPEN  electrical  slew/func/SS: 2 pins over; worst rebuffer5798/A 0.128 ns (at most 0.12)
   OPEN  levels      nat64_slice: build/signoff/nat64_slice/report.json says FAIL
   OPEN  record      runs/signoff.csv has no row for nat64_engine

Structure had not run on the top since the trunk buffers were renamed. The
constant outputs are the egress beat's bits that the specification fixes at
zero (flag bits 7 to 2, the reason byte's high nibble and bytes 54 to 63),
and the unread inputs are those that it ignores (ingress flag bits 7 to 5 and
bytes 53 to 63, ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``). They
are now listed under ``[[allow]]`` in ``signoff/nat64_engine.toml`` with that
reason, and ``--only structure`` passes (7 of 7, 90 and 99 listed).

The DRC deck found none of the M6.W.2, M7.W.2 and V1.S.3 markers of
:doc:`top_signoff_1` on 200 of the die's 1,000 windows, so that row was
removed. The engine's mutant draw caught 14 of 20 control mutants (70%, the
bar) and 27 of 30 in all, so its row was removed too. The control score has
varied by one mutant between runs of the same files, so a later run can fail
this check.

.. list-table:: Main figures against the first run
   :header-rows: 1

   * - Figure
     - :doc:`top_signoff_fixes_1`
     - This run
   * - Setup, worst (ps)
     - +33.7
     - +38.7 (SS, ``u_dispatch.req_key[31]`` to ``u_slice1/req_key[31]``)
   * - Hold, worst of func and shift (ps)
     - +5.3
     - +1.8 (FF, a scan path into ``u_classify.classify_key[52]``)
   * - Slew over 120 ps at SS
     - 3 pins, 133.1 ps
     - 2 pins, 128.0 ps
   * - Static drop VDD / VSS (%)
     - 1.47 (power and ir run only)
     - 1.47 / 1.45
   * - DRC markers judged
     - 478
     - 0 (200 of 1,000 windows)
   * - Coverage, lines and branches (%)
     - 97
     - 99.4 / 99.1
   * - Power, workload at TT (mW)
     - about 221
     - 220.7

Everything else passed: equivalence of the routed netlist with the
synthesized one (10,528 registers, 548 outputs, 2,159 macro inputs) and with
the RTL (2 of 34,291 compare points by 20,000 random cycles), gate-level
simulation, LVS by tracing (55,092 nets), routing, grid, clocks (50.5 ps of
clock slew at TT, port skew 12.9 ps at SS), crossings, SDC checks and the
throughput goal (49.8 headers per 1,000 cycles above the bar).

The hold margin of 1.8 ps at the top and 2.9 ps in the slice is thin. The
flat timing check of the whole engine decides whether the slices' own paths
hold once their clock arrives through the top's tree.
