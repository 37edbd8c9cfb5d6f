Azov-HGE specification
======================

Azov-HGE marches rays through an occupancy grid and encodes every sample that
survives with an eight-level multiresolution hash grid. It is one hardened
block of a render cluster, built in ASAP7 for a 1.0 GHz core clock. You feed it
rays on a 144-bit valid/ready port and it returns, for each occupied sample,
two 16-bit features from each of the eight levels on a 288-bit valid/ready port
to the MLP. Tables, grid and level resolutions are loaded between frames
through a register port on its own clock.

The block has two levels of hierarchy. The top ``azov_hge`` holds the marcher,
the occupancy grid, the spine, the realignment buffer, the register port and
the BIST controller. Eight copies of the partition ``hge_level`` (``u_level0``
to ``u_level7``, level 0 the coarsest) each hold one level's hash table and
interpolation datapath.

The ports and registers are defined in the interface document
(:doc:`interface`). This document defines the function bit-exactly, the
pipeline, the floorplan and the clocking. The reference model in ``model/``
implements both the numbers and the cycle behaviour described here.

Targets
-------

=============================== ===========================================
Item                            Target
=============================== ===========================================
Core clock ``clk``              1.0 GHz at SS, 0.63 V, 100 C (func, bist)
Register clock ``clk_reg``      200 MHz, asynchronous to ``clk``
Scan shift                      100 MHz on both clocks
Sustained throughput            at least 700 samples per 1,000 cycles
Peak throughput                 at least 990 samples per 1,000 cycles
Latency, lone sample            at most 28 cycles, port to port
BIST                            March C- on all 72 macros in 6,000 cycles
Scan chains                     at most 350 flip-flops each
Clock insertion delay           at most 595 ps, skew 100 ps, both levels
SLVT share                      at most 28% of cells at each level
Static IR drop                  3% per rail: partition 1.0%, top 2.0%
=============================== ===========================================

Number formats
--------------

============================ ============ =====================================
Quantity                     Format       Meaning
============================ ============ =====================================
Ray origin, per axis         u0.16        fraction of the unit cube
Ray step, per axis           s16, LSB     signed, cube widths per sample
                             2^-20
Sample position, per axis    u0.20        fraction of the unit cube
Level resolution ``R``       u12          cells per cube edge, 0 to 4095
Cell coordinate              u12          ``floor(p * R)``
Cell fraction                u0.8         weight of the upper corner
Corner weight                u25          ``wx * wy * wz``, at most 2^24
Table feature                s8           two per entry
Output feature               s16 (Q8.8)   interpolated table feature
============================ ============ =====================================

Marcher
-------

A ray is accepted on the ray port and decoded into ray id, first step index
``first``, step count ``n``, origin ``O`` and step ``S`` (field positions in
:doc:`interface`). The marcher forms the positions

    ``P_i = (O << 4) + i * S``, for ``i = 0, 1, ..., n - 1``,

per axis, as exact integers in units of 2^-20. Sample ``i`` lies inside the
cube when all three axes satisfy ``0 <= P_i < 2^20``. Because the origin is
always inside and the positions are exactly linear in ``i``, the inside samples
form one run that starts at ``i = 0``. The marcher therefore ends the ray at
its first sample outside the cube, or after ``n`` samples. A ray with
``n = 0`` produces no sample.

The marcher tests one sample per cycle. A sample inside the cube is looked up
in the occupancy grid at cell ``(cx, cy, cz) = (P_x[19:14], P_y[19:14],
P_z[19:14])``. The sample survives when that cell's bit is set. Its step index
is ``(first + i) mod 2^16``, so the index wraps after 0xFFFF and a ray that
crosses the wrap carries the same index twice (an index is not unique within a
ray of more than 65,536 samples either).

Occupancy grid
--------------

