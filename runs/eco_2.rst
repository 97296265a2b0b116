ECO, second round: a 5 ps hold margin on both levels
====================================================

The first rounds (``runs/slice_eco_1``, ``runs/top_eco_1``) mended hold to
3 ps past the B0 constraints. The slice's ECO then read +1.9 ps at FF on
its own extraction and sign-off read +0.2 ps, and the top needed no change
at all. This round raised the margin to 5 ps on both levels and ran the ECO
stage again on the A0 databases of ``c841b30``. Each level's ECO took under
half a minute.

Slice
-----

.. code-block:: text

   eco round 1: 73 hold endpoints under 5.0 ps (worst -2.1 ps at FF), 0 slew misses; 42 added, 21 resized, 91 fill cleared, 84 nets rerouted, antenna 0; after it 11 endpoints under the margin (worst 1.9 ps at FF)
   eco round 2: u_table.g_entry[0].u_entry.key[109]$_DFF_P_/SI left at 1.9 ps, no fill gap within 10.0 um and no swap reaches the margin
   eco: 42 added, 22 resized, 0 moved, 84 nets rerouted in 2 rounds; delay cells 150.7 um2, 3.08% of cell area

The worst endpoint is the scan link from ``key[112]`` of entry 10 to
``key[109]`` of entry 0 in the west column, where the rows hold no fill gap
within 10 um. Its launching register is already the slowest Vt allowed and
its capturing register was made LVT, so it stays at +1.9 ps, as in the
first round. Eleven endpoints stay between 1.9 and 5 ps for the same
reason.

A trial with the reach raised to 20 um found no gap for that endpoint
either (+2.0 ps), and the detailed placement then moved 757 cells to
place 51 delay cells. It was dropped, and the reach stays at 10 um.

Top
---

.. code-block:: text

   eco round 1: input14051 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_R, hold 3.3 to 5.8 ps
   eco round 1: HB1xp67_ASAP7_75t_L on u_dispatch.u_order_hold.g_record[48].destination[2]$_DFF_P_/SI, hold 3.6 to 13.8 ps
   eco round 1: 6 hold endpoints under 5.0 ps (worst 3.3 ps at FF), 0 slew misses; 5 added, 1 resized, 10 fill cleared, 10 nets rerouted, antenna 0; after it 0 endpoints under the margin
   eco: 5 added, 1 resized, 0 moved, 10 nets rerouted in 1 rounds; delay cells 490.5 um2, 5.98% of cell area

The top's ECO now changes its database, so the sign-off command's frozen
check can compare it with A0. In a run of that check alone on this
database (``--only frozen``) all six kept items passed.

Results
-------

Slack in ps at FF on each ECO's own extraction, functional mode; the slice
B0 views were written again from its new database before the top's ECO.

.. list-table::
   :header-rows: 1

   * - Level
     - Margin
     - Added
     - Resized
     - Moved
     - Hold at FF
     - Setup at SS
   * - nat64_slice
     - 3 ps
     - 17
     - 11
     - 0
     - 1.9
     - 17.4
   * - nat64_slice
     - 5 ps
     - 42
     - 22
     - 0
     - 1.9
     - 17.4
   * - nat64_slice, 20 um reach
     - 5 ps
     - 51
     - 15
     - 757
     - 2.0
     - 18.0
   * - nat64_engine
     - 3 ps
     - 0
     - 0
     - 0
     - 3.6
     - 75.6
   * - nat64_engine
     - 5 ps
     - 5
     - 1
     - 0
     - 5.7
     - 80.4

Router markers and antenna faults stayed at 0 on both levels, and no pin
is over the 90 ps slew limit. Sign-off of these databases follows in the
next clean run.
