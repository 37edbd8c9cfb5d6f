The top of the current RTL routed (R10, TR22)
=============================================

The machine was new, with an empty build folder, so both levels were built
again by make from the committed files: the partition as R10 (commit
1f09a52) and the top as TR22 (the flow of commit 9d06e79, whose only change
is the placement fallback of the tree and global-route stages below). TR22 is the first top of the RTL with
asynchronously cleared reset synchronizers (commit 94e2810) to be routed and
judged by the sign-off command. Figures are from the stage logs and the
sign-off reports named in each section; those that rest on the fakeram's
typical-only view are estimates.

Partition (R10)
---------------

R10 repeats R9. Its ECO made the same 21 threshold swaps, 11 delay cells and
one slew buffer (24 nets to route); the ECO route needed 27 iterations to
reach 0 violations (two M2 violations in ``u_gather`` stayed until iteration
27). The full ``signoff run`` ended SIGNOFF PASS with 28 checks, its record
check within 2% of R9: setup +8.854 ps at SS, hold +7.863 ps at FF, cell
area 8,654.1 um2, wire length 489,045 um, IR drop 0.95%. The partition took
2 hours 34 minutes from synthesis to GDS on this machine, its sign-off run
21 minutes beside the top's global-route stage. ``scripts/scan_shift level``
and the macro rules on its floorplan and final databases pass.

Partition views for the top
---------------------------

To route the top in the same session, TR22 was synthesized, placed, built
through the tree stage and routed on the views that the abstract step wrote
from R10's tree-stage database, while R10 was routed; its final stage and
sign-off run read the views written from R10's final database. A build by
make from an empty folder writes the views once, from the final database,
and so builds the top's tree stage on them. The two sets compare as follows:

=================================== ===================== =====================
View                                from R10's tree stage from R10's final
                                                          database
=================================== ===================== =====================
LEF                                 the same file         the same file
registers' mean clock arrival, WC   312.6 ps              305.9 ps
registers' mean clock arrival, BC   197.2 ps              196.6 ps
clock tree paths, WC                160.5 to 379.2 ps     148.7 to 368.8 ps
=================================== ===================== =====================

Over the 2,732 values of the WC timing tables the two sets differ by 18.8
ps on the mean and by 166.0 ps at most. The tree stage balanced the top's registers against the partition's 312.6
ps, 6.7 ps later than the final views give.

Tree stage
----------

Net repair in the tree stage (``flow/azov_hge/post_cts.tcl``) put 252 of its
buffers over the partitions and grid banks, along the nets' trees, and one of
them, ``wire31319`` near the middle of ``u_level4``, lay farther from a free
site than the placer's default reach of 500 sites by 100 rows. Placement
failed (DPL-0036) and the stage ended after 25 minutes. The stage now lists
the cells that lie over a block and, when placement fails at the default
reach, places again at 1,450 sites by 350 rows, half a partition; the
global-route stage has the same fallback. With it the stage placed every
cell (24 minutes).

=========================================== ==================================
Figure (``4_1_cts.log``, WC)                TR22
=========================================== ==================================
clock buffers in the channel between the    163 moved out, 126 kept
bank columns
partition clock pins                        589.1 to 606.2 ps (mean 597.7)
top registers' mean, target                 931.5 ps after three register
                                            stages, against 910.3 ps
hold repair                                 11,436 endpoints, 4,371 buffers
worst setup, worst hold at the end          -61.5 ps, -224.9 ps
=========================================== ==================================

Global-route stage
------------------

The stage took 66 minutes (``5_1_grt.log``), against TR20's hold repair
alone, which was stopped after 88 and 110 minutes.

=========================================== ==================================
Figure                                      TR22
=========================================== ==================================
first global route                          0 overflow, 1,312,393 um
before repair                               setup -173.7 ps, hold -224.6 ps
net repair (20% slew margin)                522 buffers on 290 nets, 9 minutes
setup repair                                318 endpoints, -119.0 ps, ended
                                            at +0.65 ps (89 cells resized, 83
                                            of them to a lower threshold)
hold repair, first round                    2,059 endpoints, -224.6 ps and
                                            -12,115 ps in all; 91 buffers in
                                            38 minutes, ended at -79.0 ps on
                                            a grid-bank write-data scan input
hold repair, second round (after the        42 endpoints, -3.75 ps; 39
incremental route)                          buffers in one minute
end of the stage                            setup -83.7 ps, hold +8.2 ps
=========================================== ==================================

