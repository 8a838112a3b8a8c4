Run 35: release 2.0 rebuilt
===========================

``make release THREADS=8 ANTENNA_THREADS=3`` on a clean clone of commit
8ab94f7 (release 2.0), outside the project folder and with an empty build
folder, rebuilt the eight-sweep closed chip and its ECO with the tools of this
machine, in 76 minutes::

    SIGNOFF PASS puccoon_dic: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS puccoon_dic_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff: release run, SIGNOFF PASS, ECO SIGNOFF PASS, in 76 min, own checks failed: none

The ``record`` check compared the figures with that commit's
``runs/signoff.csv`` (run 23) and passed on both chips (16 and 17 figures), and
the clone stayed as checked out. Both GDS files are byte for byte those of run
24, release 2.0's own release run, and of run 33 (SHA-256 194175df23df7be1...
closed, 50826028c038b525... with the ECO). The release run wrote its row of the
runs table in the clone (``2026-12-23T18:11Z,8ab94f7,76,8``); it is not copied
into ``runs/make_signoff.csv``, which holds the rows of this repository's runs.

The overflow in the runs table is the sum of the congestion over capacity in
the closed chip's global route report after the antenna step of this run
(``build/flow/route/congestion_antenna.rpt``): 65 tracks in 32 edges, as in
runs 24 and 33. The hand-off packages and the kit's extra rules were not run
again, since the GDS files are those that run 24 checked.

With runs 33, 34 and 35, each earlier release has been rebuilt from a clean
clone of its own commit.