The grid holds one bit for each of the 64^3 cells, in eight 256 x 128
macros. Cell ``(cx, cy, cz)`` has the bit index ``g = cz * 4096 + cy * 64 +
cx``. Its macro is ``g[17:15]``, its word ``g[14:7]`` and its bit ``g[6:0]``.
The register port sees the grid as 8,192 32-bit words, word ``w`` holding
cells ``32 w`` to ``32 w + 31``, bit ``j`` of the word being cell ``32 w + j``.

Level encoding
--------------

Each partition holds one level ``k`` with its resolution ``R_k`` and an
8,192-entry table ``T_k``. Entry ``T_k[h]`` holds two signed 8-bit features
``e0`` (bits 7:0) and ``e1`` (bits 15:8).

Scale
~~~~~

Per axis, ``u = p * R`` (20 x 12 bits, 32-bit product). The cell coordinate is
``c = u[31:20]`` and the fraction ``f = u[19:12]``.

Corners and weights
~~~~~~~~~~~~~~~~~~~

Corner ``j = dx + 2 dy + 4 dz`` (``dx, dy, dz`` in 0, 1) has the integer
coordinates ``(cx + dx, cy + dy, cz + dz)``, each up to 4096 (13 bits). Its
weight is ``w_j = wx * wy * wz`` with ``wx = f_x`` when ``dx = 1`` and
``wx = 256 - f_x`` when ``dx = 0``, likewise for y and z. The eight weights of
a sample add up to exactly 2^24.

Hash, bank, word and lane
~~~~~~~~~~~~~~~~~~~~~~~~~

The corner's table index is

    ``h = (x XOR (y * 2654435761) XOR (z * 805459861)) mod 8192``

on its 13-bit coordinates (the primes of the multiresolution hash encoding in
*Instant Neural Graphics Primitives with a Multiresolution Hash Encoding*,
section 3). Only the low 13 bits of each product matter, so the multipliers
reduce to 6577 and 6037.

The table is spread over eight 256 x 64 banks. An index's word is ``h[12:5]``
and its lane ``h[4:3]`` (entry bits ``16 lane + 15`` to ``16 lane``). Its bank
is ``h[2:0]`` with the two upper bits folded with the upper index bits:

    ``bank[0] = h[0]``

    ``bank[1] = h[1] XOR h[4] XOR h[6] XOR h[8] XOR h[10] XOR h[12]``

    ``bank[2] = h[2] XOR h[3] XOR h[5] XOR h[7] XOR h[9] XOR h[11]``

The fold is needed for rays whose step is a multiple of eight cells at a level.
With the plain bank ``h[2:0]`` such a ray keeps the same residues of x, y and z
modulo 8, so every sample asks the same banks and the window can't overlap
them. Because word and lane give ``h[12:3]``, the bank still identifies the
entry uniquely. The fold is linear, so the eight corners' banks still form a
coset of the span of three axis differences whose bit 0 is always set, and no
bank receives more than four of a sample's corners.

Blend
~~~~~

For each feature ``m`` in 0, 1, ``S_m = sum over j of w_j * e_m(j)`` as a
signed integer (at most 2^31 in magnitude). The output feature is
``F_m = (S_m + 2^15) >>> 16`` (arithmetic shift), a signed 16-bit value in
units of 2^-8 of a table feature.

Output
~~~~~~

The top presents each surviving sample once on the feature port, in the order
in which the marcher produced them, with level ``k``'s two features in
``feat_data[32k+31:32k]`` and the sample's ray id and step index.

Pipeline
--------

The conflict-free path from the marcher's step register to the feature port
register is 24 cycles. A lone sample can conflict with itself in a bank (two
corners on each of four banks costs one cycle, four corners on each of two
banks costs three), so every lone sample leaves within 27 cycles of its step.
The latency that the testbench measures runs from the clock edge at which the
ray port accepts a one-step ray to the first edge at which ``feat_valid`` is
high, which adds the ray port register. That figure must not exceed 28.

