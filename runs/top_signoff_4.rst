Top sign-off, fourth run
========================

The fourth full run of the sign-off command on ``nat64_engine`` read the same
layout as :doc:`top_signoff_3`, after the slice had passed its own sign-off
(:doc:`slice_signoff_5`), at commit ``7a51dcf``. It wrote the top's main
figures to ``runs/signoff.csv`` (``signoff run signoff/nat64_engine.toml -j 6
--record``, 41 minutes). The file is the sign-off command's output and is
committed as written.

The verdict was **SIGNOFF PASS** with 29 checks passed and none open or
failed. The levels check now takes the slice's run as passed, on the same GDS
and RTL.

.. code-block:: text

   PASS  slack        setup/func/SS 0.045813 ns, hold/func/FF 0.000395 ns
   PASS  electrical   slew/func/SS: 0 pins over; worst load_slew26940/A 0.08442 ns (at most 0.12)
   PASS  mutants      all 90 % (27 of 30), control 70 % (14 of 20)
   PASS  levels       nat64_slice: build/signoff/nat64_slice/report.json says PASS
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nat64_engine: 29 passed

Every figure equals that of :doc:`top_signoff_3`: 8,036.2 um2 of cells,
221.09 mW at TT, 49.8 headers per 1,000 cycles above the throughput goal.
The own checks of :doc:`top_signoff_3` stand for this layout. The top's
starting utilization (20.63% against 52%) stays a listed miss of the own
floorplan check, which the sign-off command does not judge, and the hold
margin of 0.4 ps is left to the B0 hold repair.

A later draw of the engine's mutants, at a commit that changed only
documents and ``runs/signoff.csv``, came out different: it holds
``order_hold.sv:51`` (the order record gate of tag 41 always enabled) in
place of a caught mutant, and the control score is 13 of 20 (65%), under
the bar. The same draw came out in a clean checkout's CI run and in the
working checkout. The miss is listed in ``signoff/pending``, so a full run
of the top at the current commit is OPEN on mutants rather than PASS.
