Flat timing with the sign-off timer's input model
=================================================

The flat timing check of the release run (``runs/release_1``) missed setup
by 24.0 ps at SS in the functional mode, on 20 endpoints inside the four
slices, while the slice's own sign-off timed the same paths at +60.5 ps.
This run took that build's A0 databases and timed the flat engine again
with the check's timer set to time the inputs of a gate one by one.

Cause
-----

The check runs in the placer and router's timer. By default it times the
inputs of a gate that carry one signal as switching together, and adds a
delay for that to the arc. The cell libraries are characterized with one
input switching at a time, and the sign-off command's timer uses them so.
On the worst path the first table gate alone reads 73.7 ps flat, against
57.9 ps in a session of the slice alone::

   u_slice0/u_port_buffer.ready -> u_slice0/u_table.g_entry[1].u_entry.neighbor_wait/D
   950.15 ^ u_slice0/u_table._04244_/C2 (OA332x1_ASAP7_75t_R)
   1023.84 ^ u_slice0/u_table._04244_/Y (OA332x1_ASAP7_75t_R)  73.68
   data arrival 1576.13, required 1552.14, slack -23.99 (VIOLATED)

In the same session, with the inputs timed one by one, the path reads
+60.30 ps. A session of the slice alone in the same timer read +56.7 ps,
and the slice's sign-off +60.5 ps. Which inputs the model takes as one
signal in the flat design, and not in the slice alone, was not traced
further.

Fix
---

The flat check is there to find what the hierarchy hides: boundary slews
and loads, clock arrivals across the boundary and the top's wires against
the slice's views. A second delay model hides those behind its own
differences, so the check now times with the sign-off timer's model. The
setting is a hook of the check's timer (``tools/check_hooks.tcl``), which
``checks/flat_design.tcl`` reads before it times. The clock tree check,
which shares that script, reads it too.

Results
-------

A0 databases of ``c841b30``, flat engine with its four slices, on
sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Check
     - Inputs together (before)
     - Inputs one by one (after)
   * - func, SS
     - setup
     - -24.0 ps, 20 failing
     - +60.0 ps
   * - func, SS
     - hold
     - +17.5 ps
     - +17.5 ps
   * - func, FF
     - hold
     - +2.9 ps
     - +2.9 ps
   * - shift, FF
     - hold
     - +2.9 ps
     - +2.9 ps

Hold is unchanged, and the worst flat setup path is now the one that the
slice's sign-off gives, 0.5 ps apart. The check's bad input
(``tests/cases/flat_timing/large_uncertainty.sdc``) was not run
again here; it runs with every ``make signoff``.
