Static drop of both levels, first round
=======================================

The specification's 3% static drop is shared as 0.9% in each slice and
2.0% at the top. The sign-off command judges it at TT with the sustained
workload's activity and the macro power of the limits files. The slice is
fed over its M6 pins, and the top at the feed points that
``signoff/nat64_engine.bumps.toml`` lists. Both levels were built from
commit ``095b72c`` with ``make layout`` and measured with:

.. code-block:: text

   signoff run signoff/nat64_slice.toml --only power,ir,grid,lvs -j 4
   signoff run signoff/nat64_engine.toml --only power,ir,grid -j 4

The slice's run includes lvs, which reads its GDS. Only a slice run that
lists the GDS gives the top its 39.06 mW a copy. Without it the top counted
the slices at 0 mW.

Slice
-----

The drop lay in the M1 rails. A rail is 18 nm wide, about 70 ohm/um with
the kit's sheet resistance, and each net had an M5 strap every 10.8 um.
Where a strap fell on a macro, the rows beside it lost it. The worst VDD
point (``rebuffer11936``, 15.6 mV) sat in the south strip 8 um of rail
from the nearest VDD strap, which stood on the age macro. The pin channels
showed the same thing, since their rows stop 1 um short of the bucket
macros. The age macro draws about 6 mW on 8.4 um of width, and it had one
M5 strap of each net. Its VSS pins saw 11.1 mV.

The grid now has an M2 rail on every M1 rail and an M5 strap of each net
every 2.7 um, with the M6 pins every 5.4 um. The age macro has M5 straps of
its own, 1.2 um apart for each net. The worst point is now a clock buffer
at 2.69 mV.

Top
---

With single bump points and the slices at 0 mW, the top dropped 5.3%. The
park's register files each draw about 6 mW, and one band strap of a net
over each fed them at 37 mV. Three more causes turned up once the slices'
power was counted, each in a run of the same solver on the layout with the
sign-off's power table:

- The solver draws a hardened block's current at the middle of each of its
  pin shapes. A slice pin that spans the whole strap took a slice's 56 mA at
  three points a strap, and the slice read 18.7 mV there. The slice's pins
  are now cut into pieces of 5.4 um, so the current is drawn all along each
  strap as the cells draw it. The metal is unchanged.
- The M8 and M9 mesh had 1.6 um straps every 10 um for each net. It now has
  1.75 um straps every 50/9 um, which keeps every bump on a crossing of its
  own net and leaves the 1 um that the kit asks between wide straps.
- A single feed point a bump takes the bump's 8 mA into four strap
  segments. A bump lands on a pad of about 16 um, which joins every
  crossing of its net's straps under it, so the grid stage lists those
  crossings (nine for a bump away from the edges) and the sign-off reads
  them. With one point a bump the final layout reads 2.37% on VDD and
  2.08% on VSS in the same solver, over the top's share.

The band also has M2 rails and M5 straps every 5.4 um for each net, and the
register files have their own M5 straps every 1.2 um, taken up to M8.

The stacks that the grid drew through M6 and M7 broke the kit's width
rules (M6.W.2 and M7.W.2, at most 0.64 um), which :doc:`top_signoff_1`
reported. A stack from an M5 strap now takes at most five rows of cuts, and
one onto a slice's pin at most two columns. The final GDS has no M6 or M7
shape wider than 0.64 um, against 598 and 1,160 before.

Results
-------

.. list-table:: Static drop at TT
   :header-rows: 1

   * - Level, rail
     - Before
     - After
   * - slice, VDD
     - 2.23%, 15.6 mV at ``rebuffer11936``
     - 0.38%, 2.69 mV at ``u_age.u_macro_clock_buffer``
   * - slice, VSS
     - 1.59%, 11.1 mV at ``u_age.u_macro``
     - 0.23%, 1.58 mV at ``rebuffer7113``
   * - top, VDD
     - 5.29%, 37.1 mV at park lane 3 (slices at 0 mW)
     - 1.47%, 10.3 mV at park lane 5
   * - top, VSS
     - 5.13%, 35.9 mV at park lane 2 (slices at 0 mW)
     - 1.39%, 9.73 mV at park lane 4's clock buffer

Power was 39.06 mW in a slice and 221.0 mW in the whole engine, against
the 160 mW of the plan. The worst figures of the two levels add to 1.85% on
VDD and 1.62% on VSS, against 3%.

.. list-table:: Routing and timing after the change
   :header-rows: 1

   * - Level
     - WNS, TNS (ps)
     - Hold (ps)
     - Overflow
     - Router markers
     - Global route use, M2 to M6 (before)
   * - nat64_slice
     - 0.0, 0.0
     - 3.8
     - 0
     - 0
     - 25, 45, 40, 22, 30% (25, 39, 34, 20, 26%)
   * - nat64_engine
     - 0.0, 0.0
     - 10.3
     - 0
     - 0
     - 14, 20, 21, 16, 17% (16, 20, 20, 16, 16%)

The drc check passed at both levels (``--only drc``, on the 36 of 180 and
200 of 1,000 windows that it samples), with markers only in rules that
stock blocks break too. The power figures rest on the typical-only macro
views and the macro power of the limits files, so every drop here is an
estimate. The other checks were not run on these layouts, which were built
with the trunk's nets renamed in place of the later rename of its buffers.