========================================================= ======
Section                                                   Cycles
========================================================= ======
marcher: step, grid address register, grid read
(registered), drop decision                               4
issue register and spine out (two registered stages)      3
partition: input register, scale (2), corner hash,
window and bank grant, bank address register, bank read
(registered), lane select, blend (3), output register      13
spine back (two registered stages)                        2
realignment write and output register                     2
total, marcher to feature port                            24
========================================================= ======

Flow control
~~~~~~~~~~~~

The issue stage sends a sample up the spine only when every partition has an
input FIFO entry for it and the realignment buffer has a slot. Both are counted
with credits at the top. Each partition's 16-entry input FIFO returns one
credit per sample that leaves it, over the return spine. A realignment slot is
reserved at issue and freed when its sample moves into the two-entry output
buffer in front of the feature port, so no result is ever dropped and no
partition ever stalls its output.

The feature port's output buffer holds two entries, the port register and one
skid entry. The realignment buffer moves its oldest complete sample into it
whenever the skid entry is empty, so ``feat_ready`` drives only the buffer's
own load selects. The clock gates of both entries open on registered state
alone: the skid entry takes every sample that moves in, and the port register
is clocked whenever an entry waits and loads only while the port is free. A
gate enable must settle before the gate's clock, which leads the registers'
clocks by the delay of the tree behind the gate, so ``feat_ready``, which
arrives late in the cycle, is never a gate enable.

Window
~~~~~~

The window of each partition holds up to four samples, 32 corner requests. In
every cycle each bank grants its oldest waiting request (oldest sample, then
lowest corner number) and reads that word. The read serves every waiting
request in the window for the same bank and word, so samples that share cells
share reads. A sample leaves the window, in order, when all eight of its
requests are granted, and its eight entries are gathered into one of four
reassembly slots, the one with its window slot's number, which is freed in
order as the blend takes it.

The window's timing is exact. If ``smp_valid`` is high in cycle ``t`` and no
sample waits ahead of it, the sample is in the window in cycle ``t + 5``
(after the input register, two scale stages and the hash), and its requests
can be granted in that cycle. Samples leave the window in order, one a cycle:
a sample leaves in the cycle of its last grant, or in the cycle after the
sample ahead of it left if that is later, and its slot takes a new sample in
the following cycle. A sample that had to wait enters in the cycle after the
sample four ahead of it left, or in cycle ``t + 5`` if that is later.
``res_valid`` is high in
cycle ``g + 8``, where ``g`` is the cycle of the sample's last grant (bank
address register, macro, read register, gather, three blend stages, output
register), or one cycle after the previous result if that is later, because
samples leave the window one a cycle and in order. A lone sample without
conflicts gives ``res_valid`` in cycle ``t + 13``.

Throughput
~~~~~~~~~~

The cycle model in ``model/`` counts both credit loops stage by stage and the
window with read merging. The figures below are from it; the run that gives
them is named in ``runs/``.

A partition's input credit can be used again 9 cycles after it is spent, and
a realignment slot was held for 21 cycles from issue to the feature transfer
when the sample meets no conflict. The model counts that loop, one cycle
longer than the design's, which frees the slot as the sample moves into the
output buffer (20 cycles), so its rates are slightly low. The eight corners of a cell fall on 8, 4 or
2 banks (about 38%, 56% and 6% of cells with the folded mapping), so a sample
needs one, two or four reads on its busiest bank. A window of four samples
overlaps most of these conflicts, and read merging brings the coarse levels
close to one sample per cycle.

======================== ========= ===== ============
Figure                   Workload  Model Bound
======================== ========= ===== ============
``samples_per_kcycle``   sustained 904   at least 700
Samples per 1,000 cycles peak      996   at least 990
``latency_cycles``       latency   28    at most 28
Samples per 1,000 cycles strides   901   at least 700
======================== ========= ===== ============

