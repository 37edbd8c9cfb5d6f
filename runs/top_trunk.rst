Top clock trunk beside the grid banks (TR20)
============================================

TR20 is TR19's placement (the same stamps and database) taken through the
tree stage again with the trunk of ``flow/azov_hge/clock_trunk.tcl`` moved
out of the grid banks' pin channel, and then through the global-route stage.
Clock arrivals below are rising early arrivals at BC, from sessions outside
the repository that read the tree stage's database and compared placement
parasitics (clock wires estimated on M5, as the tree stage does) with a
global route of their own (the platform's layers, clock nets on M4 to M7, no
repair). Stage figures are from the stage logs. All rest on the fakeram's
typical-only view and on the partition's abstract: they are estimates.

Cause
-----

The grid banks stand in two columns in the spine, x = 183.0 to 199.7 um and
211.7 to 228.4 um, from y = 33.5 to 376.0 um, with their pins facing each
other across the 12 um channel between them. TR19's trunk ran up the middle
of the partition pins, x = 205.7 um, which is that channel, and each row
buffer there drove the facing clock pins of two partitions, 60 um each way.
Per trunk net, on TR19's tree-stage database:

================ ========================================= ============ ============
Trunk net        global route                              placement    global route
                                                           (arrival at  (arrival at
                                                           its load)    its load)
================ ========================================= ============ ============
``clktrunk_10``  row pair to rows 0 and 1, y = 117 to 296  310.5 ps     486.4 ps
                 um; went round the banks, 51 um on M2,
                 40 um on M3
``clktrunk_11``  row 0 to ``u_level0`` and ``u_level4``;   341.6 ps     535.8 ps
                 115 um of its 120 um on M2
``clktrunk_12``  row 1 to ``u_level1`` and ``u_level5``;   341.7 ps     751.5 ps
                 119 um on M2 and 201 um on M3
``clktrunk_13``, between rows 2 and 3, above the banks:    276.5 and    363.9 and
``clktrunk_14``  straight on M5                            310.5 ps     398.7 ps
================ ========================================= ============ ============

The partition clock pins came 428 to 751 ps on the global route against 341
to 342 ps estimated. Two things add up. The global router keeps a clock net
on the clock layers only when no register clock pin is on it, and the
partition's timing view makes its ``clk`` a register clock pin, so each
row net was routed as a signal and took M2 and M3. And the channel between
the bank columns is filled by the banks' pin nets, so the trunk nets there
were taken round the banks. The trunk above the banks, straight on M5, came
within 1 ps of its estimate a stage.

Change
------

``clock_trunk::build`` runs the trunk up the middle of the channel between
the west partitions' clock pins and the west bank column (x = 164.6 um on
this floorplan) and puts a buffer 2 um from each partition clock pin, so
that each row net drives two buffers and stays a clock net on M4 to M7, and
each partition pin hangs on a net of its own about 2 um long. The row nets
are no longer even: 18 um to a west pin buffer and 99 um to an east one.

Results
-------

======================================== ================== ==================
Figure (BC, early arrival)               TR19's tree        TR20's tree
======================================== ================== ==================
partition clock pins, placement          341.0 to 341.7 ps  326.4 to 343.8 ps
partition clock pins, global route       427.9 to 751.5 ps  346.1 to 372.3 ps
top registers' mean, placement           not measured       511.9 ps
top registers' mean, global route        not measured       584.5 ps
======================================== ================== ==================

The mean is over the top's 13,211 register clock pins (``all_registers``,
partitions left out). The partition pins now come 19 to 29 ps after their
estimates, evenly; the
east pins 17 ps after the west ones, from the uneven row nets. The top's own
register tree still comes 72.6 ps after its estimate on the mean, since its
nets to the clock gates are also routed as signals among the spine's logic,
so on the global route the top registers trail the partitions by about 48 ps
more than the tree stage balanced them for. That costs setup on the paths
into the partitions and hold on the paths out of them. The balance is still
made on placement parasitics; this is a known weakness of the tree stage.

Tree stage (``4_1_cts.log``, WC unless named): the trunk has 23 buffers; the
partition pins arrive at 569.7 to 591.1 ps (mean 580.4 ps), the top
registers' mean at 896.2 ps after two delay stages ahead of the register
tree's root, against a target of 886.3 ps. The stage ended at -57.5 ps setup
and -217.8 ps hold (TR19: -66.9 and -217.6); its hold repair inserted 303
cells and stopped at -210.3 ps on a grid-bank write-data scan input.

Global-route stage, first run (TR20a, ``5_1_grt.log``): the first global
route has no overflow, 1,354,061 um of wire (TR19: 1,358,283 um). Before
repair, setup -303.9 ps and hold -211.7 ps. Net repair to a 20% slew margin
put in 1,073 buffers on 594 nets (15 minutes); setup repair ended at -30.5 ps
on one endpoint, ``u_marcher/sample_valid`` (TR19: -54.1 ps on the same
endpoint). Hold repair then started on 3,669 endpoints, total -43,000 ps:

========== ====== ============ ================
iteration  cells  total        time in the round
========== ====== ============ ================
0          0      -43,000 ps   0
500        480    -19,037 ps   about 8 min
1,000      650    -12,346 ps   about 25 min
1,500      879    -7,748 ps    about 60 min
2,260      1,178  -5,873 ps    about 88 min
========== ====== ============ ================

The worst endpoint stayed at -89.1 ps from iteration 70 on, a grid-bank
write-data scan input (``u_occ_grid/gen_bank[4].u_bank/wdata_q[123]``) whose
scan hop comes from a read-data register of the same bank on a clock about
200 ps earlier. The run was stopped at iteration 2,260: its last 300 cells
had gained 1,700 ps in 25 minutes, and about 1,400 endpoints were still to be
visited.

