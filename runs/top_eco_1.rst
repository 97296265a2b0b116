Top B0 ECO, first round
=======================

The ECO stage was run on the top's A0 routed database with the B0
constraints, sign-off's SS and FF parasitics of that layout and the slice's
A0 views. The new top already meets B0 with room to spare, so the stage
found no endpoint under its 3 ps margin and changed nothing.

.. code-block:: text

   hold at FF (func): 3.6 ps, u_dispatch.u_order_hold.g_record[3].destination[2]$_DFF_P_/QN -> u_dispatch.u_order_hold.g_record[48].destination[2]$_DFF_P_/SI; setup 348.5 ps
   eco round 1: no hold endpoint under 3.0 ps and no slew miss, done
   eco: 0 added, 0 resized, 0 moved, 0 nets rerouted in 0 rounds; delay cells 490.2 um2, 5.97% of cell area
   hold at FF (shift): 3.3 ps, core_rst_n -> u_core_reset_fabric_sync.first_stage$_DFF_P_/D; setup 3721.7 ps

Results
-------

Slack in ps from the stage on sign-off's parasitics. The layout is the A0
one, so before and after are equal.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Hold
     - Setup
   * - func
     - SS
     - 20.4
     - 75.6
   * - func
     - FF
     - 3.6
     - 348.5
   * - shift
     - SS
     - 10.9
     - 3536.7
   * - shift
     - FF
     - 3.3
     - 3721.7

No pin is over the 90 ps slew limit, the router check finds no marker and
no net breaks the antenna rules. The HB cells that the A0 flow placed take
5.97% of the top's cell area.

Not checked
-----------

The top was not run through sign-off with a B0 configuration, and its GDS
was not streamed from the ECO DEF. It was timed against the slice's A0
views. With the slice's B0 views the interface paths change a little, and
the stage must be run again.
