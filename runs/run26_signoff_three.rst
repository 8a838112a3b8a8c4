Run 26: make signoff of all three configurations
================================================

``make signoff THREADS=8 ANTENNA_THREADS=3`` on a clean clone of commit
bcc153e built the closed chip, its ECO and the six-sweep derivative from the
RTL to the GDS and ran the sign-off command and every own check on each, in
77 minutes::

    SIGNOFF PASS puccoon_dic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS puccoon_dic_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS puccoon_dic_s6: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: working run, SIGNOFF PASS, ECO SIGNOFF PASS, S6 SIGNOFF PASS, in 77 min, own checks failed: none

The lock check is not applicable in a clone outside the project folder;
``signoff lock`` passes in the repository. The run recorded the derivative's
figures in ``runs/signoff.csv`` (those of the eight-sweep chips did not move)
and wrote both board timing pages, every target met at every corner. The
stricter antenna deck found 0 markers on each of the three GDS files. The
closed and ECO GDS files are byte for byte those of run 24, and the
derivative's is the one of run 25 (SHA-256 compared).

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed
     - ECO
     - Derivative
   * - Setup, ``func``, slow
     - +0.726 ns
     - +0.609 ns
     - +0.778 ns
   * - Setup, ``shift``, slow (8 ns crossing bound)
     - +1.886 ns
     - +1.860 ns
     - +2.517 ns
   * - Hold, fast and slow
     - +0.076, +0.233 ns
     - +0.032, +0.214 ns
     - +0.078, +0.249 ns
   * - Synthesized and placed cells
     - 39,970, 48,365
     - 40,713, 49,060
     - 36,963, 44,067
   * - Die
     - 2,677 um
     - 2,677 um
     - 2,560 um
   * - Core static drop
     - 0.93%
     - 0.94%
     - 0.79%
   * - Power
     - 124.0 mW
     - 125.1 mW
     - 112.6 mW
   * - Coverage, mutants (default draw)
     - 100%, 99.6%; 29 of 30, 18 of 20
     - 100%, 99.6%; 29 of 30, 18 of 20
     - 100%, 99.6%; 29 of 30, 17 of 20

The reset-phase bench came after this commit and did not run here; it passed
on all three chips in the working tree (verification page). ``make
s6-extra-rules`` on the derivative's GDS, byte for byte this run's, passed 863
rules with 0 markers in 59 minutes at two threads. ``runs/excerpts/
make_signoff_bcc153e.txt`` holds the verdicts and own check lines.