The input FIFO needs 9 entries and the realignment buffer 24 slots to stay
within 1% of the rates with 64 of each. The 16 FIFO entries leave room for a
credit loop up to three cycles longer. The 24 slots leave none, so one slot
must be added for every cycle added between issue and the move into the
output buffer, or the peak falls below 990. A lone sample takes 28 cycles whenever one of its
eight cells puts four reads on one bank, which happens for about 40% of random
positions, so the conflict-free path must stay at 24 cycles.

With 4 banks the sustained rate falls to 698 and the peak to 977, so 4 banks
can't meet the requirement. With 16 banks the rates rise to 995 and 1,000, at
twice the macros. With the plain bank ``h[2:0]`` the stride workload gives 695
samples per 1,000 cycles, against 901 with the folded mapping. The figures and
the commands that made them are in ``runs/cycle_model.rst``.

Workloads
~~~~~~~~~

The throughput figures are defined on these workloads. Positions and steps are
in units of 2^-20 of the cube edge.

- Sustained workload: level resolutions ``R_k = 16 * 2^k`` (16 to 2,048). The
  grid cells with ``cx`` in 0 to 31 and ``cy`` and ``cz`` in 28 to 35 are
  occupied (64 grid words), all others clear. Each ray has 64 steps, an origin
  with x uniform in ``[0, 2^17)`` and y and z uniform in ``[30 * 2^14,
  34 * 2^14)``, and a step with x uniform in 3,072 to 4,095 and y and z
  uniform in -256 to 255. Every sample of such a ray is inside the cube and
  occupied. The ray port is kept full and the feature port always ready. The
  figure ``samples_per_kcycle`` is the number of samples that leave the
  feature port in a window of at least 2,000 cycles after the first one,
  scaled to 1,000 cycles. It must be at least 700.
- Peak: the same resolutions and grid, rays of step 0 and 64 steps, so that
  every sample lies in one cell at every level, the feature port always
  ready. At least 990 samples in 1,000 cycles.
- Latency: the same resolutions, every grid cell occupied, one-step rays sent
  one at a time, each after the previous sample has left. The positions are
  random, or at any level in cell (1, 1, 3) or in a cell whose corners put four
  reads on each of two banks at that level's resolution. The figure
  ``latency_cycles`` is the largest count, and must be at most 28.
- Strides: every level at resolution 512 and every grid cell occupied. Rays of
  64 steps run along x, y and z in turn with a step of 2^14 (one occupancy
  cell, eight cells at each level) on that axis. The origin is uniform in
  ``[0, 2^16)`` on that axis and in ``[0, 2^20)`` on the other two. The ray
  port is kept full and the feature port always ready. At least 700 samples in
  1,000 cycles.

Reset
-----

``rst_n`` resets the core domain and ``rst_reg_n`` the register domain. Both
are asynchronous inputs. Each pin clears its two-flop synchronizer
(``sync_2ff_clr``) asynchronously, so any pulse resets, and the reset is
released through the synchronizer. The synchronizers' four flip-flops are the
only ones with an asynchronous clear, and every other flip-flop uses a
synchronous reset. A core reset is stretched to at least eight ``clk`` cycles,
and a register-domain reset to at least four ``clk_reg`` cycles. The partitions get their reset from a top register two stages down the
spine, and the ray port stays closed until every partition has left reset. The
effects of each reset alone are given in :doc:`interface`.

Test
----

Every flip-flop but the four of the reset synchronizers is a scan flip-flop,
and clock gates are ASAP7 ICG cells behind a wrapper with their test pin on
``test_mode``. The kit has no scan flip-flop with an asynchronous clear, so
the synchronizers stay off the chains. In test mode both resets come straight
from the pins, so no scanned flip-flop depends on them. Chains hold at most 350
flip-flops, stay inside one level and one clock domain, and the ``clk_reg``
flip-flops form their own chain. During shift every macro's chip enable is
held off by ``scan_en``. A table write or BIST operation issued while
``scan_en`` is high therefore leaves the tables and grid unchanged, and the
outputs are undefined until the next reset, since every flip-flop shifts.