TR20's hold repair faced 3,669 endpoints and -43,000 ps; with the clock
buffers out of the bank channel and the trunk split above the banks, TR22's
faced 2,059 and -12,115 ps. Setup, met after its repair, stood at -83.7 ps
at the end of the stage, after the hold buffers, their legalization and the
incremental route. The stage reports only the worst slack, so that path was
not named.

Detailed route and final stage
------------------------------

The detailed route (``5_2_route.log``, twelve threads) took 86 minutes and
36.9 GB and ended with no violation after eight iterations (22,994, 3,463,
2,220, 62, 5, 5, 1, 0), 1,180,270 um of wire. The ECO round on the routed
database was not run: it takes about 80 minutes with the machine to itself,
and the session had no room for it before the sign-off run. The final stage
finished the detailed route's database (``make azov_hge-finish
AZOV_HGE_FINISH_DB=5_route``, with make told not to remake the route, whose
stamp the final views had made stale) in 10 minutes.

Sign-off run
------------

``signoff run signoff/azov_hge.toml -j 12 --record`` on TR22's final
database and R10's final views took 47 minutes and ended SIGNOFF FAIL with 24
checks passed. The record check wrote TR22's figures to ``runs/signoff.csv``
in place of TR15's.

=================================== ==========================================
Check                               TR22
=================================== ==========================================
slack, setup                        -63.0 ps at SS in func and bist, 11 of
                                    28,541 endpoints (239 ps in all); met at
                                    TT (+155.2 ps) and FF (+205.6 ps)
slack, hold                         -26.6 ps at SS (190 endpoints), -12.2 ps
                                    at TT (120), -13.3 ps at FF (284), in
                                    every mode
electrical, slew                    48 pins over 0.32 ns at SS, 9 at TT and
                                    FF; worst 0.478 ns at
                                    ``bus_buffer_731338/A``
clocks                              port register skew 51.9 ps at SS against
                                    50 ps (``u_ray_in/ray_ready``); clock
                                    slew 143.3 ps at TT on one pin,
                                    ``u_spine_out/smp_pos[476]``
routing, LVS                        no violation, open, short or LVS
                                    mismatch; both failed only on the
                                    pending rows of TR15's router
                                    violations, which no longer match
DRC                                 pass on the 630 of 3,150 windows that
                                    the command draws
IR drop                             1.29%
equivalence, netlist simulations,   pass
bench, coverage, mutants, power,
crossings, constraints
=================================== ==========================================

The worst setup path starts at a grid bank 2 read-data register, whose clock
comes through the bank's read-clock lag chain at 946.8 ps, and reaches
``u_marcher/sample_valid`` through two hold buffers (``HB4xp67``, about 196
ps together at SS) ahead of the bank's read-data logic. The hold misses at SS
and TT are on grid-bank write-data scan inputs fed from ``u_spine_ret``
registers, and at FF on a ``u_realign`` feature register fed from
``u_spine_ret``. These are the kinds of miss that the ECO round on the routed
database repairs (threshold swaps, delay cells and slew buffers at every
corner), and it was not run.

With ``signoff/pending`` brought to these misses (TR15's rows taken out),
``signoff run --only slack,clocks,electrical`` on the same database ended
with all three checks OPEN.

The sign-off figures rest on the fakeram's typical-only view and on the
partition's timing views: they are estimates.

Project checks
--------------

=================================== ==========================================
Check                               Result
=================================== ==========================================
``scripts/reset_sim`` (both         PASS on both synthesized netlists, in the
cases)                              default case and with the clocks stopped
``scripts/scan_shift level``        PASS, 20 chains of 306 to 307 flops, 0
                                    mismatches
``scripts/scan_shift top``          PASS, 204 chains of 98 to 307 flops (62,231
                                    flops), 0 mismatches
``scripts/macro_rules.tcl``         PASS on both levels' floorplan and final
                                    databases; top: 1,104 bank pins through
                                    one cell, 1,024 read bits at a flip-flop,
                                    SLVT 11.6%
``scripts/flat_timing`` (TR22 with  FAIL: setup -63.4 ps at SS in func and
R10, six sessions)                  bist (12 endpoints); hold -75.8 ps at SS
                                    (595 endpoints, ``feat_ready`` port to
                                    ``u_feat_out``) and -20.9 ps at FF (413,
                                    ``u_spine_out`` to ``u_level1``) in every
                                    mode; all 5,840 macro input pins pass
                                    hold at FF (+33.0 ps); insertion
                                    1,215.3 ps and skew 641.3 ps at SS over
                                    62,207 sinks; one session at a time,
                                    5.5 to 7.5 minutes and up to 9.6 GB each
=================================== ==========================================
