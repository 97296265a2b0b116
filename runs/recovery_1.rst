Area and cell recovery
======================

The release 1.1 layouts hold 1.69 (slice) and 1.78 (top) times their
synthesized cells (``runs/placed_size_1``). Each change below was tried on
the layout stages up to global route or route repair from the release 1.1
netlists and floorplans, with its cause, and kept only where the figures
gave it. Slice changes were judged over three placement seeds (global
placement's ``-random_seed`` 1, 2 and 3, set in a scratch copy of the
scripts only), since one seed moved a result by up to 6,000 cells.

Figures are cells without taps and fill, and standard-cell area in um2,
counted by ``checks/placed_cells.py``'s rules; timing is the stage report at
SS (WNS) and the worst of SS and FF (hold).

Placement repair
----------------

Cause: timing-driven placement's repair puts in about 10,400 slice
repeaters at an overflow of 0.33, and two thirds of the rebuffered paths end
with more slack than that repair gave them.

.. list-table:: Slice, release 1.1 flow with one change, at global route
   :header-rows: 1

   * - Change
     - Cells
     - Area
     - Result
   * - none (release 1.1 flow, seed 1)
     - 34,573
     - 4,845.2
     - WNS 0, hold +2.9 ps
   * - no repair inside placement (``-keep_resize_below_overflow 0``)
     - 36,537
     - 5,032.8
     - repair behind the tree put in 7,183 repeaters of its own
   * - repair at the second pass only (``0.2``)
     - 36,052
     - 4,916.5
     - 12,722 repeaters
   * - slack for area during placement (``set_opt_config -spend_slack 1``)
     - 35,086
     - 4,882.0
     - no gain
   * - cheaper period (``-area_per_period 0.3``) during placement
     - 34,596
     - 4,809.2
     - 1% of area
   * - the same behind the tree
     - 34,315
     - 4,818.6
     - 1% of area
   * - power recovery behind the tree (``repair_timing -recover_power 100``)
     - 34,292
     - 4,823.9
     - removed 2,579 buffers and put in 2,611
   * - repeaters taken out after placement, all of them
     - 29,764
     - 4,619.8
     - WNS 0, hold 0.0 ps; repair on the legal placement rebuilt 4,059
       slew buffers

Taking the repeaters out after placement, and letting repair on the legal
placement put in what slew and load need, is the change that moves the
count. Taken out everywhere, it left the placement 150 to 225 ps short of
timing, and the single setup repair behind the tree then either sized the
cells (+1.3% area, 47 buffers) or, where a few ends still failed after
sizing, buffered all paths at once: ``Removed 958 buffers``, ``Inserted
6858 buffers`` (seed 2, 36,144 cells at route repair against 30,175 and
30,115 with seeds 1 and 3). Two changes followed from that log:

- Only repeaters on paths with over 100 ps of slack (9% of the period) are
  taken out, so that the placement stays within about 100 ps of its
  timing (``flow/scripts/unbuffer.tcl``; 3,911 buffers and 5,043 inverters
  in the slice).
- Setup behind the tree is repaired by sizing alone first and then a few
  cells at a time (``layout_tree_setup_passes`` in the hooks), which closes
  the few ends that sizing leaves without buffering the paths that met.

Scan order
----------

Cause: 1,041 of the slice's 1,684 hold cells end at a scan input. The
chains are stitched by place before the clock tree exists, so nearly every
link joins flops on two clock leaves, and the links with a later capture
clock need a delay cell. ``flow/scripts/scan_order.tcl`` stitches each chain
again behind the tree, leaf by leaf, nearest flop first, keeping the chain's
first and last flop, so that the scan output's path stays as placed.

The first version let the walk end anywhere. Its chains ended on flops far
from the scan outputs, and sizing behind the tree left ``scan_out[1]`` 38 ps
short, which the single setup repair then buffered with 6,965 cells (seed
1). With the last flop kept, the worst ends after sizing
were ``u_writer`` and ``u_table`` registers again, 0.6 to 16.6 ps short or
met, on all three seeds.

Results
-------

.. list-table:: Slice at route repair, seeds 1, 2 and 3
   :header-rows: 1

   * - Flow
     - Cells
     - Area
     - Hold cells
   * - repeaters on paths over 100 ps removed
     - 30,442 / 31,754 / 30,371
     - 4,703.6 / 4,708.7 / 4,658.2
     - 1,497 / 1,819 / 1,458
   * - and setup sized first
     - 30,405 / 30,834 / 30,366
     - 4,690.7 / 4,691.8 / 4,694.1
     - 1,473 / 1,907 / 1,451
   * - and scan order by leaf
     - 29,980 / 30,036 / 29,976
     - 4,665.3 / 4,670.3 / 4,700.4
     - 771 / 815 / 766
   * - and slack beyond the target given back (``-spend_slack 1``), taken
     - 29,998 / 30,016 / 29,865
     - 4,624.1 / 4,677.8 / 4,623.7
     - 840 / 809 / 754
   * - and hold repair with the two largest delay cells only
     - 29,897 / 29,915 / 29,893
     - 4,639.0 / 4,643.8 / 4,690.6
     - 752 / 745 / 734
   * - taken flow, threshold 50 ps in place of 100
     - 30,074 / 29,916 / 29,657
     - 4,637.7 / 4,640.9 / 4,595.1
     - 938 / 756 / 786
   * - taken flow, scan flops free to be sized (``SDFHx2`` to ``SDFHx4``)
     - 29,741 / 29,558 / 29,389
     - 4,800.4 / 4,743.2 / 4,738.1
     - 898 / 713 / 697

