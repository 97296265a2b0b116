Slice mutants with its own bench
================================

The port testbench ``tb_slice_ports`` became the bench of ``nat64_slice``,
with a new ``+test=workload`` run at the engine's per-slice load, and the
extra bench entry was removed, so the slice's mutant check now counts at a
release. The function group was run with ``signoff run
signoff/nat64_slice.toml --only design,bench,coverage,mutants -j 4``, and
two more draws with ``--only mutants --seed 1`` and ``--seed 2`` as probes of
the margin. A release run can't be combined with ``--only``, and without the
extra bench the counts are those a release takes.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (limit 85%)
     - Control logic (limit 70%)
     - Verdict
   * - Engine's runs alone, before (:doc:`slice_signoff_5`)
     - 22 of 30 (73%)
     - 15 of 20 (75%)
     - fails at a release
   * - Own bench, default draw
     - 26 of 30 (87%)
     - 14 of 20 (70%)
     - PASS
   * - Own bench, ``--seed 1``
     - 25 of 30 (83%)
     - 16 of 20 (80%)
     - FAIL (all)
   * - Own bench, ``--seed 2``
     - 25 of 30 (83%)
     - 16 of 20 (80%)
     - FAIL (all)

Coverage by the four runs alone is 99.6% of lines and 99.6% of branches
(limit 90%). Design and bench pass, and the four runs take about 2 s.

.. code-block:: text

   PASS  bench        7 of 7 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 225 s
   FAIL  mutants      1 of 2 items passed, 210 s      (--seed 1)
   FAIL  mutants      1 of 2 items passed, 207 s      (--seed 2)

The default draw passes with no mutant to spare, and both other draws miss
the all-modules bar by one. Most survivors sit in the forwarding of one
other-fields word between table entries (``slice_age_select.sv:19``,
``slice_decide.sv:236`` to ``:257``, ``slice_update.sv:159`` to ``:183``,
``slice_entry.sv:89`` to ``:101`` and ``:223``) and in the table's age order
(``slice_table.sv:165``). Two point at missing checks of the specification:
an age write bit stuck at 0 (default draw), which removes a binding before
its expiry tick, and the inbound compare of ``slice_decide.sv:194`` and
``:195`` (default draw and seed 1), which lets an inbound lookup hit a way
that no longer holds its index. The bench is not finished until tests of
these cases catch them.
