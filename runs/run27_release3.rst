Run 27: release 3.0
===================

``make release THREADS=8 ANTENNA_THREADS=3`` on a clean clone of commit
9047735 with an empty build folder rebuilt the closed chip, its ECO and the
six-sweep derivative from the RTL to the GDS, ran ``signoff run --release`` on
each and every own check, in 78 minutes::

    SIGNOFF PASS puccoon_dic: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS puccoon_dic_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS puccoon_dic_s6: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff: release run, SIGNOFF PASS, ECO SIGNOFF PASS, S6 SIGNOFF PASS, in 78 min, own checks failed: none

The record check passed on all three, against the figures of run 26. The
stricter antenna deck found 0 markers on each GDS, the reset-phase and sweep
start benches passed on each chip, and both board timing pages met every target
at every corner. ``make handoff`` in the same clone then built the three
packages, each naming commit 9047735 alone, and ``sha256sum -c SHA256SUMS``
passed in each. ``make release-record`` copied the run's row and board pages
into the tracked files.

The three GDS files are byte for byte those of runs 24, 25 and 26 (SHA-256
compared), so the extra rules of runs 24 and 26 hold for them, and the
figures equal run 26's (README). The lock check is not applicable in a clone
outside the project folder; ``signoff lock`` passes in the repository.
``runs/excerpts/release_9047735.txt`` holds the verdicts, own check lines and
the packages.

Note added with run 33: the records of runs 24 to 27 give SHA-256 sums for the
eight-sweep GDS files only (run 24); the derivative's sum (17b2b66e...) was first
recorded by run 28, and run 33, a rebuild of this commit, gave the same three
sums.
