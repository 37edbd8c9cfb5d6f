Bank clocks and repair on the global routes (R7, TR12)
======================================================

Both levels' hold misses at FF came mostly from the memory banks' clock pins.
The bank input pins may take no hold cell, so the bank's clock must lead every
register that drives them, by at least 20 ps at FF once routed, while the
registers that capture its read data must not trail it by more than the
macro's access time. Neither level met that. These runs give each bank a
clock buffer of its own and repair slew, setup and hold on the global routes,
which neither level's flow did before.

Partition (R7)
--------------

R6 hung each bank's clock pin on the tree net of its earliest register group
and moved short groups behind up to four BUFx2 lag stages. On R6's routed
database with its sign-off parasitics the banks led their registers at BC by:

===== ===== ===== ===== ===== ===== ===== =====
0     1     2     3     4     5     6     7
===== ===== ===== ===== ===== ===== ===== =====
24.8  -10.9 26.6  9.0   48.7  -0.1  22.7  7.6
===== ===== ===== ===== ===== ===== ===== =====

Banks 1 and 5 missed hold on all 64 write-data pins each (worst -18.3 ps at
bank 1's ``wd_in[56]``). The lead runs from the bank's late arrival to the
registers' early one, so on a shared net the derates alone cost about 30 ps,
and a BUFx2 lag stage adds only about 7 ps at BC. The global routes took up
to 18 ps of a lead that placement had estimated.

The tree hook (``flow/hge_level/post_cts.tcl``) now places a BUFx4f beside
each bank's clock pin and hangs it on the nearest ungated tree net that lets
the bank lead every register group by 40 ps at BC on placement estimates (20
ps, plus the 18 ps that routing took, plus 2). Lag stages remain for a bank
that no net serves. The hook also splits clock nets longer than 60 um, since
R6's worst clock slew at TT (114.5 ps at ``u_window/serve_late[7]``) sat on a
leaf whose eight sinks spread over 77 um. A new global-route hook
(``flow/hge_level/post_grt.tcl``) repairs slew to 20% under the limit, setup
in at most ten passes, slew again, then hold with a 5% buffer limit, with the
collar nets released inside an incremental route and every cell that lands in
front of a bank pin or on the read data removed again.

A trial run from the tree stage, timed in a session of its own on its global
routes at WC, BC and TC, the flow's typical corner:

=========================================== ============================ ============================
Figure on the global routes                 R6                           R7 trial
=========================================== ============================ ============================
setup, WC: WNS / TNS / endpoints            -32.7 ps / -871 ps / 68      -1.1 ps / -1.6 ps / 2
hold, BC: WNS / endpoints                   -36.2 ps / 157               +10.0 ps / 0
slew and capacitance violators, WC/BC/TC    43 / 11 / 8                  0 / 0 / 0
bank leads at BC, banks 0 to 7 (ps)         26.9, -15.6, 33.3, 6.1,      40.8, 39.7, 47.5, 47.3,
                                            58.7, -13.6, 20.2, 3.9       66.2, 64.8, 52.5, 52.6
hold on bank input pins, BC                 -20.6 ps, 128 of 592 pins    +45.8 ps, none
register clock pins over 60 ps at TC        11 (worst 211.7 ps)          0 (worst 49.4 ps)
tree stage / global route stage             23 min / 5 min               18 min / 14 min
=========================================== ============================ ============================

R7 is the partition rebuilt by ``make hge_level-final`` with these hooks
(commit ``be9af55``). Synthesis, floorplan and placement reran too, because
the configuration file changed. The tree stage took 17 minutes
and ended at -4.3 ps setup and +14.6 ps hold with 3,804 hold buffers; the
hook's own timing on its global routes showed 2 setup and no hold, slew or
capacitance endpoints after repair. Detailed routing on eight threads, beside
the top's runs, converged in nine passes (31,928, 10,370, 9,092, 689, 50, 13,
6, 6, 0 violations) in 1 h 27 min at 24.8 GB, to 488,960 um of wire and
791,114 vias.

The full ``signoff run`` on R7 (eight jobs, 16 minutes, ``--record``) ends
SIGNOFF FAIL with 24 checks passed: ``clocks`` now passes its every item and
fails only because ``signoff/pending`` still held R6's clock row, which is
removed. Slack and electrical stay open:

