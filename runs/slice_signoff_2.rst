Slice sign-off, second run
==========================

The second full run of the sign-off command on ``nat64_slice`` read the
routed slice of :doc:`slice_route_2` against the RTL of commit ``a08bc28``.
The verdict was SIGNOFF FAIL with 24 checks passed, among them bench,
coverage (lines 97.4%, branches 97.2%), gatesim, equiv, rtl, crossings,
slack, electrical, clocks, routing, lvs and power.

.. code-block:: text

   FAIL  ir     drop/VDD: 2.2319 % (at most 0.9), 15.6 mV at rebuffer11936 (10.179, 21.6)
                drop/VSS: 1.5874 % (at most 0.9), 11.1 mV at u_age.u_macro (4.76, 16.848)
   FAIL  drc    rule/V1.S.3: 30, 'Min. corner-to-corner spacing between two V1
                instances, both without a 5 nm M2 end-cap: 30 nm'
   OPEN  mutants

Against :doc:`slice_signoff_1`, the upright age macro removed the routing,
LVS and short failures, the port buffers the electrical failure, and the
route repair the hold miss. The drop is still more than twice the slice's
0.9% share. Its worst points lie in the south strip, which the grid feeds
only from the M6 pins above, so the straps that carry the strip's current
are to be widened and brought closer. The V1.S.3 markers sit where two
cells' pin vias meet at a corner, several of them at the port buffers of the
west edge, which the router's rules do not see.
