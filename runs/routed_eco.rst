ECO on the routed databases (R8, TR14)
======================================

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
violations after the first iteration to none after 28.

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
