Slice sign-off, fifth run
=========================

The fifth full run of the sign-off command on ``nat64_slice`` read the same
layout as :doc:`slice_signoff_3`, at commit ``8a86962``, which adds the
slice's port testbench as an extra bench (``signoff run
signoff/nat64_slice.toml -j 6 --record``, 14 minutes). The figures written
to ``runs/signoff.csv`` did not change.

The verdict was **SIGNOFF PASS** with 27 checks passed and none open or
failed.

.. code-block:: text

   PASS  mutants  2 of 2 items passed
                  all: 73.3% by the design's own bench alone, which is what binds at a release
                  control: 75.0% by the design's own bench alone, which is what binds at a release
   PASS  bench    15 of 15 items passed
   N/A   record   18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nat64_slice: 27 passed

With the port testbench the draw caught 29 of 30 mutants and 18 of 20 in
control logic. The survivors are the sweep address bit and the neighbour
fields of entry 3, both equivalent, and the second staging of entry 7's
write (see ``doc/verification.rst``). At a release the sign-off command
counts the engine's runs alone, which catch 73% of all and 75% of control,
so a release run of the slice would fail the mutant check.
