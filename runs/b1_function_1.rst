Revision B1, counter clear tests
================================

Revision B1 keeps the step of a counter's events when a clearing write
meets them in the same cycle. These runs check the tests of that rule on
the B0 and the B1 RTL, and B1's functional sign-off on the patched copy, at
commit ``5bfb014`` (copies written by ``make b1-source b1-b0-rtl``).

.. code-block:: sh

   make b1-bench-cases THREADS=4
   make b1-unit-registers b1-model
   BUILD_DIR=build/b1/unit_registers_b0 build/b1/b0_rtl/tb/unit/registers/run.sh
   signoff run signoff/nat64_engine_b1.toml --only lock,design,bench --out build/signoff_b1_function -j 4
   signoff run signoff/nat64_engine_b1.toml --only coverage --out build/signoff_b1_coverage -j 4
   signoff run signoff/nat64_engine_b1.toml --only mutants --out build/signoff_b1_mutants -j 4

Clear tests
-----------

Each test is one run of the bench wrapped in the clear probe. On the B0 RTL
every clear that met an event left 0, where the tests expect the step.

.. list-table::
   :header-rows: 1

   * - Test
     - B0 RTL
     - B1 RTL
   * - ``clear_same_cycle``
     - fail, 20 errors (the run stops at 20)
     - pass, 1,982 cycles
   * - ``clear_expired_one``
     - fail, 5 errors
     - pass, 1,424 cycles
   * - ``clear_expired_four``
     - fail, 3 errors
     - pass, 1,343 cycles
   * - ``clear_no_event``
     - pass
     - pass, 1,883 cycles

.. code-block:: text

   [1184000] ERROR counter 0 reads 0 after a clear that met a step of 1, expected 1 to 1
   [1189000] ERROR counter 9 reads 0 after a clear that met a step of 4, expected 4 to 4

The first builds compiled the bench at -O1 and took about five minutes each.
At -O0 a build takes 21 to 28 s and the whole target about 65 s.

Two bad inputs, each in a scratch copy of the B1 sources, made the target
fail:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - B1 RTL that loads the step at every clear
     - ``clear_no_event`` fails on B1 (counter 0 reads 1 after a clear that
       met no event), 1 of 8 expectations missed, exit 1
   * - probe that places the event one cycle after the clear
     - the three same-cycle tests end with the probe's record of a step of
       0 in the clearing cycle and count as not run to a verdict, exit 1

The first probe forced the event input of ``u_engine_registers`` and
released it after the edge. The port kept the forced value until its
register was loaded again, so every placed event counted twice (B1 read 2
where 1 was due, and B0 passed the same-cycle tests). The probe now writes
the event register itself, which the next edge loads again.

Register unit bench and model
-----------------------------

.. list-table::
   :header-rows: 1

   * - Bench
     - B0 copy
     - B1 copy
   * - ``tb/unit/registers`` (18 runs)
     - 9 pass, the 9 of ``tb_engine_registers`` fail
     - 18 pass
   * - model tests
     - not run
     - 30 pass

In four states, ``make b1-unit-four-state`` ran the register unit bench on
the B1 copy, where all 18 runs pass in 5 s. On the B0 copy with seed 1,
``tb_engine_registers`` fails on the same reads as in Verilator (counter 0
read 0 where 1 was due).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - lock
     - N/A, no shared lock to compare
     -
   * - design
     - PASS, 14 of 14 items
     - 5 s
   * - bench
     - PASS, 16 of 16 items (the twelve runs)
     - 46 s
   * - coverage
     - PASS, lines 99.4% (1,702 of 1,712), branches 99.1% (639 of 645)
     - 54 s
   * - mutants
     - PASS, 27 of 30 over all modules (90%), 14 of 20 in control logic
       (70%, the bar)
     - 754 s

Both arms of the new clear branch count as covered. Two mutants of the
default draw fell in ``engine_registers.sv``, a pool address bit and the
gate enable of counter 2, and both were caught. None fell on the new clear
branch. The nine survivors are all listed as known survivors of the A0
engine's draw in :doc:`../doc/verification` (``order_hold.sv:68``,
``tick_counter.sv:44``, ``dispatch.sv:183``, ``reverse_map.sv:172`` and
five slice lines).

A trial description with the probe as the bench's top and the four clear
tests added failed the design check:

.. code-block:: text

   fail bench/runs: 16 runs (at most 12)
   fail bench/inside: 24 places where the bench reaches inside the design

The clear tests therefore stay out of the sign-off bench and run in
``make b1-bench-cases``.

Continuous integration
----------------------

``make -j 2 ci THREADS=4`` at commit ``8c3544b`` passed in 1,131 s
(18.9 min), with the copies and both clear benches already built. The B1
step took one of the two job slots from 19:57:32 to 20:11:44 (852 s):

.. list-table::
   :header-rows: 1

   * - Part of the B1 step
     - Time
   * - clear cases on both RTLs, with the benches built before (a clean
       build adds about 50 s)
     - 7 s
   * - register unit bench and model tests
     - 20 s
   * - sign-off's lock, design, bench and coverage
     - 121 s
   * - sign-off's mutants, beside the other checks
     - 832 s

The A0 engine's functional checks held the other slot for 870 s, and the
slice's layout, equivalence and early checks followed in 260 s once a slot
was free. Without the B1 step the layout would have followed the slice's
own checks in the second slot, so the B1 step lengthened this CI run by
about 4 minutes, nearly all of it for its mutants. Release 1.2's CI run
took 661 s with six threads a tool, and was not repeated here.