=============================== ================================ ================================
Sign-off figure                 R6                               R7
=============================== ================================ ================================
setup, SS, func and bist        -25.1 ps, 31 endpoints           -21.3 ps, 13 endpoints
hold, func, FF                  -26.0 ps, 142 endpoints          -6.2 ps, 6 endpoints
hold, func, TT                  -23.6 ps                         -0.5 ps, 1 endpoint
hold, shift, SS / TT / FF                                        -38.6 / -34.1 / -30.3 ps,
                                                                 2 / 18 / 28 endpoints
slew over 0.32 ns, SS           85 pins, worst 0.437 ns          1 pin, 0.350 ns
clock slew over 60 ps, TT       2 pins, worst 114.5 ps           none
=============================== ================================ ================================

The setup misses run inside ``u_window`` (``slot_bank[34]`` to
``serve_d1[26]``), 20 ps worse than the global routes showed. The func hold
misses are port paths (``smp_pos[10]`` to its register, ``scan_in[3]`` to a
scan input), and the shift misses run from the ``scan_en`` port to the
scan-enable pins of ``u_window``'s slot registers, which the global-route hook
does not see because it times the functional mode only. The only slew miss is
the input of the ``scan_out[6]`` port buffer. These are the misses that an ECO
on the routed database, as a scripted stage, is meant to mend. The macro rules
pass on R7 (592 bank pins through one cell, all 512 read bits at a flip-flop,
SLVT 21.2% of 60,905 logic cells, utilization 58.2%), and ``scripts/scan_shift
level`` passes through 20 chains (1,177 cycles, 17,378 bits). The top has not
been rebuilt on R7's abstract, so the flat checks still stand at TR11 with R6.

Top (TR12)
----------

At the top each grid bank hung one buffer ahead of the leaf that clocked most
of its collar registers. On TR11's routed database (BC, sign-off parasitics)
the grid banks trailed their earliest registers by up to 98.9 ps (bank 0) and
45.9 ps (bank 4). The cause was the pin itself: the grid macro's clock pin
loads 25 fF at the macro's top corner, and bank 0's pin sat at the end of a
60 um wire from a BUFx4, which gave it 254.7 ps of slew and 112.2 ps of wire
delay. The same leaf nets clocked collar registers, whose slow clocks are the
TT clock slew misses of TR11.

TR12 (this commit's first tree hook, on R6's abstract, to the global route)
gave each grid bank a BUFx12f beside its pin and walked its input up the tree
until the bank led by 40 ps at BC, and added hold repair on the global routes.
Its tree stage put 1,335 hold buffers in (TR11: 3,659). On the global routes:

=============================== ====================== ======================
Figure on the global routes     TR11                   TR12
=============================== ====================== ======================
setup, WC                       -33.4 ps, 4 endpoints  -115.1 ps, 58 endpoints
hold, worst corner              -95.3 ps (bank pins)   -139.0 ps (read data)
hold endpoints                  1,131                  1,034
bank leads at BC (ps)                                  91.1, 42.9, 44.0, 43.1,
                                                       90.3, 54.3, 51.8, 51.0
=============================== ====================== ======================

No bank input pin missed hold any more, but two new misses replaced them.
Banks 0 and 4 had climbed to a net 90 ps ahead of their registers, and their
read registers, which sit behind the bank's read clock gate, missed hold by up
to 139 ps at WC. The macro's access time is 218 ps at every corner while the
tree to those registers slows down, and the gate's clock had been padded to
the tree's 90th percentile, so the read registers trailed the bank by 250 ps
at BC. Hold repair then put 1,142 delay cells on the read data, which the hook
removed again, as the one-cell rule requires. Hold repair also put an HB4
(about 50 ps at BC, 120 ps at WC) on a feature output path and left it at
-115.1 ps. The repair took 43 minutes.

A variant that left the bank gates unpadded and capped the climb by the read
registers (TR12b, tree stage only) did not help: the tree stage needed 7,960
hold buffers and ended at -167.5 ps hold, and four banks had no net that met
both sides. It was stopped before the global route.

