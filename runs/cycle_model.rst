Cycle model: buffer depths, bank count and bank mapping
=======================================================

The cycle model sets the input FIFO depth F and the realignment depth D before
the RTL is written. It counts the credit loop and the realignment slot loop
stage by stage, the four-sample window with oldest-first grants and read
merging, and the in-order return of eight partitions. The workloads are those
of the Azov-HGE specification, section Workloads. Every figure below comes from
seed 1 and a measurement window of 20,000 cycles after the first output.

You can repeat the runs from the checkout. Each takes less than two minutes on
one core.

.. code-block:: sh

   python3 model/test_model.py
   python3 model/cycle_model.py sweep
   python3 model/cycle_model.py run sustained --banks 4 8 16 --mapping both --window 4 6 8
   python3 model/cycle_model.py run peak --banks 4 8 16 --mapping both --window 4 6 8
   python3 model/cycle_model.py run random --banks 4 8 16 --mapping both --window 4 6 8
   python3 model/cycle_model.py run stride --banks 4 8 16 --mapping both --window 4 6 8
   python3 model/cycle_model.py run latency --banks 4 8 16 --mapping both --samples 2000
   python3 model/cycle_model.py run random --fifo 9
   python3 model/cycle_model.py run peak --slot-delay 1
   python3 model/cycle_model.py classes --banks 4 8 16 --resolutions 16 128 512 2048

Loops as modelled
-----------------

A credit spent at issue is usable again 9 cycles later (issue register, two
spine stages, input register, pop, credit register, two return stages,
counter). A realignment slot is held for 21 cycles from issue to the transfer
on the feature port when the sample meets no conflict. A lone sample takes 25
cycles from ray acceptance to the first edge with ``feat_valid`` high, plus one
cycle when a level puts two reads on one bank and three cycles when it puts
four.

The model also assumes the following, and the RTL must match them or the
figures move:

- A window slot whose sample receives its last grant in a cycle takes the next
  sample at the following edge.
- The scale and hash stages advance under one enable, and the blend takes one
  sample per cycle in order.
- The marcher delivers one surviving sample per cycle, and the feature port is
  always ready.

Buffer depths
-------------

The sweep varies one depth with the other at 64. The reference at F = D = 64
is 905.6 samples per 1,000 cycles sustained and 998.8 peak.

::

   D 23: sustained 894.1 (-1.27%), peak 979.2 (-1.96%)
   D 24: sustained 904.2 (-0.16%), peak 995.9 (-0.30%)
   smallest F 9 D 24: sustained 901.9 (-0.41%), peak 995.9 (-0.30%), within 1.0%
   planned F 16 D 24: sustained 904.2 (-0.16%), peak 995.9 (-0.30%), within 1.0%

=====  =========  =====  =====  =========  =====
F      sustained  peak   D      sustained  peak
=====  =========  =====  =====  =========  =====
8      859.4      888.6  20     820.2      873.0
9      901.9      995.9  21     850.6      909.8
10     904.9      998.0  22     876.5      957.6
12     905.6      998.5  23     894.1      979.2
14     905.6      998.7  24     904.2      995.9
16     905.6      998.8  25     905.3      998.0
20     905.6      998.8  26     905.6      998.4
32     905.6      998.8  28     905.6      998.6
48     905.6      998.8  32     905.6      998.8
=====  =========  =====  =====  =========  =====

The smallest depths within 1% of the deep-buffer figures are F = 9 and D = 24,
and the pair together stays within 1%. F = 8 is one credit short of the loop,
so the peak falls to 8/9. The planned 24 slots are exactly the minimum. A cycle added anywhere in the slot loop acts like one slot fewer
(peak 980.0 with ``--slot-delay 1``, below the bound of 990), so D must grow
with that loop. The 16 FIFO entries are seven more than needed. They keep
every figure unchanged with a credit loop three cycles longer
(``--credit-delay 3``), and they also matter on random positions, where
F = 9 gives 755.6 against 768.6 with F = 12 or 16.

Bank count, window and mapping
------------------------------

All at F = 16, D = 24 and a window of four, folded mapping unless noted.

==========================  =======  =======  =======
Workload                    4 banks  8 banks  16 banks
==========================  =======  =======  =======
sustained                   697.5    904.2    994.9
peak                        977.3    995.9    999.5
random positions            469.3    768.6    959.6
strides at 512              579.8    901.3    995.5
lone latency, maximum       28       28       28
==========================  =======  =======  =======

Four banks miss both the sustained and the peak bound. Eight banks meet every
bound. A window of six adds about 4% on traffic that conflicts and nothing at
the peak. Four already meets the bounds, so four stays.

==========================  ========  ========  ========
8 banks, folded             window 4  window 6  window 8
==========================  ========  ========  ========
sustained                   904.2     936.8     937.8
random positions            768.6     806.2     813.4
strides at 512              901.3     934.1     938.8
==========================  ========  ========  ========

The plain bank ``h[2:0]`` is better on traffic without structure, because it
puts all eight corners on two banks in half as many cells as the folded
mapping does. It falls to 694.9 on strides of eight cells, where every sample
of a ray keeps the same residues and therefore the same busy banks. The folded mapping
stays the design's choice.

==========================  ============  ============
8 banks, window 4           plain h[2:0]  folded
==========================  ============  ============
sustained                   949.0         904.2
peak                        997.7         995.9
random positions            795.0         768.6
strides at 512              694.9         901.3
==========================  ============  ============

Self-conflicts of lone samples
------------------------------

The banks of a cell's eight corners form a coset of the span of the three axis
differences, so a cell uses 8, 4 or 2 banks. The bank fractions are counted
exactly over all cells at resolution 2,048. The plain figures are the 224, 272
and 16 of the 512 residue classes.

=========  ===========  ===========  ===========
Mapping    8 banks      4 banks      2 banks
=========  ===========  ===========  ===========
plain      43.75%       53.12%       3.12%
folded     37.83%       56.08%       6.09%
=========  ===========  ===========  ===========

Over 2,000 lone samples, the cell (1, 1, 3) and cells with four reads on each
of two banks at every level among them, the largest latency is 28 with both
mappings. Because eight levels are encoded, a random position reaches 28
whenever one of them falls on a two-bank cell, which happened for 851 of the
2,000 samples. The latency bound therefore holds with no cycle to spare.

What was not checked
--------------------

The model has not been compared cycle by cycle with RTL, because none exists
yet. It does not model the register port, BIST, resets, a feature port held
not ready, or samples dropped by the occupancy grid. With 16 banks, bank bit 3
is ``h[3]`` without a fold, since the specification defines the fold for bits
1 and 2 only. The self-checks in ``model/test_model.py`` each failed once
against a deliberately broken copy of the model (fold mask, rounding, weights,
BIST clear, prime, step index wrap, cube edge, credit loop, slot loop, grant
pipeline and read merging).
