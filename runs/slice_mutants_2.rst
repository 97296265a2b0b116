Slice mutants with the expiry test
==================================

Two survivors of :doc:`slice_mutants_1` pointed at checks of the
specification that the slice's bench lacked. An age write bit stuck at 0
(``regfile_1r1w_128x64.sv:13``, bit 3) removes a binding before its expiry
tick, and the inbound compare of ``slice_decide.sv:194`` (valid bit) and
``:195`` (index) lets an inbound lookup by a stale map entry hit a way that
the binding has left. The directed run now has an expiry test for both. It
binds all eight lanes of one age word (an even and an odd bucket, four ways
each) and steps ``now`` one tick at a time through their expiry. A free
before the binding's expiry tick fails, and so does a binding still held
three ticks after it. Three rounds give expiry ticks that together set every
tick bit, and one of them wraps from 127 to 0. After each round every
removed binding is looked up inbound by its stale index, bucket and way,
once with the ways empty and once after new bindings of the same protocol
have taken them, and each lookup must get ``NO_MAPPING``. The bench keeps
its four runs, which now take 2.4 s in all.

Each draw was run with ``signoff run signoff/nat64_slice.toml --only
design,bench,coverage,mutants -j 4``, with no seed, ``--seed 1`` and
``--seed 2``, three at a time.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (limit 85%), before
     - All modules, after
     - Control logic (limit 70%), before
     - Control logic, after
     - Verdict
   * - default
     - 26 of 30 (87%)
     - 28 of 30 (93%)
     - 14 of 20 (70%)
     - 14 of 20 (70%)
     - PASS
   * - ``--seed 1``
     - 25 of 30 (83%)
     - 25 of 30 (83%)
     - 16 of 20 (80%)
     - 17 of 20 (85%)
     - FAIL (all)
   * - ``--seed 2``
     - 25 of 30 (83%)
     - 25 of 30 (83%)
     - 16 of 20 (80%)
     - 16 of 20 (80%)
     - FAIL (all)

Design, bench and coverage pass in all three runs. Coverage is 99.6% of
lines and 99.6% of branches (limit 90%), as before. With three draws at
once the mutant check took about 400 s a draw.

.. code-block:: text

   PASS  bench        7 of 7 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 389 s
   FAIL  mutants      1 of 2 items passed, 402 s      (--seed 1)
   FAIL  mutants      1 of 2 items passed, 402 s      (--seed 2)

The new test catches the three mutants that it was written for:

.. code-block:: text

   default #16  regfile_1r1w_128x64.sv:13  u_age.write_data[3] stuck at 0
     ERROR at cycle 126523: free of index 7 at tick 5, before its expiry tick 13
   default #29  slice_decide.sv:194  'field_valid[d_way]' stuck at 1
     ERROR at cycle 133204: inbound hit on index 1, which is not bound there
   seed 1 #102  slice_decide.sv:195  'field_index[d_way] == d_index' stuck at 1
     ERROR at cycle 133245: inbound hit on index 0, which is not bound there

Mutants 16 and 29 were also run again by hand from their
``mutants/runs/NUMBER.log.cmd``, with the same errors and ``BENCH FAIL``. No
mutant of the three draws stamps a binding late, so the check of removal
within three ticks was shown to fail on a bad input of the bench alone. A copy
of the test that sets ``udp_timeout`` four ticks above the value it expects
gives:

.. code-block:: text

   ERROR at cycle 133194: index 1 still bound at tick 16, expiry tick 13

The checks that the workload run added in :doc:`slice_mutants_1` were
each seen to fail on mutants in these draws:

.. list-table::
   :header-rows: 1

   * - Check
     - Mutant (draw, number, change)
     - Error
   * - One commit for each new binding
     - ``--seed 2`` #22, ``slice_commit.sv:67``, constant of
       ``commit_valid <= 1'b0`` inverted
     - 395 commits for 394 new bindings
   * - Response within 6 cycles
     - ``--seed 2`` #107, ``slice_port_buffer.sv:56``, constant of
       ``count + 3'd1`` inverted
     - a response took 9 cycles, more than 6
   * - No frees
     - default #4, ``slice_aging.sv:117``, ``tcp_expiry[2]`` stuck at 1
     - 447 frees of bindings that cannot have expired

Survivors over all modules that remain:

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivors
   * - default
     - ``slice_decide.sv:257`` (youngest writer of a word),
       ``slice_sweep.sv:22`` (``sweep_address[7]`` inverted, equivalent)
   * - ``--seed 1``
     - ``slice_age_select.sv:19`` (youngest writer pick),
       ``slice_update.sv:159``, ``:163`` and ``:183`` (leader failure,
       follower wait, copied take), ``slice_decide.sv:257``
   * - ``--seed 2``
     - ``slice_entry.sv:91`` and ``:101`` (source failure, follower wait of
       entry 4), ``slice_table.sv:126`` (retire without the commit),
       ``slice_aging.sv:204`` (deferred stamp against the scan address),
       ``slice_update.sv:149`` (``bound_vector[4]``)

The control survivors of the default draw are unchanged: ``slice_entry.sv:168``,
``:137``, ``:220`` and ``:89`` (entries 3 and 10), and
``slice_decide.sv:236``. The other two draws still miss the bar for all
modules by one mutant. Their survivors need two writes of one other-fields
word at an exact pair of table entries, a commit held back while its entry
retires, or a late stamp written while the scanner reads its word. No test
for them was written in this round.
