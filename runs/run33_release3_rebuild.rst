Run 33: release 3.0 rebuilt
===========================

``make release THREADS=4 ANTENNA_THREADS=1`` on a clean clone of commit
9047735 (release 3.0), outside the project folder and with an empty build
folder, rebuilt the eight-sweep closed chip, its ECO and the six-sweep
derivative with the tools of this machine as ``tools/README.rst`` lists them,
in 190 minutes beside run 32::

    SIGNOFF PASS puccoon_dic: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS puccoon_dic_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS puccoon_dic_s6: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff: release run, SIGNOFF PASS, ECO SIGNOFF PASS, S6 SIGNOFF PASS, in 190 min, own checks failed: none

The ``record`` check compared the figures with that commit's
``runs/signoff.csv`` and passed on the three chips, and the clone stayed as
checked out. The three GDS files have these SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - Chip
     - SHA-256 of the GDS
     - Earlier records
   * - Eight sweeps, closed
     - 194175df23df7be1...
     - runs 23, 24 and 28
   * - Eight sweeps, with the ECO
     - 50826028c038b525...
     - runs 23, 24 and 28
   * - Six-sweep derivative
     - 17b2b66e54fea9fc...
     - run 28

The eight-sweep files equal those of release 2.0's own release run (run 24),
so release 3.0's commit rebuilds release 2.0's chips byte for byte; release
2.0's own commit was not built again here.

What run 27 compared: its record says that its three GDS files equal those of
runs 24, 25 and 26 by SHA-256, but it gives no sum, and the records of runs 25
and 26 give none for the derivative; run 24's record gives the eight-sweep sums
(194175df... and 50826028...). So the written comparison covers the eight-sweep
files only. The derivative's sum was first written down by run 28, and run 33
gives it again.

The overflow in the runs table is the sum of the congestion over capacity in
the closed chip's global route report after the antenna step of this run
(``build/flow/route/congestion_antenna.rpt``): 65 tracks, as in the earlier
records. The derivative's route wrote no such report, since no edge was over
its capacity.
