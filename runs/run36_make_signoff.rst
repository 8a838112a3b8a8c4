Run 36: make signoff with the new own checks
============================================

``make signoff THREADS=8 ANTENNA_THREADS=4`` on a clean clone of commit
8ea0702, with an empty build folder, rebuilt the closed chip and the ECO from
the RTL to the GDS, ran the sign-off command on both configurations and every
own check, in 72 minutes (``runs/make_signoff.csv``, form ``working``). The
excerpt is ``runs/excerpts/make_signoff_8ea0702.txt``::

    SIGNOFF PASS puccoon_dic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS puccoon_dic_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    signoff: working run, SIGNOFF PASS, ECO SIGNOFF PASS, in 72 min, own checks failed: none

Since release 4.0 the own checks include the first frame bench (``first-read``,
``eco-first-read``) and the equivalence of the synthesized netlists with the
RTL (``equiv-synth``, ``eco-equiv-synth``); all of them passed. The chips'
sources are those of release 4.0, and both GDS files are byte for byte those of
runs 31 and 32 (SHA-256 9d201cb678b9f008... closed, 43c2ba41ee502734... with
the ECO). The ``record`` step wrote the figures to ``runs/signoff.csv`` in the
clone, where they left the file unchanged, so every figure equals run 31's. The
run's board timing page differs from ``doc/board_timing.rst`` only in the
commit that it names, and the page stays that of the release run.

No edge of the closed chip's global route was over its capacity after the
antenna step, so that step wrote no congestion report and the overflow is 0.
