Run 34: release 1.0 rebuilt
===========================

``make release THREADS=8`` on a clean clone of commit aea31c8 (release 1.0),
outside the project folder and with an empty build folder, rebuilt the
eight-sweep closed chip and its ECO with the tools of this machine, in 108
minutes beside runs 32 and 33::

    SIGNOFF PASS puccoon_dic: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS puccoon_dic_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff: release run, SIGNOFF PASS, ECO SIGNOFF PASS, in 108 min, own checks failed: none

The ``record`` check compared the figures with that commit's
``runs/signoff.csv`` and passed on both chips. As in run 16, the release run of
this commit wrote its row of the runs table and its board timing page in the
clone. Both GDS files are byte for byte those of run 16 (SHA-256
9a049575eb69667a... closed, 9ab8fc9316d0731b... with the ECO).

Release 2.0's commit (8ab94f7) was not built again in this session; its chips'
GDS files came out byte for byte from release 3.0's commit in run 33.

The overflow in the runs table is the sum of the congestion over capacity in
the closed chip's global route report after the antenna step of this run
(``build/flow/route/congestion_antenna.rpt``): 11 tracks on the closed chip, as in the earlier
records.
