Integration notes
=================

These notes are for you if you place ``nat64_engine`` on the gateway chip.
The engine is delivered as a hard macro with its own GDS, LEF, Liberty views
by corner, netlist, parasitics and constraints by mode, all built by
``make views`` from the signed-off database of the revision you take (A0 or
B0). What the engine does at its ports is in :doc:`interface`, and how it is
built in :doc:`plan`.

Outline and pins
----------------

The engine is a rectangle of 1.6:1, about 380 x 237 um; the exact figures of
each revision are in its run records. Its pins lie on these edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south, west end
     - ``in_tvalid``, ``in_tready``, ``in_tdata``, ``out_tvalid``,
       ``out_tready``, ``out_tdata``, toward the parser and editor
   * - west
     - the AHB-Lite slave, ``fabric_clk``, ``fabric_rst_n``, ``core_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - northeast corner
     - ``core_clk``, from the chip's clock spine

Signals use M1 to M7 inside the engine. Keep chip-level routes over the
engine on M8 and M9, which also carry its supply.

Clock
-----

Connect ``core_clk`` at the northeast corner to the spine tap that the
neighbouring engines share. The engine's own trunk and trees take the clock
to every register of the top and of the four slices with an insertion delay
of at most 595 ps and a skew within 100 ps at SS, which matches the
neighbouring engines. Balance the chip's tree to the pin; the Liberty views
give the engine's own insertion at each corner. ``fabric_clk`` is
asynchronous to ``core_clk`` and reaches only the AHB-Lite slave.

Resets and modes
----------------

Both resets are synchronized inside the engine for assertion and release,
so you can drive them from any clock or from a pin. Hold each for at least
its minimum length (:doc:`interface`). In functional use tie ``scan_en``
and ``test_mode`` low.

Supply
------

The engine's supply pins are straps on M9, and its M8 and M9 grid expects
the chip's bumps on a 50 um pitch. Its static drop share is 2.0% at the top
and 0.9% in each slice, 2.9% in all, against the chip's 3% budget at the
bump. The power at TT with the sustained workload is in the run records
(about 160 mW is planned).

Timing at the boundary
----------------------

The port budgets that the engine was closed to are the specification's:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the engine
   * - ``in_tvalid``, ``in_tdata``, ``out_tready``
     - 450 ps of the 1111 ps core period, arriving
   * - ``out_tvalid``, ``out_tdata``, ``in_tready``
     - 500 ps of the core period, required
   * - AHB-Lite inputs and outputs
     - 1250 ps of the 2500 ps fabric period
   * - every input, minimum
     - 0 ps

Budgets count from the mean clock arrival at the engine's registers, and
each port is modelled with a BUFx4 driver and an 8 fF load. Use the SDC of
each mode (``constraints/nat64_engine.func.sdc`` and ``.shift.sdc``) for
the chip's own timing of the boundary.

Scan
----

The engine has 24 scan chains, each of one clock domain and at most 1,500
flops: chains 0 to 15 through the four slices, 16 to 22 through the top's
core-clock flops and 23 through its fabric-clock flops. The scan flops have
only an inverting output, so a chain inverts at every stage and a chain of
odd length returns the shifted pattern inverted. Shift at up to 100 MHz with
``scan_en`` and ``test_mode`` high. Clock gates open on ``scan_en``, and
``test_mode`` bypasses the reset synchronizers.
