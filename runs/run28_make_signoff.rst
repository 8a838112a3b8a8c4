Run 28: make signoff with the short sweep bench
===============================================

``make signoff THREADS=8 ANTENNA_THREADS=3`` on a clean clone of commit
193d3dd with an empty build folder rebuilt the closed chip, its ECO and the
six-sweep derivative from the RTL to the GDS and ran the sign-off command and
every own check on each, the new short sweep bench included, in 91 minutes::

    SIGNOFF PASS puccoon_dic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS puccoon_dic_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS puccoon_dic_s6: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: working run, SIGNOFF PASS, ECO SIGNOFF PASS, S6 SIGNOFF PASS, in 91 min, own checks failed: none

The sources of the three chips are those of release 3.0 (commit 9047735); the
commits since then add the short sweep bench and documents. The run recorded no
moved figure in ``runs/signoff.csv``, and both board timing pages changed only
in the commit they name, every target met at every corner. The stricter antenna
deck found 0 markers on each GDS, and the short sweep bench passed on each
chip's RTL (r = 9,000 at eight sweeps, 8,000 at six).

The closed and ECO GDS files are byte for byte those of runs 23, 24 and 27
(SHA-256 194175df... closed, 50826028... with the ECO). The derivative's GDS
has SHA-256 17b2b66e54fea9fc...; run 27 did not record its hash, and its
figures equal run 27's:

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
     - 39,970 and 48,365
     - 40,713 and 49,060
     - 36,963 and 44,067
   * - Cell area
     - 884,415 um2
     - 897,355 um2
     - 823,792 um2
   * - Static drop, worst core rail
     - 0.93%
     - 0.94%
     - 0.79%
   * - Power, workload
     - 124.0 mW
     - 125.1 mW
     - 112.6 mW
   * - Mutants, default draw
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 17 of 20

The run took 13 minutes longer than run 26 (77 minutes) at the same thread
counts; the antenna decks ran beside it as before. The lock check is not
applicable in a clone outside the project folder; ``signoff lock`` passes in
the repository. ``runs/excerpts/make_signoff_193d3dd.txt`` holds the verdicts
and own check lines.

After the run, the short sweep bench also passed on the derivative's
synthesized and final netlists of this build (zero-delay, the window length
given to the bench directly and an empty model for the bond pad cell).

``make handoff`` in the same clone then built the three packages in 8 seconds
from the run's views, each naming ``193d3dd+changes``, since the working run
rewrites tracked files; ``sha256sum -c SHA256SUMS`` passed in each. The
derivative's package lists the GDS above.
