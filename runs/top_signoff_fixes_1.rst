Top sign-off fixes, first round
===============================

The first full sign-off of ``nat64_engine`` failed parasitics, electrical
and slack. This record covers the causes, the two fixes and the one miss
that is left. Each figure comes from ``signoff run signoff/nat64_engine.toml
--only parasitics,electrical,slack`` on a fresh ``make layout`` of both
levels.

Parasitics of the clock trunk
-----------------------------

The trunk script named each buffer after the net that it drives
(``clock_trunk_1``, ``clock_tap_band`` and so on). A SPEF maps instances and
nets into one table of names, so the timer read the nodes of these nets in
coupling entries (``clock_tap_band:10``) as pins of the instance of the same
name and dropped them:

.. code-block:: text

   [WARNING STA-1652] SS.spef line 996043, pin clock_tap_band:10 not found.

The 15 trunk, tap and pad nets were then only partly annotated. The wires
themselves were ordinary routed wires with their non-default rule. The same
clash also stopped the netlist read of the rtl, equiv, gatesim and power
checks (``Cannot add cell `\clock_pad_band_1' because a signal with the same
name was already created``).

The trunk buffers are now named ``NET_buffer`` in
``flow/nat64_engine/tree.tcl``. The nets keep their names, so the tree's
own buffers (``clkbuf_*_clock_tap_band``) keep theirs, and the route and
the rule are unchanged.

Hold of the reset pin in the shift mode
---------------------------------------

The shift mode times ``core_rst_n`` as a tester input with a minimum delay
of 0 at the mean clock arrival, while the functional mode drops the hold
check on the reset pins. The flow repaired hold by the functional
constraints alone, so nothing padded the pin's path into
``u_core_reset_sync.first_stage``, whose clock arrives about 80 ps after the
mean.

A hold repair now adds the shift mode's hold checks on the reset pins. It
takes back the functional false path for hold and sets the shift mode's
minimum input delays (``add_shift_hold_checks`` in
``flow/nat64_engine/clock_tree.tcl``, called at the end of
``flow/scripts/margins.tcl`` where a level defines it). The slice has no
such procedure and is built as before. Stage reports still read the
functional constraints alone.

Slew on the south-east request wires
------------------------------------

The slew miss is on the south-east slice's request wires (for example
``u_slice3/req_key[145]``). A repair buffer (BUFx16f) at the band's edge
near x = 87 um drives one load at x = 239 um, 152 um along M4 at the die's
south edge, in the strip of 0.8 um below the south-west slice. No row lies
in that strip, so no repeater can cut the wire. Sign-off's extraction keeps
the straight wire as one resistor of about 2,700 ohms, while the flow's
extraction cuts it into 50-ohm pieces. The flow reads 82 ps at the load,
under its 90 ps aim, so nothing repairs it, and sign-off reads 121 to
136 ps. Twelve nets take that strip.

Two fixes were tried and taken out again. A cap of 100 um on data wires
(``repair_design -max_wire_length`` after the tree and global-route
repairs) found 13 long wires and cut only one, since the buffers have
nowhere to stand. Keeping the 12 strip nets on M6 and M7
(``set_net_routing -layers M6-M7`` before global route) made them detour
and raised the worst slew to 194 ps. The fix belongs to the floorplan or
the pins: the south-east request bus must run up to the cross and west along
the horizontal channel, as the plan has it, or the strip must be closed to
routing so that the repairs see the detour. The miss is still open.

Results
-------

Each column is a ``make layout`` and the three checks. The delivered
scripts are those of the third column.

.. list-table:: Sign-off of the top, parasitics, electrical and slack
   :header-rows: 1

   * - Item
     - Before
     - Rename, shift hold, wire cap
     - Rename, shift hold
     - Same, strip on M6 and M7
   * - parasitics (SS, TT, FF)
     - 15 of 53,608 nets partial
     - pass
     - pass
     - pass
   * - hold/shift SS, TT, FF (ps)
     - -9.6, -14.6, -15.8
     - pass
     - 16.8, 8.9, 5.3
     - pass
   * - worst hold, all modes (ps)
     - -15.8
     - 5.3
     - 5.3
     - 5.5
   * - worst setup (ps)
     - 59.3
     - 11.2
     - 33.7
     - 33.6
   * - slew over 120 ps at SS
     - 1 pin, 121.1 ps
     - 4 pins, 136.4 ps
     - 3 pins, 133.1 ps
     - 11 pins, 193.9 ps

The figures of the first column match those of the full run that found the
misses (15 nets, one slew pin at 123.4 ps, hold -36 ps on an older layout).
The slew figure moves from one layout to the next because the tree's
clustering changed with the buffer names, which moves the repairs. Only the
three checks above were run. The rtl, equiv, gatesim and power checks, which
the name clash stopped, and the clocks check were not run on these layouts.