BIST runs March C- (``w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0``,
ten operations on each of 256 words) on all 72 macros at once, one operation
per cycle, so 2,560 cycles plus the pipeline. The controller sits at the top
and broadcasts each operation to the eight grid macros and to every
partition, where a comparator behind each bank's read register sets a sticky
fail bit. BIST leaves every table and the grid at zero.

Memories
--------

All memories are the platform's fakeram macros behind the wrappers
``sram_256x64`` and ``sram_256x128``. Every macro input pin is driven by a
register through at most one cell, and the read data is captured by a register
on the clock edge after the read. BIST and functional selection happen in front
of those registers. The macros have no write mask, so a write of part of a
word is a read-modify-write.

Floorplan
---------

Partition
~~~~~~~~~

The partition's outline comes from its first synthesis (run S2 in ``runs/``):
7,379 um2 of cells and 5,618 um2 of banks at 53% starting utilization need
24,306 um2 of core, which at 1.2:1 gives a core of 142.9 x 171.5 um inside a
die of 145.1 x 173.7 um. Every port sits on the west edge, which faces the
spine in the top's east column, and the west column is mirrored so its ports
face the spine too.

Each bank is 16.72 x 42 um with all its pins on its west edge on M4. The banks
stand in pairs that face each other across a channel of 5.72 um, the west
bank of a pair mirrored, and the channel holds the pin registers. The four
pairs stand in two rows on the north and south edges, at the east end away
from the spine. The input FIFO, scale and hash sit near the west port edge,
the window to the north-west, the blend in the middle band and the gather
between the blend and the banks. The partition routes signals up to M6 and
has its supply pins on M6.

Top
~~~

The top is a tall rectangle near 1.8:1 with four partitions on each side of a
north-south spine, the west column mirrored. A south band of 30.24 um holds
the port registers, the register port, the output buffer, the realignment
buffer and the BIST controller, with every port on the south edge: the
register port at the west end with ``clk`` at the south-west corner, then the
ray port, the feature port and the scan ports at the east end. The eight grid
macros stand in two facing columns of four in the south half of the spine with
the marcher in their 12 um channel. The spine registers stand along the
partitions' port edges. With the partition's die of 145.1 x 173.7 um the top
is about 410 x 740 um; the figure of the placed run is in ``runs/``. The top
routes up to M7 and ties the partitions' M6 supply pins with M7 straps.

Clocking
--------

``clk`` enters at the south-west corner. Its top tree runs along the south band
to the spine, up the channel between the west partitions and the grid banks
to a point above the banks, and splits there into a branch on each side of
them, on the clock layers (M4 to M7); each branch reaches a buffer beside
each of its four partition clock pins. No clock buffer whose nets leave it
stands in the channel between the two bank columns. The insertion budget, pin to any
register or macro of either level at SS with 5% OCV, is 595 ps: 340 ps from
the top's pin to a partition's clock pin, 180 ps inside the partition (546 ps
derated) and 49 ps of margin. The skew budget of 100 ps is 40 ps between
registers, 35 ps of macro lead, 20 ps of OCV and 5 ps of margin.

Every macro's clock pin leads the registers that drive its inputs, because the
fakeram pins need 50 ps of hold and only one cell may sit on those nets. Hold
binds at FF, where a buffer-made lead shrinks to about 60% of its SS value, so
the lead is at least 20 ps at FF (30 to 35 ps at SS), and the registers at the
macro pins are RVT.

``clk_reg`` serves only the register port and is asynchronous to ``clk``. In
shift both clocks run at 100 MHz.

Power
-----

The static IR drop of 3% per rail is shared out between the levels, because
their drops add: 1.0% inside a partition and 2.0% at the top. Both are judged
with every macro active, 1.2 mW for each 256 x 64 bank and 1.8 mW for each
256 x 128 grid macro, which covers BIST. At the top each partition draws the
power of its own sign-off run, which holds its eight banks, in addition to the
grid macros.
