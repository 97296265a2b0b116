Slice B0 with spares: room for one delay cell
=============================================

With the spare cells of ``runs/spares_1``, the slice's A0 layout meets B0's
constraints with hold +4.5 ps at FF, on the scan link
``u_table.g_entry[5].u_entry.key[103]$_DFF_P_/QN`` to
``u_table.g_entry[6].u_entry.key[102]$_DFF_P_/SI``. The ECO mends every
endpoint to 5 ps past the constraints, but it leaves this one::

   eco round 1: u_table.g_entry[6].u_entry.key[102]$_DFF_P_/SI left at 4.5 ps, no fill gap within 10.0 um and no swap reaches the margin

The ECO then changes nothing, its DEF equals the A0 DEF byte for byte, and
the sign-off command's frozen check stops on it (``frozen.start is the
final layout itself``), so the slice's B0 goals on added and moved cells
get no figure. Three changes to the ECO were run on that build, and none
was taken.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Seek a fill gap within 20 um
     - none: the nearest gap of four sites lies 20.4 um from the load
   * - Seek a fill gap within 25 um
     - an HB1 20.1 um away mends hold to 15.5 ps, but the wires to it
       take the launching flop's ``QN`` net to 117 ps of slew against 90,
       and three rounds of slew repair leave 5 pins over the limit
   * - Shift the combinational cells of the load's row, and the rows next
       to it, within 3 or 6 um, after clearing their fill
     - none: those rows are full between their tap cells, with no fill
       at all
   * - Size down a combinational neighbour within 10 um to free four
       sites
     - none: the narrowest twins free two sites (``XOR2x2`` to
       ``XOR2xp5``) or three (``BUFx4f`` to ``BUFx2``)

The nearest spare delay cells stand 10.3 to 11.6 um from the load (group
``g0014``); a fix that takes one would route the launching flop's ``QN``
about 10 um further, which the 25 um trial shows is near the slew limit.

The slice's B0 therefore equals its A0, with every B0 target met: hold
+4.5 ps at FF against B0's 10 ps of uncertainty, and no slew miss. The
frozen check and the two goals stand in ``signoff/pending`` with reasons
that start with ``tool:``, and ``eco-changes-nat64_slice`` stands in for
them (0 added and 0 moved). With those rows, the slice's B0 configuration
cannot pass ``--release``.

Check again at a2f2ec6
----------------------

The slice was built again from an empty build folder at ``a2f2ec6`` (the
same layout scripts as ``runs/spares_1``), with ``make
build/nat64_slice/eco/nat64_slice.def build/nat64_slice/eco/nat64_slice.gds``
at four threads. The ECO leaves the same endpoint at the same slack::

   hold at FF (shift): 4.5 ps, u_table.g_entry[5].u_entry.key[103]$_DFF_P_/QN -> u_table.g_entry[6].u_entry.key[102]$_DFF_P_/SI

and its DEF equals the A0 DEF byte for byte (``cmp``). The sign-off
command, version 1.6d, still stops on it::

   $ signoff run signoff/nat64_slice_b0.toml --only frozen --out build/signoff_try/frozen -j 4
   OPEN  frozen       0 of 1 items passed, 4 s
           error run: frozen.start is the final layout itself [open: tool: ...]

The three rows stay in ``signoff/pending``.