TR12c takes both sides of the bank into account (``clock_skew::drive_bank``).
The bank's buffer hangs on the tree net at its read registers' clock gate, is
delayed by stages until those registers trail it by at most 175 ps at WC (the
macro's 218 ps access time is 196 ps at the early derate, and the rest is the
capture's hold and routing), and then every group of write registers that
leads the bank by less than 40 ps at BC moves behind a BUFx4 lag stage, round
after round. The global-route hook holds the read nets during hold repair and
asks the repair to keep 80 ps of setup slack. TR12c ran this commit's hooks
from the tree stage on R6's abstract, before a change that only merged two
arrival procedures into one.

Each bank took one stage ahead of its buffer and 25 to 43 lag stages (241 in
all). On placement estimates the write leads came to 36.4 to 49.0 ps at BC and
the read margins to 6.8 to 36.8 ps at WC. The lag stages cost the tree stage
dearly: it inserted 6,778 hold buffers and ended at -145.1 ps setup and
-222.3 ps hold. On the global routes (the hook took 50 minutes, its hold
repair 34 of them; no overflow, 1,345,401 um):

=============================== ====================== ====================== ======================
Figure on the global routes     TR11                   TR12                   TR12c
=============================== ====================== ====================== ======================
setup, WC                       -33.4 ps, 4 endpoints  -115.1 ps, 58          -83.4 ps, 106
hold, worst corner              -95.3 ps (bank pins)   -139.0 ps (read data)  -60.4 ps, 159
worst hold on bank input pins   -95.3 ps               passes                 +15.8 ps
read cells removed after repair                        1,142                  0
=============================== ====================== ====================== ======================

Both bank-side misses are gone: no bank input pin and no read register misses
hold. The hold misses left are top registers to partition input pins
(``u_level5/smp_pos[54]``, -60.4 ps, and ``cfg_wdata`` and ``scan_in`` pins),
which the repair had mended: it ended at -27.8 ps (a bank 4 address pin,
which it may not touch) and -0.56 ns in all, and these pins have 536 ps of
setup slack. They came back after the repair, through legalization and the
incremental global route that close the hook, so the hook needs a second hold
repair on the final global routes. Setup misses by 83.4 ps at ``u_marcher/sample_valid``, the grid's
``cfg_rdata`` and the feature port's registers, against 33.4 ps on TR11. The
earliest-register lead, measured on the global routes, fell to -14.3, 14.5,
37.0, 35.7, -2.5, 13.4, 44.3 and 37.7 ps, although each pin's own hold
passes; that measure counts every collar register, whatever its path.

TR12c was not routed: the partition's abstract changed with R7, so the top's
next run starts from synthesis on it. That run has to bring the setup back,
repair hold again after the incremental route, and cut the 241 lag
stages, for example by lagging a whole bank's ungated registers behind one
stage chain instead of each group by itself.

TR13: the top on R7's abstract
------------------------------

TR13 is the top rebuilt from synthesis on R7's abstract, with TR12c's tree
stage unchanged and two changes to the global-route hook: setup repair runs up
to ten passes instead of four, and hold is repaired a second time on the
incremental routes that the first repair's cells received. Synthesis to
placement took 17 minutes, the tree stage 29 and the global-route stage 45
(its first hold repair 20 minutes, the second 85 s), all at the pinned thread
counts.

The tree stage gave the banks 21 to 44 lag stages each (250 in all), with
write leads of 38.4 to 51.7 ps at BC and read margins of 6.5 to 30.7 ps at WC
on placement estimates. It ended at -15.6 ps setup (TR12c: -145.1) and
-238.6 ps hold. Its hold repair took the hold TNS from -279.9 ns to -12.8 ns
for 0.5% of area and then stayed on one collar scan input (bank 4
``wdata_q[23]/SI``, -224.6 ps) for 12,000 iterations.

=============================== ====================== ======================
Figure on the global routes     TR12c                  TR13
=============================== ====================== ======================
setup before repair, WC         -345.9 ps              -139.0 ps
setup after setup repair        -307.3 ps              +1.2 ps
hold endpoints at hold repair   2,816                  1,586
hold after the first repair     -27.8 ps               -3.6 ps
hold after incremental route    -46.6 ps               -5.3 ps
setup at the end of the stage   -86.3 ps, 106 ep       -43.0 ps, 32 ep
hold at the end of the stage    -60.4 ps, 159 ep       -5.3 ps, 38 ep
worst hold on bank input pins   +15.8 ps               +57.6 ps
pins over the slew limit        4                      8 (worst 349.9 ps)
wire length                     1,345,401 um           1,336,697 um
=============================== ====================== ======================

Each stage-end figure is from a session that reads the stage's database and
estimates the global routes (one corner of each kind loaded, WC and BC). No
overflow was left. The second hold repair found only misses inside the 10 ps
margin and resized 38 cells, so hold stays at -5.3 ps on the input registers
of the ray port (``u_ray_in/ray[*]``), whose budget follows the tree. The
earliest-register leads on the global routes were 28.1 to 52.6 ps.

Setup had reached +1.2 ps after setup repair and fell to -43.0 ps by the end
of the stage, through hold repair, legalization or the incremental route;
which of them was not measured. The worst path runs from the realignment
buffer's read pointer (``u_realign/read[5]``, a register behind three lag
stages) through 700 ps of fanout buffering to the feature output registers
(``u_feat_out/feat_data[158]``), and the grid's ``cfg_rdata`` and
``u_marcher/sample_valid`` follow at -16.1 ps and less. A setup repair at the
end of the hook, after the second hold repair, is the next change. TR13 went
on to detailed routing at these figures.