TR20b ran the stage again from the same tree-stage database with each hold
round bounded by cells (1.5% of the instances, then 0.5%). It repeated TR20a
move for move, and after about 110 minutes of hold repair had reached
iteration 2,980 with 1,386 cells, -5,859 ps in all, without meeting the
first bound: from iteration 2,260 on it gained 15 ps in 720 iterations,
about 1.3 s each, visiting endpoints that it cannot mend. The length of a round follows the number of
endpoints that miss, not the cells it puts in, so the bounds were taken back
and TR20b was stopped. A bound on the time of hold repair on the global
routes is an open item; TR21 starts it with fewer misses.

Why the top registers come late
-------------------------------

On the analysis session's global route, stage by stage along the clock path
of ``u_spine_out/gen_queue[3].stored[10]``, every net came within 3 ps of its
estimate except three nets of the tree builder's clock-gate tree:
``clknet_1_0_0_clk`` (+14.0 ps), ``clknet_1_0_1_clk`` (+128.0 ps) and
``clknet_3_0_0_clk`` (+20.1 ps). Along ``u_marcher/sample_pos[58]``, on the
register tree, no stage came more than 3 ps late. ``clknet_1_0_1_clk`` is
driven from (202.1, 114.3) um, inside the channel between the bank columns,
and its eight loads, all buffers, spread from (178.0, 109.2) to (233.7, 68.4)
um; its guides hold 390 um of wire (M4 122, M5 205, M6 35, M7 28 um) against
a half-perimeter of about 144 um. The channel, 12 um wide and 342 um tall,
holds 8,324 of the grid's cells, and the tree builder put three of its
clock-gate tree's upper buffers there.

The hold misses follow the skew, not the logic. On the tree stage's
database at BC, 211 endpoints miss hold on placement parasitics (197 of them
scan inputs); on the analysis session's global route, without repair, 4,590
do: 3,476 data inputs, 981 scan inputs, 107 data inputs fed from a partition
and 26 others.

Trials on TR20's placement (TC12, TC13)
---------------------------------------

Both ran the tree stage of the committed flow of the time on a copy of
TR20's placed database outside ``build/``, with a hook of their own, and were
then read by the same analysis session as above (BC, a global route without
repair). TC12 moved every clock buffer whose input or output net leaves the
channel between the bank columns to just outside the bank column on the side
of most of its pins (127 moved, 153 kept). TC13 did the same and also split
the trunk above the banks (y = 385.1 um, 9 um over their top) into a branch
in the channel west of the banks (x = 164.6 um) and one east of them (x =
246.9 um), so that no trunk net crosses the banks.

.. list-table::
   :header-rows: 1

   * - Figure (BC, analysis global route, no repair)
     - TR20's tree
     - TC12
     - TC13
   * - ``clknet_1_0_1_clk``, against its estimate
     - +128.0 ps
     - +7.5 ps
     - +8.4 ps
   * - partition clock pins
     - 346.1 to 372.3 ps
     - 345.3 to 446.1 ps
     - 353.1 to 375.9 ps
   * - top registers' mean, against its estimate
     - +72.6 ps
     - +56.8 ps
     - +50.0 ps
   * - hold endpoints missed
     - 4,590
     - 2,812
     - 2,633
   * - data inputs: count, total
     - 3,476, -250,317 ps
     - 1,896, -58,436 ps
     - 1,802, -42,631 ps
   * - scan inputs: count, total
     - 981, -56,792 ps
     - 773, -30,111 ps
     - 749, -23,744 ps
   * - worst hold
     - -196.1 ps
     - -248.2 ps
     - -195.9 ps

In TC12 the row net of row 1, which crosses the banks from the west channel
to the east pin buffer, came 79.6 ps after its estimate and put
``u_level5/clk`` at 446.1 ps; TC13's trunk, whose nets do not cross the
banks, kept every partition pin within 26 ps of its estimate. TC13's tree
stage ended at -52.5 ps setup and -196.6 ps hold (TR20: -57.5 and -217.8).

Both changes are now in the flow (``clock_trunk::build`` and
``clock_skew::clear_bank_channel``), and TR21 is the top's tree stage built
with them in ``build/``.

TR21: the tree stage with both changes
--------------------------------------

TR21 is the tree stage of the flow with both changes, on TR19's placement
(the same stamps), in ``build/``. Its log (``4_1_cts.log``) repeats TC13's
figures: 127 clock buffers moved out of the bank channel and 153 kept; a
trunk of 33 buffers up x = 164.6 um, split at y = 385.1 um to x = 164.6 and
246.9 um; partition pins at 588.7 to 605.9 ps at WC (mean 597.3 ps), the east
pins 17 ps after the west ones, from the 82 um between the branch points; the
top registers' mean at 895.2 ps after two delay stages ahead of the register
tree's root, against a target of 903.2 ps. Its setup repair ended at -42.1 ps
(23 endpoints, the BIST address into ``u_level7``), its hold repair put in
361 cells and ended at -196.5 ps on a grid-bank write-data scan input, and
the stage ended at -52.5 ps setup and -196.6 ps hold. Its global route, the
detailed route and the sign-off run are the next steps; none was run in this
session.

.. image:: azov_hge_tr21_cts.png
   :width: 240

TR21's tree-stage database, fill and tap cells left out: the partitions and
grid banks grey, the spine between the partition columns, with the grid's
collars (orange) and the realignment buffer (pink) beside the banks.
