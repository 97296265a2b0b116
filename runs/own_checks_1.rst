Own checks, first full run
==========================

The project's own checks (``make own-checks``) ran on the final layouts and
the sign-off extraction of :doc:`slice_signoff_3` and :doc:`top_signoff_2`,
at commit ``c643fed``. They took under 3 minutes. Each check was also run on
its bad input in ``tests/cases`` (``make own-check-cases``), and each one
failed there as it must.

The first attempt found two faults in the project, both fixed before the
run below. ``make signoff`` named the own checks but never read
``checks/checks.mk``, so none of them ran from it. The top's scan shift could
not run, because the slice's and the top's netlists are both called
``final.v`` and the run-time copy of the second overwrote the first.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - Scan shift, slice
     - pass
     - 4 chains of 1,321 or 1,322 flops shifted
   * - Scan shift, top
     - pass
     - 24 chains: 16 through the slices, 7 of 1,491 or 1,492 core flops, 1 of
       90 fabric flops
   * - Control outputs after reset (four-state RTL)
     - pass
     - 0 unknown of 815 samples
   * - Clock tree, slice
     - pass
     - insertion 257.8 ps, skew 19.0 ps, clock slew 77.4 ps (SS)
   * - Clock tree across the hierarchy
     - pass
     - insertion 453.7 to 499.6 ps, skew 45.0 ps at SS and 49.6 ps at FF,
       clock slew 77.4 ps, 37,569 clock pins in both modes at SS, TT and FF
   * - Flat timing, top and four slices
     - pass
     - setup +38.8 ps (SS), hold +1.9 ps (FF), both modes
   * - SLVT share
     - pass
     - 3.34% of a slice, 3.48% of the top, 3.38% of the engine
   * - Starting utilization, slice
     - pass
     - 52.36% against 53%
   * - Starting utilization, top
     - fail
     - 20.63% against 52%, a listed miss that the outline fixes
   * - Hold-buffer area
     - pass
     - 2.24% of the slice's cell area, 2.75% of the top's
   * - Cells added and moved by the ECO
     - cannot run
     - no ECO database exists before revision B0

Flat timing agrees with the top's sign-off run to 0.1 ps on setup and hold.
The worst hold path of the whole engine is a scan path at FF inside the top
(1.9 ps), so no path inside a slice reads worse than that once its clock
arrives through the top's tree. The slice alone reads 2.9 ps.
