Bank count: 8 against 16
========================

The plan's rule keeps 8 banks unless the partition with 16 banks is nearer the
estimate of 26,000 cells by more than 10% of it (2,600 cells). Both counts come
from the flow's synthesis (the ``hge_level-synth`` command of
``flow/hge_level.mk``, same settings) on the RTL of commit 7063ca8. The 16-bank
netlist came from a working copy of the RTL changed for sixteen 256 x 32 banks
(the platform's ``fakeram7_256x32``): word ``h[12:5]``, lane ``h[4]``, bank
``{h[3], fold bit 2, fold bit 1, h[0]}`` with the specification's folds, and
two 16-bit entries a word. That copy is not kept in the repository. It passed
the partition bench's eight runs, adjusted for 16 banks, before it was
counted.

=================== ======== =========
Unit                8 banks  16 banks
=================== ======== =========
banks with collars  3,832    4,528
``lvl_window``      11,183   14,251
``lvl_cfg``         1,635    1,423
``lvl_blend``       13,988   13,888
``lvl_gather``      16,084   16,084
``lvl_hash``        1,569    1,569
``lvl_infifo``      3,045    3,045
``lvl_scale``       5,223    5,223
glue                328      352
total               56,887   60,363
flip-flops          6,129    6,241
macros              8        16
=================== ======== =========

Sixteen banks is 3,476 cells further from the estimate, so 8 banks stays. The
bank count moves the size little here: the gather, blend and window hold most
of the partition whatever the banks, and doubling the banks mainly doubles the
window's grant logic. The 8-bank count of this run (56,887) differs from S2
(56,925) by a small change to ``lvl_cfg`` made in between.
