First synthesis of both levels
==============================

Both levels were synthesized from the first RTL that compiled whole, at the
slow corner (SS, 0.63 V, 100 C) with RVT, LVT and SLVT cells, registers kept
under their source names, plain flops as DFFHQN for the later scan swap, the
RTL's clock gates kept, and the macros as Liberty cells. The slice was built
alone. The top took the slice as a black box, timed by the slice's slow view
from its first placement. Slack is the synthesis estimate of the layout at
1111 ps with 30 ps of setup uncertainty and 5% late derate.

Slice
-----

``nat64_slice`` at a tracking depth of 8 has 17,886 cells and 7 macros, 15%
under the 21,000 of the plan. The clock is met with 4 ps to spare by the
estimate. Without buffering of wide nets, which synthesis leaves to the
layout, the worst path reads -187 ps (TNS -7,076 ps) into the age macro's
write data, where one gate drives 13 macro pins.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Buffers
     - Logic
   * - u_table (in-flight table, 9 entries)
     - 7,097
     - 2,377
     - 18
     - 909
     - 3,793
   * - u_pipeline (stages A to C, match vectors)
     - 3,127
     - 594
     - 3
     - 852
     - 1,678
   * - nat64_slice's own logic
     - 1,913
     - 0
     - 0
     - 1,046
     - 866
   * - u_decide (stage D)
     - 1,670
     - 113
     - 1
     - 145
     - 1,411
   * - u_writer (bucket write queue)
     - 1,260
     - 211
     - 1
     - 234
     - 814
   * - u_response
     - 1,106
     - 185
     - 1
     - 199
     - 721
   * - u_bucket_data (stage C)
     - 640
     - 637
     - 1
     - 1
     - 1
   * - u_aging
     - 338
     - 134
     - 1
     - 47
     - 156
   * - u_port_buffer
     - 247
     - 75
     - 0
     - 77
     - 95
   * - u_request (stage A request register)
     - 179
     - 177
     - 1
     - 0
     - 1
   * - u_commit
     - 167
     - 32
     - 1
     - 35
     - 99
   * - u_age, u_sweep, macro wrappers
     - 142
     - 10
     - 0
     - 26
     - 106
   * - total
     - 17,886
     - 4,545
     - 28
     - 3,571
     - 9,741

SLVT cells are 4.7% of the slice, against the specification's 25%.

Tracking depth
--------------

The depth was measured on scratch copies of the RTL with ``TRACK_DEPTH``
changed in ``nat64_pkg``, synthesized with the same script and
constraints.

.. list-table::
   :header-rows: 1

   * - TRACK_DEPTH
     - Slice cells
     - Registers
     - Slack by the estimate (ps)
   * - 6
     - 15,009
     - 3,941
     - +3
   * - 7
     - 16,414
     - 4,240
     - +8
   * - 8
     - 17,893
     - 4,545
     - +4
   * - 9
     - 19,395
     - 4,856
     - +6
   * - 10
     - 21,082
     - 5,173
     - +5
   * - 11
     - 22,385
     - 5,496
     - 0
   * - 12
     - 24,317
     - 5,825
     - +1

Each entry costs about 1,550 cells. A depth of 10 comes nearest the planned
21,000 cells (0.4% over) and is the recommendation. It adds about 820 cells
at the top (sideband FIFOs and credit counters), 30,482 against 31,306 on
the same RTL.

Top
---

``nat64_engine`` has 30,570 cells besides its 8 macros and 4 slices, 91% over
the 16,000 of the plan, with 10,200 flops. The clock is met with 2 ps to
spare by the estimate. Without buffering of wide nets the worst path reads
-1,861 ps into the free bitmap's write data, where one gate drives all 64
data pins of the register file. The sign-off size bar (1.5 times the locked
32,000, buffers and ties aside) holds 24,931 logic cells.

Storage comes first in the table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Largest registers
   * - u_ingress_skid (ingress skid buffer)
     - 870
     - 859
     - head and spare beats, 421 bits each
   * - u_header_rebuild (rebuild stages and egress skid)
     - 7,722
     - 1,555
     - stage and skid headers, checksums
   * - u_response_merge (four response skids)
     - 1,434
     - 1,367
     - head and spare responses, 166 bits each
   * - u_dispatch.g_sideband (four sideband FIFOs)
     - 1,478
     - 1,212
     - 8 entries of 37 bits each
   * - u_dispatch.u_slow_fifo
     - 819
     - 708
     - 16 entries of 43 bits
   * - u_dispatch.u_queue (dispatch queue)
     - 1,281
     - 792
     - request entries
   * - u_dispatch.u_order_hold (per-tag records)
     - 1,312
     - 1,024
     - 64 records of index and destination
   * - u_engine_registers (pool registers, counters)
     - 3,844
     - 1,151
     - pool addresses 512, counters 320, pool blocks 128, prefix 96
   * - nat64_engine's own logic
     - 3,024
     - 6
     - buffers of the shared request bus, 2,031
   * - u_dispatch (control)
     - 2,534
     - 204
     -
   * - u_port_allocator
     - 1,922
     - 246
     -
   * - u_classify
     - 1,862
     - 407
     -
   * - u_reverse_map
     - 1,090
     - 385
     -
   * - u_tag_allocator, u_register_access, u_tick_counter, others
     - 1,378
     - 284
     -
   * - total
     - 30,570
     - 10,200
     -

SLVT cells are 3.2% of the top. The RTL moved while these runs were made: a
netlist of the top's RTL before its rebuild and skid buffers were trimmed had
35,090 cells, with 9,791 in the rebuild.

At a depth of 10
----------------

The package has since been set to a depth of 10. On the RTL of that change
both levels still meet the clock by the estimate:

.. list-table::
   :header-rows: 1

   * - Level
     - Depth
     - Cells
     - Flops
     - Against the plan
     - Slack by the estimate (ps)
   * - nat64_slice
     - 8
     - 17,886
     - 4,545
     - 21,000, 15% under
     - +4
   * - nat64_slice
     - 10
     - 21,059
     - 5,228
     - 21,000, 0.3% over
     - +2
   * - nat64_engine
     - 8
     - 30,570
     - 10,200
     - 16,000, 91% over
     - +2
   * - nat64_engine
     - 10
     - 33,168
     - 10,445
     - 16,000, 107% over
     - +18

At a depth of 10 the in-flight table is 11,628 cells of the slice, and
SLVT cells are 4.1% of the slice and 2.6% of the top. The top's rebuild
(8,718 cells) and its register file (4,275) remain the largest units.

Not checked here
----------------

Hold, the clock tree and the routes are not timed by synthesis, so every
slack above is an estimate. The top's estimate rests on the slice's view
from placement, not from a routed slice.
