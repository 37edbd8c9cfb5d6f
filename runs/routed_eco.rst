ECO on the routed databases (R8, TR14 to TR16)
==============================================

Both levels ended their first full pass with small setup, hold and slew
misses that a rebuild from the tree stage would only shuffle. Each level now
has an ECO stage on its routed database. The sign-off command extracts the
routed database's SS, TT and FF parasitics (``signoff run --only
parasitics``), the level's ECO script (``flow/hge_level/eco.tcl``,
``flow/azov_hge/eco.tcl``) times func, bist and shift at the three corners on
them, makes its changes inside an incremental global route, and routes the
changed nets on the routed database. The final stage then writes the reports,
views and GDS from the ECO's database (``make hge_level-final``,
``make azov_hge-finish``).

Routing the changed nets
------------------------

The router takes every net that has guides for its own, so the script clears
the guides of the nets that keep their wires. The first route of R8's 24
changed nets stopped at 481 violations through five iterations, all of them
spacing on M1 (160) and M2 (316). The router's report named the clock nets
against the rails: a net without guides is fixed for the router, and the
tree's nets, checked under their non-default rule, could neither be left as
they were nor moved. The clock nets now go with the changed nets. The
partition script also routes the nets whose M1 to M3 guides come within 2 um
of a changed net's cell; at the top that came to 45,743 of 63,425 routed nets,
because the new cells lie all along the spine, so the top leaves those
neighbours out and instead routes, in up to two more rounds, the nets named
in any violation that stays, with their guides put back.

Partition (R8)
--------------

R8 is R7 with the ECO. The change phase (about 8 minutes) made 21 threshold
swaps (LVT to SLVT) in ``u_window`` and ``u_blend``, 11 delay cells (one
behind ``scan_en``, the others behind ``scan_in[3]``, eight ``smp_pos`` ports
and two internal nets) and one BUFx4f ahead of the ``scan_out[6]`` port
buffer. The route took 43 minutes at eight threads with a peak of 23.3 GB:
24 changed nets, 166 clock nets and 1,111 neighbouring nets, from 3,109
violations after the first iteration to none after 28. The stage had written
its database when it stopped on an edit made to the script while it ran (the
tool reads its script as it goes); the script was put back to the text that
it started with, and the stage's stamp was written for that text rather than
run a second time.

=============================== ================================ ================================
Sign-off figure                 R7                               R8
=============================== ================================ ================================
setup, SS, func and bist        -21.3 ps, 13 endpoints           +8.9 ps
hold, every mode                -6.2 ps (FF), -0.5 ps (TT)       +15.8 (SS), +13.9 (TT), +7.9 ps (FF)
hold, shift, scan_en            -38.6 ps (SS), 28 endpoints (FF) met (worst shift path +7.9 ps at FF)
worst slew, SS                  0.350 ns (1 pin over 0.32 ns)    0.302 ns
IR drop, VDD and VSS                                             0.77%, 0.95%
wire length                     488,959 um                       489,045 um
verdict                         OPEN (slack, electrical)         PASS, 28 checks
=============================== ================================ ================================

The full ``signoff run`` on R8 ends SIGNOFF PASS with 28 checks passed, DRC,
LVS, IR drop, the netlist simulations and mutants among them. It ran twice:
the first run failed only because the pending rows for slack and electrical
no longer had anything under them and the record still held R7's slack
figures. The rows were removed, a run of slack and electrical with
``--record`` renewed the figures, and the second full run passed. The change
phase's estimates (setup +8.9 ps at WC, hold +8.2 ps at BC) match the
sign-off setup and are 0.3 ps above its hold at FF.

The project's own checks on R8: ``scripts/scan_shift level`` passes through
20 chains (longest 307 flip-flops, 1,177 cycles, 17,378 bits, no mismatch).
``scripts/macro_rules.tcl`` first failed one bank enable (bank 5 ``ce_in``),
because the delay cell that the ECO put behind the ``scan_en`` port made the
port 65 buffers away from the enable gate and the script gave up after 64.
That bound only guards against a loop and was raised. Now 592 bank pins pass
through one cell, all 512 read bits reach a flip-flop, SLVT is 21.2% of 60,917
logic cells and utilization is 58.2%.