Hold repair puts one cell at each end whatever cells it may use, so the
larger delay cells saved nothing. The 50 ps threshold gained no more than
the seeds move. Sizable scan flops saved 400 cells but cost 135 um2 and
were not taken. Repair of the routed design with its area recovery
(``repair_routed_timing -recover``) changed nothing, since 6 ps of setup
slack is under its 1% of the period.

Synthesis was tried as well, with the release 1.1 layout flow. Synthesis at
high effort gave 33,743 cells and 4,783.2 um2 at global route, and with the
floorplan read (``read_def`` of the floorplan stage) 32,869 and 4,775.3,
against 34,573 and 4,845.2. Its own estimate then missed the clock by 31 ps
where the release netlist met it by 4 ps, and reading the floorplan would
need a floorplan before synthesis; neither was taken, since the repeater
removal gains several times as much.

The top
-------

.. list-table:: Top at route repair, seed 1, release 1.1 slice views
   :header-rows: 1

   * - Flow
     - Cells
     - Area
     - Hold cells
   * - release 1.1 (``runs/release_4``)
     - 54,110
     - 8,004.0
     - 3,632
   * - repeaters over 100 ps removed, setup sized first
     - 54,223
     - 8,110.6
     - 7,161
   * - and scan order by leaf, slack given back (taken)
     - 51,262
     - 7,902.9
     - 3,915
   * - and hold repair with the two largest delay cells only
     - 50,978
     - 7,923.5
     - 3,804

At the top the placement's repeaters had also carried hold: hold repair had
turned 2,200 of them into delay cells, and without them hold repair put in
7,161 cells until the scan order took the scan links away. Of the 2,955
hold cells of the taken flow on the new slice views, 1,455 end at the
ingress skid buffer, whose head and spare registers sit behind their own
clock gate. That branch reaches the registers at 332 ps at FF, 64 ps after
the register nearest the mean arrival, which the port budgets take as the
reference, so every input path into it needs 60 to 70 ps of delay at FF. This
cause is left for a later change of the top's tree.

Flat timing of the top's inputs
-------------------------------

The first full check of the taken flow failed the flat timing of both
levels at FF, in both modes, by up to 3.4 ps at 8 endpoints, all behind the
top's inputs:

.. code-block:: text

   u_engine_registers.access_error$_DFF_P_/SI ...  358.8  355.4   -3.4 (VIOLATED)
   u_ingress_skid.g_head_register.head[200]$_DFF_P_/D ...  351.8  349.6   -2.3 (VIOLATED)

The first path starts at ``scan_in[20]``. The top's own timing of the same
layout with sign-off's extraction gives it +14.1 ps: the input delay counts
from the register nearest the mean clock arrival, which is 294.2 ps at FF
among the top's registers and 276.8 ps among all registers of both levels,
since the slices' registers come earlier. The flow repaired the top's data
inputs to 10 ps of hold uncertainty and its scan inputs to the 5 ps of the
constraints. In release 1.1 the band's registers came before the slices'
and the offset helped hold; its hold cells also stood in the placement
repeaters that hold repair had turned into delay cells.

The top now repairs the registers behind its inputs, scan inputs included,
to 30 ps of hold uncertainty: the 17.4 ps of the flat reference on top of
B0's 10 ps. At route repair that costs 1,388 hold cells and 97 um2 (top
52,172 cells and 7,940.7 um2, against 50,756 and 7,841.6).

What limits the goals
---------------------

The slice's synthesized cells with their scan flops take 3,699 um2 of its
4,624 um2, the scan swap alone 385 um2. The 90 ps slew limit of B0, which A0
is repaired to so that the ECO has no slew work, takes 6,358 buffers and
641 um2; 2,088 of the release 1.1 trees were needed at that limit against
1,305 at 120 ps. Clock tree, port buffers, ties and hold cells take 1,802
cells and 184 um2, and the placement repeaters kept on paths within 100 ps
of failing 1,539 cells and 100 um2. The 4,405 um2 goal would leave 422 um2
for slew repair, and the 29,373 cells of the count goal 5,733 buffers. The
slice misses both by 2 to 5%.

At the top, 12,594 slew and load buffers (1,228 um2) stand mostly on nets
of one to eight sinks that cross the die between the slices, the ports and
the top's units: 2,356 trees of release 1.1 spanned over 40 um. Its 3,806
hold cells (272 um2) stand mostly behind the inputs, repaired to 30 ps for
the flat timing. With its pins frozen where release 1.1 placed them
(``runs/release_5``) the top ends at 51,461 cells and 7,873.9 um2, against
goals of 42,500 and 7,204.
