Engine mutants, second round
============================

The engine's bench met its control bar on the default draw with no mutant to
spare, and the ``--seed 1`` draw fell one short of it (13 of 20). Its engine
survivors there were ``port_allocator.sv:111`` (``~swap`` stuck at 0 in
``free_to_cache``) and ``engine_control.sv:63`` (``credits_home`` stuck at 1
in ``drained``). This record adds a test for each, gives the three draws
side by side, and measures coverage and the idle-slot watch on the new bench.

.. code-block:: sh

   signoff run signoff/nat64_engine.toml --only design,bench,mutants --out build/mut_default -j 3
   signoff run signoff/nat64_engine.toml --only design,bench,mutants --seed 1 --out build/mut_seed1 -j 3
   signoff run signoff/nat64_engine.toml --only design,bench,mutants --seed 2 --out build/mut_seed2 -j 3
   signoff run signoff/nat64_engine.toml --only design,bench,coverage --out build/cov -j 3
   THREADS=3 tb/dispatch_runs.sh

The ``--seed 2`` draw was also run on the bench before the change, from a
clean copy of the same commit. The figures before the change for the default
and ``--seed 1`` draws are those of :doc:`engine_mutants_1`, whose draws held
the same mutants.

Port allocator
--------------

With ``~swap`` stuck at 0, a free of the cached word never sets its bit in
the cache. It goes to the bitmap by a masked write instead and comes back
only once the cache, the spare word and every lower word of the summary are
spent. No index is lost or handed out twice, so the only sign is the
hand-out order. The interface leaves that order free, but the engine's
design sets such a free in the cached word and hands out the lowest bit of
the cache, and the aging run now holds the engine to that.

The aging run ends with one pool entry enabled (entry 5, indices 1,280 to
1,535). After the enable the port buffers hold bits 0 to 19 of word 20, and a
UDP flow of slice 0 binds index 1,280 and expires at a timeout of one tick.
Six new flows of slice 1 are then sent one at a time. The first takes slice
1's oldest index, the refill that follows must be the freed bit 0, and the
sixth flow must bind index 1,280. On a scratch copy of the RTL with the
mutant, the sixth flow bound index 1,301 and the run failed::

   [123740000] ERROR new flow 6 of slice 1 after the free of index 1280 bound index 1301

Credits
-------

The enable run now disables the engine in a stream of new flows at one a
cycle, which the reverse map commits at one in two cycles, so the commits
queue up. After the drain and a new enable it sends 64 hits to four bound
flows of each slice and times them from the first offer to the last egress.
The bound is 64 hits at ``TRACK_DEPTH`` requests per credit round trip of 11
cycles, plus 19 cycles for the last hit's latency and slack, which is 90
cycles at a ``TRACK_DEPTH`` of 10. A slice that works with fewer credits
misses it.

The check was seen to fail on a scratch copy of the RTL in which dispatch
reloads one slice's credit count, and the count that it takes as full, with
fewer than ``TRACK_DEPTH`` at every flush. The enable run fails on the burst
check alone:

.. list-table::
   :header-rows: 1

   * - Credits lost at each flush
     - Burst of the slice (cycles)
     - Run
   * - none
     - 86
     - pass
   * - 1, slice 1
     - 94
     - fail
   * - 1, slice 3
     - 94
     - fail
   * - 2, slice 1
     - 101
     - fail
   * - 3, slice 1
     - 116
     - fail (bound 94 of an earlier trial)

An earlier bound of 94 cycles let one lost credit pass, so the bound was
taken down to 90 cycles and derived from ``TRACK_DEPTH``. The failing line
for one lost credit::

   [21460000] ERROR 64 hits to slice 1 took 94 cycles after a disable behind waiting commits, over 90

Engine control
--------------