ECO on R7 (change phase only)
-----------------------------

``flow/hge_level/eco.tcl`` mends R7's listed misses on the routed database.
It reads 5_3_fillcell.odb with the three corners' Liberty and the sign-off
run's SS, TT and FF parasitics, times func and then shift, and makes the
changes inside an incremental global route. Two details matter for the
figures. The SEQ libraries are read from run-time copies without the ICG
cells' ``when`` condition, since OpenSTA passes no clock edge through a gate
whose enable is held and the shift mode would leave every gated register
untimed. The 1,182 names with an escaped slash are matched to the
parasitics' plain form for the session and put back before the write. A
loaded net without parasitics stops the run.

The change phase (6 min, 5.1 GB) made 21 threshold swaps (LVT to SLVT) in
``u_window`` and ``u_blend``, one HB4 behind the ``scan_en`` port (22
scan-enable pins), HB2 or HB1 cells behind ``scan_in[3]``, ``smp_pos[10]``
and six more ``smp_pos`` ports and on two internal nets, and one BUFx4f
ahead of ``scan_out_6__port_buffer/A``: 12 cells added and 24 nets to route,
with cells moved at most 2.3 um and the macro rules kept. Its estimates,
changed nets on placement parasitics and every other net on the sign-off
extraction:

============= ========= ============== ============== ============= =============
Mode          Corner    Setup, R7      Setup, after   Hold, R7      Hold, after
============= ========= ============== ============== ============= =============
func, bist    WC        -21.3 ps       +8.9 ps        +9.1 ps       +15.9 ps
func, bist    TC        +141.2 ps      +141.2 ps      +3.1 ps       +15.3 ps
func, bist    BC        +191.4 ps      +191.4 ps      -2.9 ps       +8.2 ps
shift         WC        +1,166.6 ps    +1,058.2 ps    -34.8 ps      +15.9 ps
shift         TC        +1,981.9 ps    +1,912.7 ps    -30.5 ps      +15.3 ps
shift         BC        +2,412.7 ps    +2,364.5 ps    -27.0 ps      +8.2 ps
============= ========= ============== ============== ============= =============

The session's setup at WC equals the sign-off figure. Its port-path hold
reads 3 to 4 ps better than sign-off's, because it takes one reference
register for the port budgets at all corners, so the hold goal (12 ps) sits
4 ps above the trigger (8 ps).

The route phase was not completed. The router's first iteration sweeps the
whole block however few nets have guides: with 24 nets it held 10 to 12 GB
at 10% of the first iteration, as R7's full route did, and every attempt
was stopped before the memory that the top's detailed route needed ran
out. Routing the change needs about 25 GB free and the machine to itself,
and the ECO is not yet a stage of the make flow.

TR13 routed and signed off
--------------------------

TR13's detailed route took 1 h 42 min on twelve threads, peaked at 38.8 GB
and ended with no violation after seven iterations (23,556, 3,711, 2,611, 67,
3, 3, 0), at 1,196,093 um of wire and 716,958 vias; the final stage took
9 min. R7's sign-off run was repeated beside it, because the top's levels
check reads the partition's run and the last full one had been judged
against an outdated pending list; it came out OPEN with the same misses as
R7 (26 checks passed, slack and electrical open). The top's full sign-off
run on TR13 (76 minutes on six to eight jobs, DRC most of it) passes 25
checks, DRC on 630 of the die's 3,150 windows, routing, LVS, IR drop and the
netlist simulations among them. Slack, electrical and clocks are open on
listed misses, and levels follows the partition's open items. Its verdict
is FAIL on the record check alone: the cell area (10,651 um2) and the worst
hold slack (-36.8 ps) moved by more than the 2% that the record allows from
TR11's recorded 10,245 um2 and -102.8 ps. A run of the placement and slack
checks with ``--record`` renewed those figures in ``runs/signoff.csv``.