Top (TR14, not completed)
-------------------------

TR14 is TR13's routed database with the top's ECO, timed with R8's views.
The parasitics come from ``make azov_hge-eco-parasitics`` on TR13's
``5_route.odb``. The change phase (12 minutes, 7.1 GB) starts from the
sign-off figures, with hold at FF 6.4 ps better than TR13's run because R8
holds its ``smp_pos`` inputs longer:

=============================== ==================================== ====================================
Estimate, every mode            before                               after
=============================== ==================================== ====================================
setup, WC                       -50.0 ps                             +8.3 ps
hold, WC / TC / BC              -26.5 / -18.7 / -30.4 ps             +10.0 / +10.1 / +10.0 ps
slew over 0.32 ns               25 pins (WC)                         0
clock slew over 55 ps, TC       11 pins, worst 74.7 ps               0, that leaf at 23.6 ps
port skew, WC                   -50.5 ps                             -40.2 ps
bank clock lead, BC             95.0 ps                              95.0 ps
=============================== ==================================== ====================================

It made 46 threshold swaps, 56 slew upsizes, 953 delay cells (323 of the 703 nets padded in
the first round lead to the partitions' ``smp_pos`` inputs), 9 slew buffers and 21
clock buffers (one splitting the slow grid bank 1 leaf, twenty delaying the
feature port's early leaves): 983 cells and 1,748 nets to route. The one-cell
rule held at all 1,104 collar registers before and after.

The route was not completed. With the partition's neighbour rule it would
have routed 45,743 of 63,425 nets, so it was stopped and the top now routes
the 1,839 changed and 498 clock nets alone. That route went from 6,997
violations after the first iteration (25 minutes) through 582, 281, 60, 37,
30 and 28 to 28 after the eighth (84 minutes, peak 35.5 GB), and was stopped,
since its remaining 22 iterations and the later rounds would not have ended
in the session. The 14 spacing violations and 14 shorts sit where changed nets
meet wires that kept their place: the ``u_realign`` gated clocks against
neighbouring signal nets, and flip-flops that the change phase moved or
resized in the grid collars against fixed wires over them. Such violations
are what the later rounds are for, so the top's first round now ends after
six iterations (``ECO_END_ITER``).

Top route: TR15
---------------

TR15 routes TR14's change again (the same ``5_4_eco_placed.odb``, twelve
threads), with the 39 signal nets of TR14's last 28 violations added to the
nets that lose their wires and keep their guides (``scripts/drc_nets`` makes
the list, ``flow/azov_hge/eco_reroute.txt``). Its first round went from 7,332
violations after the first iteration through 587, 247, 35, 13 and 5 to 3
after six (65 minutes, peak 36.6 GB). Two of the three were the same as in
TR14, at the same places: M3 spacing between a signal wire and the M3 pad of
a power grid via stack from M2 to M5 (``net20189`` beside a VSS pad at
206.6, 351.0 um, 15 nm short of the spacing, and the gated clock
``u_realign/gen_slot[22].gen_level[3].level_clk`` beside a VDD pad at 163.6,
296.2 um). The third was a short between the scan enable net ``net19084``,
which had kept its wires, and an ECO hold net.

The second round routed those four nets again. After two iterations its
report held the same two pad violations twice over, and the short and three
end-of-line violations around ``net19084``. It was stopped, since the two
pad violations had then stayed through fourteen iterations of TR14 and TR15
while every wire around them kept its place.
The script now also routes the nets whose guides come within 1 um of a
violation against a supply wire or a cell (``ECO_MARKER_UM``).

To save the first round's hour, a session was resumed from the first
round's database (``ECO_RESUME_ROUND``), with the kept nets' guides read
back from the placed database; 215 nets went to its second round. It was
stopped after two iterations at 4,112 and then 1,805 violations, 1,304 of
them between the supply rails and 789 nets that had kept their wires, 298 of
them clock nets. A fresh session sees a clock net without guides under its
non-default rule against the rails, as the partition's first ECO route did;
in one session the second round had not. A resumed session therefore routes
the clock nets again as well.

Top route: TR16
---------------

TR16 starts again from the placed database, with the list made from TR14's
last report and TR15's first round: 41 signal nets, and 321 nets whose
guides come within 1 um of the eight violations against a supply wire or a
cell, 830 routed nets in all beside the 1,839 changed ones. Its first round
went from 10,344 violations after the first iteration to 682 after the
second, and the router stopped in the third with an error (DRT-1231: the
scan enable pin ``SE`` of ``u_realign/gen_slot[13].gen_level[2].feature[25]``
has no access point). The cause was not found in this session, and no
database was written. Another route (about 70 minutes for the first round)
and the sign-off run after it (about 80 minutes) would not both have ended
within the session.

The top's sign-off figures therefore still stand at TR13 in
``signoff/pending``. The partition's views moved with R8, and its clock
latency by 0.5 ps (305.4 to 305.9 ps at WC), so ``make azov_hge-finish`` will
build the top again from its tree stage on R8's abstract.

Top measurement run (TR15)
--------------------------

So that the top's change would be judged by the sign-off command in this
session, TR15's first-round database (``5_4_eco_round1.odb``, three router
violations) was filled and connected by hand, as the ECO script does after a
clean route, and taken through the final stage and a full ``signoff run``
with ``--record`` on R8's views (76 minutes at ``-j 8``). The three router
violations stand in ``signoff/pending`` under routing. This database is not
what ``make`` builds: the ECO stage stops on any violation that its route
leaves, and the top's tree and route stages will run again on R8's abstract.

