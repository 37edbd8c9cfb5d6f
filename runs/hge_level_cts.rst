Partition clock tree and global route
=====================================

Runs C1 to C5 built the partition's clock tree on P2 (``make hge_level-cts``)
and G1 routed it globally (``make hge_level-route`` stopped after global
route). Detailed routing was not started.

Bank clocks on a gated net (C1)
-------------------------------

The first clock hook hung each bank's clock pin on the nearest tree net, which
was the gated write-data clock of the bank's collar, so the bank would have
been clocked only on writes. The hook now hangs each bank on the tree net that
clocks most of its own registers (a gated register counts at its gate), and
moves those registers behind one to three ``BUFx2`` until the bank leads them
by at least 25 ps at FF. C2 to C4 failed on the way (the lead was read before
the timing update, and once on stale wires).

Results
-------

========================= =============== ================
Figure                    C5 (CTS)        G1 (global route)
========================= =============== ================
setup WNS / TNS at SS     +0.14 / 0 ps    -35.6 / -437 ps
hold WNS at FF            -3.0 ps         -16.4 ps
hold WNS at SS            +25.5 ps        -0.3 ps
overflow                                  0 on every layer
cells                     64,341          68,011 with taps
cell and bank area        14,394 um2      14,500 um2
utilization               58.7%           59.2%
hold buffers              7,578
bank lead at FF           28.7 to 40.5 ps
insertion at SS           294 to 539 ps   310 to 573 ps
SLVT share                20%
========================= =============== ================

The insertion delay misses the partition's 180 ps budget by a factor of about
three, and the registers spread over 245 ps, which also causes the setup miss
after global route::

    u_cfg/resolution[5] -> u_scale/part[43]   -35.6 ps, launch clock 108 ps late

The cause is the RTL's 78 clock gates: the tree builder places each gate at the
leaves, hangs a tree of two or three levels below it, and pads the ungated
registers with four delay buffers at the root to match. A trial with larger
clusters and without the largest buffers reached 330 to 436 ps. Meeting the
budget needs a clock structure of the project's own, with the gates near the
root, shallow trees below them and scan chains ordered by clock branch; about
80% of the hold buffers mend scan paths between neighbours on different
branches. The bank lead at SS (45 to 65 ps) is also over the 35 ps that the
skew budget gives it.

The remaining hold miss at FF (``g_bank[2].u_bank/wdata_q[63]``, scan input,
-16.4 ps) is probably a hold buffer removed by the clean-up that keeps one cell
between a register and a bank pin; that was not confirmed. Repair after global
route is switched off (``SKIP_INCREMENTAL_REPAIR``) because it stops on the
nets held for that rule.