=================================== ============================= =============================
Sign-off figure                     TR11 (on R6)                  TR13 (on R7)
=================================== ============================= =============================
setup, SS, func and bist            -53.7 ps, 16 endpoints        -50.0 ps, 24 endpoints
hold, SS / TT / FF                  -79.2 / -62.8 / -102.8 ps     -26.5 / -18.7 / -36.8 ps
hold endpoints, SS / TT / FF        509 / 716 / 1,499             26 / 16 / 276
slew over 0.32 ns, SS / TT / FF     267 / 42 / 41 pins            25 / 7 / 4 pins
clock slew over 60 ps, TT           17 pins, worst 156.9 ps       11 pins, worst 72.7 ps
port skew at clk, SS                passes                        50.5 ps against 50 (1 register)
IR drop, VDD / VSS                  1.27% / 1.48% (TR9)           1.27% / 1.29%
=================================== ============================= =============================

The worst setup misses end at the grid's ``cfg_rdata`` registers, from bank
read data (bank 2 ``rdata[78]`` to ``cfg_rdata[14]``, -50.0 ps) and from the
register file's ``access_index`` (-32.7 ps). The realignment buffer's read
pointer to the feature output registers, -43.0 ps on the global routes, misses
by 29.7 ps. The hold misses at
SS and TT are scan inputs of grid collar registers, the lagged write
registers, fed from spine registers. At FF they are partition input pins
(``u_spine_out`` ``smp_pos[211]`` to ``u_level3`` ``smp_pos[31]``), the kind
that the second hold repair on the global routes had mended and that
detailed routing made up to 37 ps worse. The one port register over the
skew limit is a feature output register (``feat_data[192]``), 50.5 ps ahead
of the port registers' mean. The macro rules pass on TR13 (1,104 bank pins
through one cell, all 1,024 read bits at a flip-flop, SLVT 11.5% of 63,156
logic cells, utilization 72.8% at the floorplan and 74.0% routed), and
``scripts/scan_shift top`` passes.

``make flat-timing`` on TR13 with R7 (the six sessions took 7 to 9 min and
up to 9.8 GB each) gives:

=================================== ============================= =============================
Flat figure                         TR11 with R6                  TR13 with R7
=================================== ============================= =============================
setup, SS, func and bist            -127.7 ps, 231 endpoints      -164.4 ps, 172 endpoints
hold, SS                            -79.2 ps, 590 endpoints       -26.5 ps, 26 endpoints
hold, FF                            -129.7 ps, 2,925 endpoints    -56.9 ps, 585 endpoints
insertion, SS                       1,192.1 ps                    1,198.6 ps
skew, SS                            506.5 ps                      564.9 ps
macro input hold, FF, every mode    fails on 1,045 pins           passes on all 5,840 pins
                                                                  (worst +48.7 ps)
=================================== ============================= =============================

Flat hold on every macro input pin at FF now passes in func, bist and shift,
grid and partition banks alike, which closes the macro hold item. The flat
setup misses are the configuration bus from ``u_spine_out`` to the
partitions' ``cfg_wdata_q``, ``cfg_we_q`` and ``cfg_addr_q`` registers,
worst into ``u_level7``, which the abstract's port budgets hide. The flat
hold misses at FF are the same partition input paths as in the top's run,
about 20 ps worse flat. Insertion and skew stay twice and five times their
limits: the partition banks' clock pins arrive first (633.7 ps) and the
lagged grid collar registers last.

Not run
-------

The partition ECO's route and the top's post-route ECO were not run, and no
setup repair follows the second hold repair in the top's global-route hook
yet. The partition ECO's route was tried once more beside the top's
sign-off run and was stopped by the kernel for memory in its first
iteration. CI in a fresh clone of commit ``c738646`` passed its five tests
in 1,265 s.
