Band tap and further recovery
=============================

Runs on the release 1.2 netlists, floorplans and slice views (the clean
build of ``1ce7d21``, ``runs/release_5``), each with the flow of ``1c690e3``
and the one change named, from placement to the final stage at four
threads. Cells are without taps and fill, and area is standard-cell area in
um2, counted by ``checks/placed_cells.py`` on the final DEF. Slew and
insertion figures are the layout's own report at its final stage unless
sign-off is named.

Clock slew at the band's root
-----------------------------

Cause: the release 1.2 run failed the top's clock slew at one pin,
``clkbuf_leaf_0_clock_tap_band/A``, 90.01 ps against 90 ps at SS
(``runs/release_5``). That pin's net is the root of the band's tree: the
BUFx12f tap at the band's edge drives five branches from y = 32 to 190 um
over 214 um of routed wire (157 um on M7, 52 um on M6). The tree builder
laid it out as if its root were ideal; its aim of 70 ps held below it.

On the routed release 1.2 database, timed on sign-off's SS extraction with
only the tap's master changed, the pin read 90.0 ps with BUFx12f, 85.6 ps
with BUFx16f and 82.9 ps with BUFx24: most of the slew is the wire's. Built
anew with the stronger tap, the tree builder lays out a different tree:

.. list-table:: Top, final stage
   :header-rows: 1

   * - Band tap
     - Cells
     - Area
     - Tree cells
     - Hold cells
     - Worst clock slew (ps)
     - Both levels at SS (ps)
   * - BUFx12f (release 1.2)
     - 51,461
     - 7,873.9
     - 1,081
     - 3,806
     - 87.1 at the band's root (sign-off 90.01)
     - 437.9 to 502.7
   * - BUFx24
     - 51,714
     - 7,906.9
     - 1,113
     - 3,988
     - 69.9 at a register
     - 436.5 to 492.6
   * - BUFx16f, taken
     - 51,287
     - 7,853.7
     - 518
     - 4,035
     - 77.8 at a gated leaf of the ingress skid buffer
     - 435.5 to 494.8

BUFx16f was taken for its area. On that layout, with release 1.2's slice
views and sign-off parasitics:

- ``signoff run signoff/nat64_engine.toml --only parasitics,timing,electrical``:
  PARTIAL with every check that ran passing (electrical 13 of 13); setup
  +25.4 ps, hold +9.1 ps (shift, FF).
- the own clock tree check (``make clock-tree-nat64_engine``): PASS, worst
  clock slew 85.1 ps at a slice's own buffer
  (``u_slice0/clkbuf_2_1__f_u_pipeline__0377_/A``), insertion 493.6 ps, skew
  50.7 ps at SS and 52.8 ps at FF.
- the own flat timing check (``make flat-timing``): PASS, setup +25.3 ps,
  hold +8.8 ps.

The tree stage's registers of the ingress skid buffer, behind their own
clock gates, now arrive at 292.0 ps at FF against a mean of 289.7 ps, so the
gated branch that ``runs/recovery_1`` found 64 ps late on the release 1.1
slice views no longer causes the top's input hold cells; those follow from
the 30 ps of hold uncertainty at the registers behind the inputs.

Slew aim of B0 from placement on
--------------------------------

Cause: placement repairs slew to the constraints' 120 ps, and the tree
stage, which reads the repair margins, to B0's 90 ps. The tree stage then
put 2,333 slew buffers into the slice's placed repeater chains and sized
3,413 of them up (+105 um2); at the top 4,254 and 6,332. Placed chains read
30 to 50 ps at their buffers, with a buffer every 20 to 35 um. The change
sets the 90 ps limit ahead of placement's repair.

.. list-table:: Final stage, BUFx16f band tap in both flows
   :header-rows: 1

   * - Level
     - Flow
     - Cells
     - Area
     - Slew buffers
     - Hold cells
   * - slice
     - 120 ps in placement
     - 29,998
     - 4,624.1
     - 6,358
     - 840
   * - slice
     - 90 ps from placement on
     - 29,905
     - 4,604.2
     - 6,312
     - 841
   * - top
     - 120 ps in placement
     - 51,287
     - 7,853.7
     - 12,747
     - 4,035
   * - top
     - 90 ps from placement on
     - 51,561
     - 7,864.5
     - 12,326
     - 4,169

The slice gained 93 cells and 20 um2, within what one placement seed moves
(``runs/recovery_1``), and the top lost 274 cells: the later repairs plan
about as many buffers whichever limit placement used. Not taken.

Upper layers for long nets
--------------------------

Cause: 6,199 of the top's 12,747 slew buffers sit on 484 nets whose pins
span over 200 um, and 1,867 more on nets of 100 to 200 um; the slice has
815 and 1,539 on such nets. The estimates price every net at the kit's mean
signal layer (32 ohm/um), where M6 and M7 have 12. The change gave every net
over 100 um after placement the upper layers for routing and repair (M5 to
M6 in the slice, 358 nets; M6 to M7 at the top, 2,239 nets).

- Slice, final stage: 30,832 cells and 4,649.8 um2. Slew buffers fell by
  846 to 5,466, but setup repair behind the tree rebuffered 3,417 against
  1,539 cells.
- Top: global route left overflow (GRT-0116) and the run stopped there
  (50,778 cells, 12,604 slew buffers at global route).

Not taken.

What limits the goals
---------------------

With the taken flow the slice holds 3,699 um2 of synthesized cells and scan
flops, 641 um2 of slew and load buffers to B0's 90 ps limit and 284 um2 of
everything else; the goal of 4,405 um2 leaves 706 um2 for all repair, tree
and port cells. The top's goal of 42,500 cells lies 8,787 under the taken
flow, as many as all its hold cells and 37% of its slew buffers together.
Both area goals and both cell goals stayed listed in ``signoff/pending``
until release 1.2's sign-off took them out of the bars as missed aims of
the recovery (``runs/release_7``).
