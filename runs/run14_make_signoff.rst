Run 14: make signoff of the closed chip and the ECO at commit 924a839
=====================================================================

``make signoff THREADS=8`` on a fresh clone of commit 924a839, with an empty
build folder, rebuilt the closed chip and the ECO from the sources as in run 12,
ran both sign-off configurations with ``--record`` and every own check. It took
91 minutes (``runs/make_signoff.csv``). The excerpt is
``runs/excerpts/make_signoff_924a839.txt``::

    SIGNOFF PASS puccoon_dic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS puccoon_dic_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS, ECO SIGNOFF PASS, in 91 min, own checks failed: none

The recorded figures equal run 09's for the closed chip and run 13's for the
ECO, so ``runs/signoff.csv`` did not change. The ECO's own checks now include
the latency and four-state checks of the patched RTL. The board timing page
was regenerated from the ECO's run and differs from run 12's only in its commit.

The kit's antenna deck in the stricter form of the ``closing`` notes found no
marker in the ECO's GDS of run 13, which this run rebuilt the same (run outside
the project's targets, 47 minutes). The lock check reads as not applicable in a
clone outside the project's folder; ``signoff lock`` passes in the project.
