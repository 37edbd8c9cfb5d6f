Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each finding below was shown with a failing
case, and the plan was changed where the finding held. No requirement was
eased. The last column names the test or run that covers the case: bench runs
are given by their plusargs (``tb/azov_hge_tb.sv`` at the top,
``tb/hge_level_tb.sv`` in the partition), model figures by the cycle model's
record in ``runs/cycle_model.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The input credit returns 8 to 10 cycles after it is spent, so 8 FIFO
       entries cap the peak at 0.8 samples per cycle. The realignment slots
       have the same loop.
     - high
     - The input FIFO holds the loop plus 8 (16 entries), the realignment
       buffer 24 slots, the spine two stages each way, and the cycle model
       counts both loops stage by stage.
     - Top runs ``test=peak`` (at least 990 per 1,000 cycles) and
       ``test=workload`` (``samples_per_kcycle`` at least 700); cycle model
       depth curve.
   * - R2
     - A rule that picks the bank count nearest the cell estimate could pick
       4 banks, which caps a level at 0.5 samples per cycle, or 16, which
       doubles the macros.
     - high
     - 4 banks is not a candidate. 8 stays unless 16 is nearer the estimate
       by more than 10%, and a move to 16 is replanned first.
     - Cycle model at 4, 8 and 16 banks; cell counts of the first synthesis
       in ``runs/``.
   * - R3
     - Cell (1,1,3) puts four corners on one bank, so a lone sample takes
       three extra cycles and a 26-cycle path misses 28.
     - medium
     - The conflict-free path is 24 cycles from the marcher, 25 port to port,
       so every lone sample leaves within 28.
     - Top run ``test=latency`` (``latency_cycles`` at most 28).
   * - R4
     - The realignment buffer alone is about 9,000 cells, so the top is
       16,000 to 20,000 cells, not 15,000.
     - medium
     - The top is planned at 20,000 cells and its south band sized from
       that.
     - Per-module cell count of the first top synthesis in ``runs/``.
   * - R5
     - First step 0xFFF0 with 32 steps repeats index 0x0000 inside one ray.
     - low
     - The index is ``(first + i) mod 2^16``, stated in the interface.
     - Top run ``test=peak`` (wrap ray, first step 0xFFF0, 32 steps).
   * - R6
     - A register-domain reset clears the held address while the core still
       sees the request; a core reset clears the acknowledge within one
       register clock.
     - high
     - The core copies address, write enable and data on the synchronized
       rising request; the handshake registers of both sides are reset only
       by the register-domain reset; an access pending at a core reset is
       served afterwards.
     - Top runs ``test=reg_reset`` and ``test=core_reset``.
   * - R7
     - With ``feat_ready`` held low a table write waits forever and blocks
       status reads; BIST start and table writes during BIST had no rule.
     - medium
     - ``pause`` and ``idle``; table, grid, resolution and BIST-start accesses
       are refused with ``error`` unless paused and idle; BIST holds
       ``ray_ready`` low.
     - Top runs ``test=backpressure`` (20,000 stalled cycles, BIST start
       under traffic), ``test=bist`` (accesses during BIST) and
       ``test=registers`` (accesses while not paused).
   * - R8
     - A core reset of one or two cycles leaves results and credits on the
       return spine, which reach a restarted top.
     - medium
     - Every core reset is stretched to at least 8 cycles and the ray port
       stays closed until every partition has left reset. The pin clears its
       synchronizer asynchronously, so a pulse between two clock edges, or
       while the clock is stopped, resets too.
     - Top run ``test=core_reset`` (pulses of 0.5, 1.5, 2.5 and 12 ns, of 50
       to 900 ps between two clock edges and one with ``clk`` stopped, each in
       traffic, and one between two edges during BIST); partition run
       ``test=reset``.
   * - R9
     - 380 + 190 ps of insertion reads 598 ps with the 5% derate, and the
       skew budget had no room for OCV.
     - medium
     - The trunk runs on the clock layers (M4 to M7); insertion is budgeted at 340 ps to the partition
       pin and 180 ps inside, skew at 40 + 35 + 20 + 5 ps, read derated with
       common-path pessimism removed.
     - Flat clock script over both levels (not run yet).
   * - R10
     - A 30 ps macro clock lead set at SS shrinks to 18 to 22 ps at FF, and
       LVT or SLVT pin registers then miss the 50 ps hold.
     - medium
     - The lead is specified at FF (at least 20 ps) and the registers at
       macro pins are RVT.
     - Flat hold at FF on every macro input pin (not run yet).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The top's IR limit names only the grid macros' power, while its straps
       also feed all eight partitions (64 banks at 1.2 mW and their logic).
     - high
     - The top's drop must be judged with every partition drawing its own
       run's power. This is a matter for the top's IR run, which has not
       run yet.
     - Top IR run (not run yet).
   * - S2
     - With the bank ``h[2:0]``, rays that step eight cells at a level keep
       the same residues modulo 8 and the same banks, so the window can't
       overlap them.
     - high
     - The two upper bank bits are folded with the parity of alternate upper
       index bits. The mapping stays one-to-one with at most four corners on
       a bank.
     - Top run ``test=stride`` (``stride_samples_per_kcycle``, 945 to 956);
       cycle model, stride workload under both mappings (695 plain, 901
       folded).
   * - S3
     - A core reset alone left ``pause`` and the resolutions undefined, so a
       host could resume with a half-loaded table or resolution 0.
     - medium
     - A core reset sets ``pause``, clears the resolutions and keeps the
       tables and grid; a pending access is served after every partition has
       left reset.
     - Top run ``test=core_reset``.
   * - S4
     - A register-domain reset shorter than the synchronizers let the core
       see the old request as new and perform an abandoned write, possibly at
       a mixed address.
     - medium
     - The register reset is stretched to at least four ``clk_reg`` cycles,
       and the core's side of the handshake is reset from that stretched
       signal. The pin clears its synchronizer asynchronously, so a pulse
       between two ``clk_reg`` edges resets too.
     - Top run ``test=reg_reset`` (pulses of 0.1 to 4.4 ns between two
       ``clk_reg`` edges while a read is held).
