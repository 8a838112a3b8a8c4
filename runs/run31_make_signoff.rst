Run 31: make signoff of the six-sweep closed chip and its ECO
=============================================================

``make signoff THREADS=8 ANTENNA_THREADS=3`` on a clean clone of commit
d30de94 with an empty build folder rebuilt the closed chip and the valid-sweep
mask ECO on it from the RTL to the GDS and ran the sign-off command and every
own check on each, in 48 minutes::

    SIGNOFF PASS puccoon_dic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS puccoon_dic_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    signoff: working run, SIGNOFF PASS, ECO SIGNOFF PASS, in 48 min, own checks failed: none

The run wrote the six-sweep figures into ``runs/signoff.csv`` (the derivative's
rows, which no longer exist as a level, were removed) and the shipping chip's
board timing page, every target met at every corner. The closed GDS is byte for
byte that of run 29 (SHA-256 9d201cb6...), and the ECO's routed DEF and GDS
equal those of run 30 at four threads (c1609ccd... and 43c2ba41...).

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed chip
     - ECO (shipping chip)
   * - Setup, ``func``, slow
     - +0.814 ns
     - +0.814 ns
   * - Setup, ``shift``, slow (8 ns crossing bound)
     - +2.659 ns
     - +2.599 ns
   * - Hold, fast and slow
     - +0.086, +0.202 ns
     - +0.023, +0.197 ns
   * - Synthesized and placed cells
     - 36,186 and 43,391
     - 36,654 and 43,962
   * - Flip-flops in the scan chains
     - 7,327 in 34 chains
     - 7,426 in 34 chains
   * - Cell area, utilization
     - 811,879 um2, 48.7%
     - 822,616 um2, 49.0%
   * - Die and core
     - 2,560 um, 1,874.88 um
     - 2,560 um, 1,874.88 um
   * - Static drop, worst core rail
     - 0.79%
     - 0.81%
   * - Power, workload
     - 112.1 mW
     - 113.0 mW
   * - Worst supply segment against its DC limit
     - 0.340
     - 0.347
   * - Changed cells
     - n/a
     - 594 added, 23 removed, 1.40%
   * - Coverage, lines and branches
     - 100%, 99.6%
     - 100%, 99.6%
   * - Mutants, default draw
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The clock skew at the registers was 0.621 ns. The I/O rail estimate gave
0.032% on ``IOVDD`` and 0.026% on ``IOVSS`` (0.072% and 0.057% with every
output toggling at 25 MHz). The stricter antenna deck found 0 markers on each
GDS. ``runs/excerpts/make_signoff_d30de94.txt`` holds the verdicts and own check
lines. The lock check is not applicable in a clone outside the project folder;
``signoff lock`` passes in the repository.

``make extra-rules`` on the closed GDS of this run passed; the same check on
the ECO's GDS did not finish before the machine was shut down, and both were
run again on the release build (run 32).