``drained`` with ``credits_home`` stuck at 1 lets the drain end while a slice
entry still waits to retire. The flush then clears the slice's table, and
with it the entry and its credit, which the burst check above would show. A
scratch copy with the mutant printed every DRAIN cycle in which the other
terms of ``drained`` held while a credit was out. It printed nothing in the
enable run, nor in six trial streams added to it, which sent 6 to 9 hits of
every slice or of one behind 40 to 300 cycles of new flows just before the
disable, and every run passed. In a slice whose table is full of waiting
commits, a hit enters only as an older commit is taken, so the hits' beats
are still in flight while the last entries retire. The trial streams were
taken out again, and the mutant survives the ``--seed 1`` draw.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - All modules, after
     - Control, before
     - Control, after
   * - default
     - 27 of 30
     - 27 of 30
     - 14 of 20
     - 14 of 20
   * - ``--seed 1``
     - 28 of 30
     - 28 of 30
     - 13 of 20
     - 14 of 20
   * - ``--seed 2``
     - 26 of 30
     - 27 of 30
     - 17 of 20
     - 17 of 20

The limits are 85% of all modules and 70% of control logic (26 of 30, 14 of
20). Every draw passes its bench (12 of 12 runs) and its mutant check. The
aging run catches ``port_allocator.sv:111`` in ``--seed 1``, which now meets
the control bar with no mutant to spare. In ``--seed 2`` the enable run's
burst check catches ``slice_response.sv:59`` (``bypass`` stuck at 0 in slice
0), which loses the response register's bypass and so offers that slice's
responses later. Its burst took 93 cycles against 90. The default draw
holds the same survivors as before.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivors
   * - default, all
     - ``order_hold.sv:68`` (index compare stuck at 1),
       ``tick_counter.sv:44`` (bit 10 of ``units_done``),
       ``dispatch.sv:183`` (``run_length``)
   * - default, control
     - ``reverse_map.sv:172`` (equivalent), ``slice_entry.sv:220``
       (equivalent), ``slice_entry.sv:97``, ``:137``,
       ``slice_table.sv:164``, ``slice_update.sv:183``
   * - ``--seed 1``, all
     - ``slice_aging.sv:294`` (``free_credit``), ``slice_request.sv:107``
       (bit 122 of a hash mask)
   * - ``--seed 1``, control
     - ``engine_control.sv:63``, ``tag_allocator.sv:57`` (equivalent),
       ``slice_entry.sv:220`` (``neighbor_source``, equivalent),
       ``slice_aging.sv:208``, ``slice_decide.sv:236``, ``:266``
   * - ``--seed 2``, all
     - ``register_access.sv:175`` (an OKAY one fabric cycle later, which
       the specification allows), ``slice_sweep.sv:22``,
       ``slice_update.sv:179``
   * - ``--seed 2``, control
     - ``slice_entry.sv:96``, ``:137``, ``slice_age_select.sv:19``

Every engine survivor has its reason in :doc:`../doc/verification`
(Mutants). The slice lines need table states and timing that the slice's
own port testbench sets up and the engine's runs do not, and none of their
reasons names a state that an engine run could reach. No further test was
written for them.

Coverage and bench time
-----------------------

The coverage run passes with 99.4% of lines (1,700 of 1,710) and 99.1% of
branches (636 of 642), against limits of 90%.

The machine was loaded (a load average of about 20 on 15 cores), so the bench
time is compared with the bench before the change in the same conditions.
The sign-off command's figure ``rtl_simulation_s`` for the twelve runs was
20.5 s before and 20.7 s after (``--seed 2``), and 20.3 to 26.6 s over the
four runs after. The aging run grew from 105,532 to 111,667 core cycles and
the enable run from 17,510 to 19,812. Run one after the other, the twelve
runs took 21.6 s, within the 40 s that they may take together.

Idle-slot watch
---------------

``tb/dispatch_runs.sh`` builds the bench with ``tb/nat64_dispatch_runs.sv``
and runs the twelve runs. All pass. The enable run's longest request runs
rose from 7, 6, 7, 6 to 10 in every slice, by its bursts of hits, and stay
under the rule's 15. The other runs are unchanged::

   dispatch runs: +test=enable pass, longest runs by slice 10 10 10 10
   dispatch runs: all 12 runs pass

Not done
--------

* ``engine_control.sv:63`` still survives the ``--seed 1`` draw. No run
  reaches a drain that ends with a credit out, and no proof was written that
  the state cannot be reached.
* The default draw and ``--seed 1`` meet the control bar with no mutant to
  spare.
* The before figures of the default and ``--seed 1`` draws were not measured
  again on this commit.
