First synthesis
===============

Both levels were synthesized with the flow's own script (``make
hge_level-synth`` and ``make azov_hge-synth``), WC libraries, LVT, RVT and
SLVT, hierarchy kept, no adder map and an ABC clock of 1,000 ps. The top was
synthesized with ``hge_level`` as a black box.

Partition
---------

The first partition RTL gave 90,842 cells, about 3.5 times the estimate of
26,000. Three units held most of it: the gather (32 destinations, each a
32-to-1 select of 16 bits), the blend (16 multipliers of 25 by 8 bits) and the
window's entry comparators. The blend was rewritten as three interpolations
along x, y and z, which give exactly the sum of weighted corners and need no
weight products, the gather selects with registered one-hot codes, and
registers behind clock gates lost their feedback multiplexers.

=============== =========== ==========
Unit            S1 cells    S2 cells
=============== =========== ==========
``lvl_gather``  27,278      16,084
``lvl_blend``   23,972      13,988
``lvl_weight``  6,655       removed
``lvl_window``  13,771      11,183
``lvl_scale``   5,223       5,223
``lvl_infifo``  5,292       3,045
``lvl_bank`` x8 5,136       3,832
``lvl_cfg``     1,686       1,685
``lvl_hash``    1,592       1,569
glue            237         242
total           90,842      56,925
flip-flops      5,854       6,129
=============== =========== ==========

S2 holds 6,129 flip-flops and 78 clock gates, and 7,379 um2 of cells beside
5,618 um2 of banks. At 53% starting utilization that needs 24,306 um2, so the
outline is 142.9 x 171.5 um of core at 1.2:1 (145.1 x 173.7 um of die). The
count is 9% above the limit's 52,000 and inside the 78,000 that synthesis may
hold. Scan needs ``SCAN_LEVEL`` of at least 18 chains of 350; 20 are used.

Bank count
----------

Four banks is not a candidate: the cycle model gives 698 samples per 1,000
cycles sustained and 977 at peak (``runs/cycle_model.rst``). The 16-bank
count is in ``banks16.rst``.

Top
---

=================== ======= ========= ==========
Unit                Cells   Area um2  Flip-flops
=================== ======= ========= ==========
``u_realign``       14,099  2,964     7,212
``u_occ_grid``      11,496  1,423     2,224
``u_marcher``       3,498   448       640
``u_spine_out``     3,030   507       1,259
``u_spine_ret``     1,898   347       969
other units         2,365   330       684
total               36,386  6,018     12,988
=================== ======= ========= ==========

The top is 182% of the 20,000 planned after the design review and 121% of the
limit's 30,000, inside the 45,000 that synthesis may hold. The realignment
buffer (24 slots of 288 bits) and the grid collars are 70% of it. Its 12,988
flip-flops fill 43 chains of at most 302, plus one chain for the ``clk_reg``
flip-flops, so ``SCAN_TOP`` is 44.

The worst path after synthesis ran through the marcher's position
accumulator (-77 ps), built from the stock adder map's ripple adders.
