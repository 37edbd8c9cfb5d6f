Asynchronous reset assertion (R9, TR17)
=======================================

Each reset pin reached only the D input of a two-flop synchronizer whose own
reset was tied off, so the core or register domain was reset only when a
rising clock edge sampled the pin low. A pulse that fell between two edges,
or came while the clock was stopped, was lost: the core kept ``pause``,
``error``, the resolutions and its samples, BIST ran to its end, and
``reg_ack`` stayed high for a request that the host still held. The top
bench's ``core_reset`` run treated such a pulse as no reset and passed.

Each pin now clears both flops of its synchronizer (``sync_2ff_clr``)
asynchronously, and the reset is released through the synchronizer and
stretched as before. The four flops map to ``DFFASRHQNx1``, which has no scan
twin, so they stay off the chains. In test mode both resets still come from
the pins. Only the top's RTL changed.

Bench
-----

The top bench now follows each reset pin by its fall and expects a full reset
for every pulse. ``core_reset`` adds four pulses of 50 to 900 ps between two
``clk`` edges and one with ``clk`` stopped, each with 95 to 151 samples in
flight, and one pulse between two edges during BIST with a stuck bit in every
macro. ``reg_reset`` adds six pulses of 0.1 to 4.4 ns between two ``clk_reg``
edges while a ``STATUS`` read is held. Both runs check the outputs by the
third edge after the fall.

=============================================== ============================= ===========================
Check (``signoff run --only design,bench``)     earlier RTL                   this RTL
=============================================== ============================= ===========================
``core_reset``, pulses between edges or with    no reset: ``STATUS`` 0x23,    pass
``clk`` stopped                                 ``CTRL`` 0, samples out
``core_reset``, pulse during BIST               ``STATUS`` 0x39, fail         pass
                                                registers all set
``ray_ready``, ``feat_valid`` low after the     4 edges (fails the bound of   2 edges
fall of ``rst_n``, worst                        3)
``reg_ack`` low after a short ``rst_reg_n``     high at the fifth edge and    low from the second edge,
pulse                                           later                         held read acknowledged
                                                                              again at the tenth
other seven runs                                pass                          pass
coverage (``--only coverage``)                                                pass, 3 of 3
=============================================== ============================= ===========================

The bench has no delays, so a fall within a setup time of an edge and a pulse
with ``clk_reg`` stopped are not exercised. The interface allows one more edge
in the first case. A missed core reset also leaves the resolution reads
refused, and a refused read returns 0, which is what the check after a reset
expects. The other checks after the pulse (``CTRL``, ``STATUS``, the table
read and the samples) still catch it.

Partition (R9)
--------------

The machine was new, so every product was built again with make from commit
0b123aa. The partition's RTL is unchanged, and R9 matches R8 closely: its ECO
made the same 21 threshold swaps, 11 delay cells and one slew buffer (24 nets
to route), the ECO route ended at 0 violations, and the full ``signoff run``
ended SIGNOFF PASS with 28 checks, its record check within 2% of R8's figures.

=============================== ===================== =====================
Figure (sign-off)               R8                    R9
=============================== ===================== =====================
setup, SS                       +8.9 ps               +8.854 ps
hold, FF                        +7.9 ps               +7.863 ps
cell area                       8,654 um2             8,654.1 um2
wire length                     489,045 um            489,050 um
=============================== ===================== =====================

Synthesis to placement took 16 minutes, the tree stage 18, routing 87 (detailed
route on eight threads, 22.6 GB), the finish, parasitics, ECO and final stages
59, the three timing views 3, and the sign-off run 17 beside the top's tree
stage. The views' LEF is the same file as the one written from the placed
database, so the top kept its placement.

Top (TR17)
----------

TR17 is the top built by make from synthesis on the new RTL, placed on R9's
placed-database views (whose LEF is the same as the final one) and taken
through the tree and global-route stages on R9's final views.

=================================== ====================== ======================
Figure                              TR13 (R7's views)      TR17 (R9's views)
=================================== ====================== ======================
cells after synthesis               38,168                 38,179
setup at the end of the tree stage  -15.6 ps               -42.8 ps, 17 endpoints
hold at the end of the tree stage   -238.6 ps              -211.6 ps (9,316 hold
                                                           buffers)
setup before repair, global route   -139.0 ps              -144.3 ps, 483
                                                           endpoints
setup after setup repair            +1.2 ps                -225.5 ps, 50 endpoints
hold endpoints at hold repair       1,586                  4,302 (-212.8 ps)
hold after the second hold repair   -5.3 ps                -25.0 ps
                                                           (``u_regfile/idle``)
overflow                            0                      0
global-route wire length                                   1,357,002 um
=================================== ====================== ======================

The figures are the repairs' own reports in the stage logs, on placement and
global-route estimates. After placement the worst slack was +67.0 ps with
ideal clocks. Setup repair on the global routes made
the worst path worse, and it ended on the configuration bus into the farthest
partition (``u_level7/cfg_addr[5]``). That is the path on which TR15's flat
timing missed setup by 156.6 ps, through a hold cell at the partition's input
behind 686 ps of slew. TR13 on R7's views ended its setup repair at +1.2 ps
on other paths, which points at R8's and R9's views of these inputs; the
views were not compared. The global-route stage's hold
repair then stayed at -97.9 ps on a grid collar scan input
(``u_occ_grid`` bank 0 ``wdata_q[125]/SI``) for thousands of iterations,
and ended after 51 minutes with 335 hold buffers. The stage took 83 minutes
in all. Setup at the end of the stage was not measured in a session of its
own. With setup 225 ps short on the global routes, the top was not taken to
detailed routing, and its ECO and sign-off were not run. The next change is
the partition's configuration inputs: the input hold cell and its load, or
a budget for the bus that the partition's views carry.

Reset with the clocks stopped
-----------------------------

``scripts/reset_sim`` simulates both synthesized netlists in four states. The
case ``tests/cases/reset_clock_stopped.args`` pulses both resets for 8 ns and
starts the clocks 12 ns after they rise, then requires ``ray_ready``,
``feat_valid`` and ``reg_ack`` low from the fifth edge of each clock and known
after the tenth. ``make reset-sim`` runs it after the default case.

=========================================== ===================== ====================
Netlist (synthesis of the top)              default case          clock-stopped case
=========================================== ===================== ====================
earlier RTL (synthesized for this check)                          FAIL, ``ray_ready``
                                                                  and ``feat_valid``
                                                                  unknown in reset
this RTL (TR17)                             PASS                  PASS, outputs known
                                                                  from edge 2
=========================================== ===================== ====================

The case with both resets left unasserted (``tests/cases/reset_unasserted.args``)
still fails, as it must.

Scan and crossings
------------------

On TR17's placed netlist, with R9's placed partition, ``scripts/scan_trace``
found 204 chains and the four synchronizer flops off them. With one of the
four renamed in a copy of the netlist it failed (3 synchronizer flops, 1 flop
without scan). The shift simulation on the placed netlists was stopped after
15 minutes and is not a result. The sign-off command's crossings check, run
alone on TR17's placed database (``--only crossings``), passed 12 of 12 with
both stages of each synchronizer named in the reset entries.
