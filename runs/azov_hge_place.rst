Top placement
=============

Runs T1 to T7 took the top ``azov_hge`` through detailed placement (``make
azov_hge-place``) with its 44 chains stitched. T1 to T3 used a stand-in view
of the partition of the planned 122 x 146 um; T6 and T7 use the partition's
own abstract from its clock-tree database (run C5), so the top's timing rests
on that view and on the fakeram's typical-only view, and is an estimate.

Long paths (T1 to T3)
---------------------

T3 ended at -359 ps. The worst paths were::

    u_marcher/step -> ahead            -359 ps  ripple adders of the stock adder map, 35 levels
    scan_out[155..157]                 -271 ps  scan outputs timed at 1 GHz in func
    feat_ready -> u_feat_out -> realign counters   -218 ps (T1)

The fixes were, in order: the marcher keeps the positions one and two steps
ahead so each step is one add into a register; the feature port got a
two-entry output buffer, so ``feat_ready`` reaches two gates; synthesis uses
the partition's settings (no adder map, LVT, RVT and SLVT); the scan ports carry
no setup budget in func and bist, where they hold no functional data; and each
scan input loops back to its own flip-flop until stitching, because
``scan_en`` had reached about 27,000 pins and held timing-driven placement in
repair for over 15 minutes (T4, stopped). T5 failed at stitching on a scan
input of a held macro-pin net (``ODB-0372``); those registers are now left on
``scan_en`` until the stitch.

Results
-------

============================== ========== ==========
Figure                         T3         T7
============================== ========== ==========
die (um)                       458 x 824  411.4 x 740.6
partition view                 stand-in   abstract of C5
WNS at SS (ps)                 -359       +68.2
TNS at SS (ps)                 -25,000    0
worst hold, ideal clocks (ps)  +19.8      -9.5
cells with taps                           58,121
standard-cell area (um2)                  8,232
chains, longest                44, 300    44, 309
============================== ========== ==========

The worst path of T7 runs from the spine to ``u_level7/cfg_wdata[10]`` at the
north-east partition. The grid banks' pin registers meet setup by 493 ps and
hold by 47 ps before the clock tree. Cells and macros fill 73.2% of the core,
because the partitions set the outline, while the top's own cells fill 8.7% of
the area left between the macros.

The top's floorplan and scan check (``make azov_hge-check``) passes its eight
items on T6 and T7: utilization, keep-outs, pins on the south edge in the
planned order, the west column mirrored, grid-bank orientation, chains and the
M7 limit. It was seen to fail, with five failures, on a copy with one west
partition turned to R0, ``clk`` moved to the north edge and a routing limit of
M8.

Open after T7
-------------

97 pins exceed the 320 ps slew limit, the worst at 671 ps on the grid banks'
``ce_q`` and ``addr_q`` nets. Those nets are held against repair so that only
one cell sits between the register and the macro pin, and they also feed other
gates of ``grid_bank``. One buffer on the branch that does not lead to the
macro pin is allowed by the one-cell rule and is the next fix.

The top's clock tree is not built. The north-east partition's clock pin is 916
um from the ``clk`` pin, and a repeated M7 line reaches about 345 to 410 ps
before derating, over the 340 ps share. With the partition's own insertion of
197 to 437 ps (run C5) the latest register would sit at 780 to 880 ps, against
the 595 ps limit, so the clock structure of both levels has to change.

.. image:: azov_hge_placed.png
   :width: 300

Partitions and grid macros are grey, the occupancy grid's collars purple
between the grid columns, the realignment buffer brown beside them, the
spine's registers pink and cyan along the partitions' port edges, and the
register port and output buffer in the south band.
