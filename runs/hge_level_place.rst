Partition placement
===================

Runs P1 and P2 took ``hge_level`` from the S2 netlist through detailed
placement (``make hge_level-place``), with scan flip-flops swapped in after
the floorplan and 20 chains stitched by location after global placement.

P1: an unbuffered scan enable
-----------------------------

P1 ended at -396.1 ps. The worst paths all ended at the banks' chip-enable
pins::

    u_bank/u_sram ce_in  slew 17.7 ns

The constraints hold ``scan_en`` at 0 by case analysis in func, so repair never
buffered it, and one driver fed about 6,100 scan-enable pins and the eight
chip-enable gates. ``post_global_place.tcl`` now lifts the case analysis while
``repair_design`` runs after stitching and restores it afterwards.

P2: placed within 5% of the period
----------------------------------

========================= ======== ========
Figure                    P1       P2
========================= ======== ========
WNS (ps)                  -396.1   -29.7
TNS (ps)                  -2,235   -140.4
worst hold, ideal (ps)    +4.1     -9.0
cells                     59,168   59,168
cell area (um2)                    7,941
utilization                        55.3%
longest chain                      307
========================= ======== ========

The remaining paths are in two units::

    u_scale   -29.7 ps  smp_pos_q -> FIFO bypass -> 20x4 slice of the multiply
    u_blend   -11.4 ps  wait_slot select (fanout 22) -> eight-term difference

Hold was not repaired before the clock tree, which is why P2 shows -9.0 ps with
ideal clocks. The floorplan and scan check (``make hge_level-check``) passes
every target on P2: utilization, keep-outs, pin edge, facing bank pairs, the
M6 limit, RVT at the bank registers and chains of at most 350. It was seen to
fail with one bank flipped and one port moved to the north edge.

.. image:: hge_level_placed.png
   :width: 400

The picture shows the banks in facing pairs on the north and south edges away
from the spine (east), the window (pink) to the north-west, the blend (green)
to the west, the gather (red) in the middle, and the FIFO (brown) and scale
(cyan) next to the west port edge.
