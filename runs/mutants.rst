Mutants
=======

The CI run of commit 81714c1 (``make ci``) drew 30 mutants over all modules
and 20 in control logic at each level.

============ ============== =================
Level        all modules    control logic
============ ============== =================
hge_level    28 of 30       20 of 20
azov_hge     28 of 30       17 of 20
============ ============== =================

With the asynchronous reset synchronizers (commit 94e2810), ``signoff run
--only lock,design,bench,coverage,mutants`` on the top caught 28 of 30 and 17
of 20 again, with the survivors 17, 27, 92, 97 and 102, in 1,304 s at four
threads.

Before the benches were strengthened the partition caught 24 of 30 and the top
25 of 30. The partition bench now checks every result to the cycle against a
window reference from the specification and checks that accesses under scan
enable leave the table unchanged. The top bench faults all 72 macros at once,
checks each lone sample's latency exactly and loads an entry on every bank
lane.

Survivors
---------

These stay listed until a test catches them.

- Partition 3 (``lvl_bank``: the read register's load enable resets to 1).
  Every user of the read register samples it only in the cycle after a read,
  and requests in the first cycle after reset are dropped, so no port shows
  it. No proof was run.
- Partition 27 and top 26 (``lvl_window``: one term of the merge, and one bit
  of one entry comparator). Since the reset change the top's draw numbers the
  comparator mutant 27. Each removes one particular merge, which only
  delays a sample. The timed bursts reach about 470 of the 1,024 merge
  combinations per run, and some combinations need a queued window.
- Top 17 (``lvl_bank``: the functional read enable stuck at 1). The macro then
  reads in idle cycles, and nothing uses that data. Not observable at the
  ports.
- Top 92 and 102 (``lvl_infifo`` write pointer of one level). The top bench
  rarely queues samples deep in a partition's input FIFO, so a lost entry
  slot is not reached there, although the partition bench catches such
  faults at its own level. This is a weakness of the top bench.
- Top 97 (``bist_ctrl``: one bit of the drain count). A different drain length
  changes only when ``bist_done`` rises, which the bench sees through
  register polls several cycles apart.
