Run 07: whole sign-off of the routed chip
=========================================

``signoff run signoff/puccoon_dic.toml -j 10 --record`` on the layout of commit
a3f27c3, built with ``make route finish gds``: 27 checks passed, two failed,
and the run took 37 minutes. Its excerpt is ``runs/excerpts/signoff_a3f27c3.txt``
and its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - +0.715 ns (shift, slow); func: +1.011 slow, +1.872 typical, +2.074 fast
   * - Worst hold slack
     - +0.044 ns (fast); +0.113 typical, +0.227 slow
   * - Clock skew, latency, slew
     - 0.638 ns, 2.357 ns, 55 ps
   * - Power of the workload
     - 126.3 mW (63.5 mW in the pads)
   * - Static drop
     - 3.03% on VDD
   * - Router violations, LVS
     - 0, 23 of 23 items passed
   * - Mutants, coverage
     - 93.3% and 90.0% caught; 99.3% of lines, 98.8% of branches
   * - Cells, utilization
     - 41,829 synthesized, 50,921 placed, 50.2%

The two failures::

    FAIL  ir           1 of 2 items passed, 848 s
            fail drop/VDD: 3.03 % (at most 3), 36.4 mV at u_core.u_detector.raw_magnitude[2][4]$_DFF_P_ (839.092, 1107.05)
    FAIL  drc          ... rule/M1Fil.h: 2 ... rule/M2Fil.h: 6 ... rule/M3Fil.h: 7 ... rule/M4Fil.h: 6 ... rule/M5Fil.h: 15

The drop was 0.03 points over the limit at the detector's registers, west of
centre, where the rails reach the TopMetal1 straps only every 50.4 um through
2.2 um straps. Commit cf667da widens the straps to 3.6 um; on that commit's
layout ``--only power,ir`` gave 2.74% (2.50% on VSS), and every other result
was left as it was but not rerun.

The density failures are windows of 800 um where Metal1 to Metal5 cover less
than 25% after the kit's metal fill, around the SRAM columns and the keep-out.
They stand in ``signoff/pending``; an own fill in tiles is the next step. The
kit's extra DRC rules were not run, and 1,182 Pad.fR markers where the bond pads
meet the I/O cells are not counted by the command.