=============================== ==================================== ====================================
Sign-off figure                 TR13 (R7's views)                    TR15 (R8's views)
=============================== ==================================== ====================================
setup, every mode               -50.0 ps (SS), 24 endpoints          +4.0 ps, met at every corner
hold, every mode                -26.5 (SS), -18.7 (TT), -36.8 ps     met at SS and TT; -4.4 ps at FF,
                                (FF)                                 ``scan_in[98]`` to ``u_level4``
                                                                     ``scan_in[18]``, 1 endpoint
slew over 0.32 ns               25 pins (SS), 7 (TT), 4 (FF)         6 (SS), 3 (TT), 2 (FF), worst
                                                                     0.384 ns at ``u_occ_grid``
                                                                     ``place16319/A``
clocks (clock slew, port skew)  11 pins over 60 ps (TT), port skew   passed, 24 of 24 items
                                50.5 ps
router violations               0                                    3 (two M3 spacing to via pads,
                                                                     one short)
LVS                             passed                               the one short
IR drop                         VDD 1.27%, VSS 1.29%                 VDD 1.28%, VSS 1.29%
DRC (630 of 3,150 windows)      passed                               passed
verdict                         FAIL (record; slack, electrical,     FAIL (slack, electrical, LVS; routing
                                clocks open)                         open)
=============================== ==================================== ====================================

It ends SIGNOFF FAIL with 25 checks passed, DRC and the ``levels`` check
against R8's PASS among them. The change phase's estimates held for setup and
for the clocks. The six
slew misses at SS lie on the grid collar's nets (``u_occ_grid``), which the
estimate had brought under the limit; the sign-off extraction of the routed
wires gives them 0.36 to 0.38 ns. The hold miss at FF is one scan input
port's path into a partition pin, 4.4 ps short. Equivalence, the netlist
simulations, power, IR drop, mutants and the clock checks passed. The
project's own checks on this database: the macro rules pass (1,104 grid
pins through one cell, 1,024 read bits at a flip-flop, SLVT 11.4% of 64,139
logic cells, utilization 74.0%), and ``scripts/scan_shift top`` passes
through all 204 chains.

