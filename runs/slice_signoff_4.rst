Slice sign-off, fourth run
==========================

The fourth full run of the sign-off command on ``nat64_slice`` read the same
layout as :doc:`slice_signoff_3`, with the widened churn run and the
scoreboard fixes of commit ``5792c38`` in the testbench, and wrote the main
figures to ``runs/signoff.csv`` (``signoff run signoff/nat64_slice.toml -j 6
--record``, 13 minutes). The file is the sign-off command's output and is
committed as written.

The verdict was SIGNOFF OPEN with 26 checks passed. The only open check is
the mutant draw, on the pending list.

.. code-block:: text

   OPEN  mutants   all: 73.333 % (at least 85), 22 of 30 caught; control 75 %
   N/A   record    18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN nat64_slice (not signed off): 26 passed; open: mutants

The layout figures are those of the third run: setup +20.7 ps, hold +2.9 ps,
static drop 0.36% on VDD, 4,894.5 um2 of cells and 39.07 mW at TT. The
bench figures did not move with the wider churn run (999.8 headers per
1,000 cycles).
