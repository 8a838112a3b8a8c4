Run 24: release sign-off of release 2.0 from a clean clone at commit 8ab94f7
============================================================================

``make release THREADS=8 ANTENNA_THREADS=3`` on a fresh clone of commit
8ab94f7, with an empty build folder, rebuilt the closed chip and the ECO from
the sources, ran ``signoff run --release`` on both configurations and every
own check, and the stricter antenna deck on both GDS files beside them, in 53
minutes (``runs/make_signoff.csv``, form ``release``). ``make handoff`` then
built both hand-off packages in the same clone, each naming commit 8ab94f7
alone, and ``sha256sum -c SHA256SUMS`` passed in both. ``make
release-record``, ``make readme-picture`` and ``make eco-cells-picture`` in
that clone gave the runs row, ``doc/board_timing.rst``, ``doc/routed.png`` and
``doc/eco_cells.png``. The excerpt is ``runs/excerpts/release_8ab94f7.txt``::

    SIGNOFF PASS puccoon_dic: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS puccoon_dic_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff: release run, SIGNOFF PASS, ECO SIGNOFF PASS, in 53 min, own checks failed: none

The record check compared the figures with ``runs/signoff.csv`` (run 23) and
passed (16 and 17 figures). The lock check did not apply in the clone, which
has no locked copy beside it; ``signoff lock`` in the repository passed on the
same files.

Both GDS files are byte for byte those of run 23 (SHA-256 194175df... closed,
50826028... with the ECO), and every figure equals run 23's: see
``run23_signoff_release2.rst`` for the table. In short: setup +0.726 ns closed
and +0.609 ns with the ECO (func, slow), +1.886 and +1.860 ns in shift; hold
+0.076 and +0.032 ns (fast); 39,970 and 40,713 synthesized cells; static drop
0.93% and 0.94%; 124.0 and 125.1 mW; ECO 729 cells added and 34 removed
(1.56%).

The kit's extra DRC rules
-------------------------

``make extra-rules THREADS=2`` on run 23's closed GDS, the same file as this
run's: ``PASS drc``, 863 KLayout rules and density, 0 markers, 66 minutes,
beside the 1,182 Pad.fR markers inside the kit's pad cells that the command
does not count. ``make eco-extra-rules THREADS=2`` on the ECO's GDS, also the
same file as this run's: ``PASS drc``, 863 rules, 0 markers, 67 minutes.