Flat timing (TR15 with R8)
--------------------------

``scripts/flat_timing`` ran on TR15's sign-off netlist and parasitics with
R8's, one session at a time beside the sign-off run (10 to 20 minutes and
9.9 GB a session), and fails on setup at SS, hold at FF and the clock
targets:

=============================== ==================================== ====================================
Flat figure                     TR13 with R8                         TR15 with R8
=============================== ==================================== ====================================
setup, SS                       -164.1 ps, 65 endpoints              -156.6 ps, 36 endpoints
hold, SS                        -26.5 ps, 26 endpoints               +9.4 ps
hold, FF                        -51.8 ps, 581 endpoints              -14.5 ps, 319 endpoints, every mode
insertion, SS                   1,198.6 ps                           1,198.8 ps
skew, SS                        564.5 ps                             563.0 ps
macro input hold, FF            +48.7 ps, 5,840 pins                 +48.7 ps, 5,840 pins
=============================== ==================================== ====================================

The worst setup path is the one described below for TR13, now from
``u_spine_out/part_cfg_we`` into ``u_level7/cfg_we_q``: the top's last buffer
drives 52.7 fF, and the partition's hold cell sees 686 ps of slew and takes
330 ps. The worst hold path at FF runs from ``u_spine_out/smp_pos[258]`` into
``u_level4/smp_pos_q[18]``: the partition's inputs are held against its own
budget, while in the flat design the spine's registers and the partitions'
are clocked hundreds of picoseconds apart (skew 277 ps at FF).

Flat timing (TR13 with R8)
--------------------------

``scripts/flat_timing`` ran on TR13's routed netlist and parasitics (from the
top's ECO parasitics stage, since TR13's sign-off folder no longer held its
SPEF) with R8's sign-off outputs, three sessions at a time (about 7 minutes
and 9.8 GB each). It fails, as it did on TR13 with R7:

=============================== ==================================== ====================================
Flat figure                     TR13 with R7                         TR13 with R8
=============================== ==================================== ====================================
setup, SS                       -164.4 ps, 172 endpoints             -164.1 ps, 65 endpoints
hold, SS                        -26.5 ps, 26 endpoints               -26.5 ps, 26 endpoints
hold, FF                        -56.9 ps, 585 endpoints              -51.8 ps, 581 endpoints
insertion, SS                   1,198.6 ps                           1,198.6 ps
skew, SS                        564.9 ps                             564.5 ps
macro input hold, FF            +48.7 ps, 5,840 pins                 +48.7 ps, 5,840 pins
=============================== ==================================== ====================================

The worst setup path runs from ``u_spine_out/part_cfg_wdata[2]`` into
``u_level7/cfg_wdata_q[2]``. The top's last buffer drives 158 ps of wire to
the partition pin, which arrives with 477 ps of slew at the partition's first
hold cell (HB4xp67, 268 ps), and a second hold cell follows. The partition
put them in because its input budget holds every input for 0 ps after the
mean clock, while in the flat design the spine register is clocked 100 ps
after the partition's registers. Neither the partition's views nor the top's
sign-off see this path, so it stays a flat miss until the input budgets
follow the clock tree.

Not run or not done
-------------------

- A clean ECO route at the top. TR15 stopped with two violations beside the
  power grid's via pads that its second round did not mend, and TR16, which
  routes the nets around them from the start, stopped on a router error
  (DRT-1231). The top's sign-off figures above come from TR15's first round,
  finished by hand; ``make azov_hge-finish`` has not built them.
- The rebuild of the top from its tree stage on R8's abstract, which
  ``make`` will do, since the partition's clock latency moved by 0.5 ps.
- The partition's ECO script has neither the later rounds nor the resume.
- The two ECO scripts repeat much of each other (parasitics, hold padding,
  route preparation, about 24 runs of six or more lines). Moving the shared
  steps to ``flow/common`` would make the partition's ECO stage run again,
  so it waits for the next change to that stage.
