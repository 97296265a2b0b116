B0 figures on the A0 layouts
============================

Before any ECO was written, the routed A0 databases of both levels were timed
under the B0 constraints (``constraints/*.b0.sdc``). The databases are those
built at commit ``bf97a82``. Each B0 file reads its A0
file and then raises the hold uncertainty to 10 ps and lowers the data slew
limit to 90 ps. Setup uncertainty (30 ps), the 5% derates and the 90 ps clock
slew are unchanged.

Each level was timed by the sign-off command with ``--only timing`` on a
configuration that differs from the A0 one only in its constraint files, so
the parasitics are sign-off's own extraction of the A0 layout. The top was
also timed flat with its four slices (``checks/flat_timing.py`` under the B0
constraints, on sign-off's netlists and parasitics of both levels), because
sign-off times the slices at the top by their Liberty views.

The sign-off command's clocks, sdc, constrained and exceptions checks pass on
the B0 constraints of both levels, so it accepts a B0 file that sources the
A0 one. It notes only that the design file's flow constraints still name the
A0 file.

Results
-------

Hold and setup are the worst slack in ps. Failing counts hold endpoints, and
scan counts the failing endpoints that are scan-in pins (scan links between
flops).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup
     - Hold
     - Failing
     - Total (ps)
     - Scan
   * - nat64_slice
     - func
     - SS
     - 20.7
     - 12.5
     - 0
     - 0
     - 0
   * - nat64_slice
     - func
     - FF
     - 181.6
     - -2.1
     - 5
     - -7.0
     - 4
   * - nat64_slice
     - shift
     - SS
     - 6109.7
     - 12.5
     - 0
     - 0
     - 0
   * - nat64_slice
     - shift
     - FF
     - 6270.6
     - -2.1
     - 5
     - -7.0
     - 4
   * - nat64_engine
     - func
     - SS
     - 45.8
     - 6.2
     - 0
     - 0
     - 0
   * - nat64_engine
     - func
     - FF
     - 354.9
     - -4.6
     - 42
     - -57.1
     - 41
   * - nat64_engine
     - shift
     - SS
     - 3475.6
     - 6.2
     - 0
     - 0
     - 0
   * - nat64_engine
     - shift
     - FF
     - 3712.2
     - -4.6
     - 42
     - -57.1
     - 41
   * - engine, flat
     - func and shift
     - SS
     - 45.2
     - 6.1
     - 0
     - 0
     - 0
   * - engine, flat
     - func and shift
     - FF
     - 340.2
     - -4.7
     - 56
     - -77.3
     - 56

The two modes fail on the same endpoints, because a scan-in pin keeps its
hold check while the functional mode holds the shift enable low. The
slice's misses are four scan links and one port path:

.. code-block:: text

   -2.1  u_response.resp_address[61]$_DFF_P_/QN -> u_table.g_entry[1].u_entry.key[100]$_DFF_P_/SI
   -1.7  core_rst_n -> u_port_buffer.port_taken$_SDFF_PP0_/D
   -1.6  u_writer.stage_address[1]$_DFF_P_/QN -> u_table.g_entry[3].u_entry.key[19]$_DFF_P_/SI
   -1.0  u_table.g_entry[10].u_entry.key[112]$_DFF_P_/QN -> u_table.g_entry[0].u_entry.key[109]$_DFF_P_/SI
   -0.5  u_response.resp_address[62]$_DFF_P_/QN -> u_table.g_entry[0].u_entry.key[19]$_DFF_P_/SI

The top's 42 misses are 41 scan links, 20 of them into
``u_engine_registers`` (prefix, pool and counter words) and 12 into
``u_dispatch``, and the port path
``in_tdata[144]`` to ``u_ingress_skid`` (-0.7 ps). The worst is
``u_header_rebuild.stage1_tag[3]`` to ``u_response_merge.g_skid[0].u_skid.select[4]/SI``
at -4.6 ps. Flat, the 56 misses are 40 of the top's scan links (-56.9 ps in
all) and the slice's four scan links in each of the four copies (-20.4 ps).
No path between the top and a slice fails flat, and the two port paths meet
there. Every failing endpoint has a launching flop of its own, so no delay
cell can serve two of them.

Slew passes at both levels. The worst data slew is 82.7 ps in the slice
(``u_aging.tcp_expiry[0]/SI`` at SS) and 84.4 ps at the top
(``load_slew26940/A`` at SS), and no clock pin is over 90 ps. The A0 flow
already repaired data slew to 90 ps and hold to 10 ps at the macros and the
port paths, which is why so little is left.

The margin is thin elsewhere: at FF, 67 more slice endpoints and about 740
top endpoints meet hold by less than 5 ps, so the ECO must leave the wires
of nets it does not touch as they are.

Budget
------

The placed cells are counted in each A0 DEF as ``checks/eco_changes.py``
counts them: every component but taps, fill, decap, macros and the slices.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - New cells allowed (2%)
     - Moved cells allowed (3%)
     - Endpoints to mend
   * - nat64_slice
     - 35,430
     - 708
     - 1,062
     - 5
   * - nat64_engine
     - 55,289
     - 1,105
     - 1,658
     - 42

Plan
----

One delay cell for each endpoint would take 5 cells in the slice (0.014%)
and 42 at the top (0.076%), far inside the budget. The cheaper fixes come
first all the same:

- Port paths: the last cell before ``port_taken`` is an SLVT AND2x2 with
  192 ps of setup slack at SS, and goes to RVT. The top's ``in_tdata[144]``
  path gets the same swap on its last cell, where setup allows, since it has
  349 ps. A resize adds no cell.
- Scan links: all 41 of the top's launching flops and 2 of the slice's 4
  are already SDFHx1 in RVT, the smallest and slowest. The slice's other two
  are LVT, but they are clock sinks whose outputs also feed functional
  logic. Each link therefore gets
  one delay cell, inserted on the scan-in load alone, so the functional
  fan-out keeps its wire and its timing. The shift mode's setup slack of
  several microseconds covers the delay.
- Each delay cell is sized to the need plus a margin of 2 ps, so the
  incremental reroute of the touched nets cannot reopen the miss.

The ECO then times the result again at both corners in both modes, and
repeats the round on any endpoint that is still open.
